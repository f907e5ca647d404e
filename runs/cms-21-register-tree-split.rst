cms-21: a driver of its own for each load of the register tree's upper nets
==========================================================================

Run cms-20 gave each load of every upper net of the tree builder a driver of
its own. That brought the register tree's placement and global-route
estimates close, but gave the half tree a late tail. Run cms-21 makes the
same change on the core register tree's nets alone, on the same placed top
(run cms-17's, at 4d619da), and judges it at global route. It is the flow's
tree stage from a5db39d on (``split_upper_nets`` in ``flow/cms/cts.tcl``);
the run itself was made with the same code under a shorter comment, and the
stages are being built again from the committed file.

The tree stage split four nets: the register tree's root net (4 loads over
208 um, half perimeter), two of its second-level nets (127 and 106 um) and
one third-level net (10 loads over 138 um), with 3, 3, 3 and 9 driver
copies. With the register tree faster on the tree stage's estimate, the
divider step delayed it by two buffers for a shortfall of 20.5 ps, and the
keep-out channel's core branch arrived at 623.5 ps for 622.7 ps wanted at
SS.

Results at global route
-----------------------

The same probes as in runs cms-19 and cms-20 (``flow/cms/probes/``), on the
global-route database, one corner a session.

====================================  ==================  ==================
Figure                                cms-19              cms-21
====================================  ==================  ==================
hold at FF, func                      -70.6 ps            -51.0 ps
hold TNS at FF, func                  -4,543.0 ps         -1,073.5 ps
hold misses at FF, endpoints          256                 97
setup at SS, func                     -83.2 ps            -51.6 ps
setup TNS at SS, func                 -1,458.7 ps         -159.0 ps
core register clocks at FF            360.4 to 474.5 ps   354.3 to 495.5 ps
core registers, 99th percentile       463.8 ps            446.8 ps
half register clocks at FF            359.7 to 446.9 ps   361.2 to 443.6 ps
half registers, 99th percentile       446.3 ps            442.6 ps
register tree branches, global-route  +11 to +89 ps       -1 to +19 ps
estimate less placement estimate
clock gate copies, the same           -19 to +14 ps       -16 to +16 ps
global-route overflow                 0                   0
hold stage, cells after               67,122              68,432
====================================  ==================  ==================

Every figure but the latest core register improves. The register tree's
branches now keep their tree-stage arrivals within 19 ps once routed, as the
clock gates' trees do (``clock_groups_two_estimates.tcl``). The next step is to
route it, and to run the ECO stage with its hold mending (run cms-19) on
that route.
