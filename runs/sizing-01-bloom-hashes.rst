sizing-01: choice of BLOOM_HASHES at the first synthesis
========================================================

The plan sets K to the value from 2 to 4 whose projected placed total is
nearest the planned 211,000 cells. We counted cells at the first synthesis
of both levels and at placement.

=====================================  =========  =========  ==============
Figure                                 K = 3      K = 4      Run
=====================================  =========  =========  ==============
lane, synthesized                      5,965                 lane-03
lane, placed                           6,620      7,135      lane-03, lane-05
top's own logic, placed                           23,814     cms-02
projected total before the tree        about 75,000  80,894
share of the planned 211,000           36%        38%
=====================================  =========  =========  ==============

The growth from synthesis to placement was 11% at the lane. K = 2 would
be smaller still, so K = 4 is nearest, and the package now has
``BLOOM_HASHES = 4`` (commit 5f84ed5). That gives six CRCs per lane, four
bloom groups and eight SRAMs.

The design is still far from the plan's 211,000 with K set. The plan's
24,000 cells per lane assumed far more logic than the six pipelined CRCs,
the key store and the egress need, and the top's 19,000 did not count the
sketch window (about 11,000 cells in a generic synthesis). The planned sizes
in the specification are corrected to the measured ones. Nothing was padded
or cut.
