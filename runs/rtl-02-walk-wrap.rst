rtl-02: the scrub walk's wrap in lane 6's slot
==============================================

A test in the top's bench for the scrub rule in *Lucca-CMS interface*, section
Table behaviour, Scrub: a slot of lane 6 or 7 whose scrub address would be 0
carries nothing. No RTL changed. Every pass began in the slot of lane 0, so no
earlier run let the walk meet address 0 in lane 6's slot, and a copy of
``rtl/sketch_update.sv`` with ``walk_wait`` narrowed to lane 7
(``pick_lane >= 3'(LANES - 1)``) passed every run.

The test
--------

At the end of the clear_hold run, the scrub pass that it already waits out
gets a key in every slot but lane 6's once the scrub reads at the PHY ports
reach address 0x1FFE00. The walk then steps once a rotation, in lane 6's slot,
and address 0 comes up there after the pass's last address. For 64 rotations
after that no scrub read (one address read in both rows) may appear. A bench
check also needs at least 64 scrub reads between the start of the keys and the
pass's end.

Runs
----

Each bench run is ``signoff run ... --only bench`` in its own ``--out`` folder.

===============================================  ===========================================================
Run                                              Result
===============================================  ===========================================================
bench, RTL of 7661baf                            16 of 16 items; clear_hold 4,239,515 core edges (8,160 more
                                                 than before), 22,240 keys
bench, the ECO's RTL (``make eco-source``)       16 of 16 items
bench, a copy with the one line changed,         fails: "interface, Scrub: 63 scrub reads in 64 rotations
clear_hold alone                                 after the pass's last address, the first of address 0"
bench, RTL of release 1.0 (e5de2df) with the     clear_hold BENCH PASS (the item for ``scan_clk`` fails, as
new testbench, clear_hold alone                  no single run toggles it)
``.ci/run``, fresh clone, empty HOME, a commit   fails in the top's bench and mutants checks: a scratch edit
that did not land                                of ``designs/lucca_cms.json`` had cut the bench to the
                                                 clear_hold run alone; the edit was taken out
``.ci/run``, fresh clone, empty HOME, afe70cc    12 of 12 steps in 50 min 16 s
``.ci/run``, fresh clone, empty HOME, 7661baf    12 of 12 steps in 54 min 9 s; the top's and the ECO's top's
                                                 bench 16 of 16, coverage 4 of 4, mutants 2 of 2 with the
                                                 control survivors 92 and 109
===============================================  ===========================================================

Not run
-------

No gate-level simulation has run the new part: run cms-26's sign-off ran its
gatesim and mutants with the bench before it, and no routed top was built
after (own row ``clear-hold-wrap-gates``). The test covers lane 6 alone; a wait
widened to lane 5's slot would not show, since the wrap never falls there.
