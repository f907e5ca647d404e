cms-07: clock-tree probes on the cms-06 placement
================================================

The flat clock report of the routed cms-06 top gives 843.5 ps of core
insertion at SS at lane 3's registers and 270.4 ps of core skew, against 600
and 100. It splits each lane register's insertion into the top's branch to
the lane pin (285 to 488 ps at SS) and the lane's own tree (333 to 359 ps).
Four probes of the clock-tree stage alone were run on the cms-06 placement
and RTL, with timing repair after the tree left out and wires estimated from
placement at the platform's clock RC on M5. Each took about five minutes on
three threads.

Causes
------

The path to lane 3 in the routed cms-06 top (the flow's SPEF, SS) shows where the branch time goes::

   u_clocking.u_root_mux.u_mux/Y (AO22x2)      37.2
   lane_clock_root/Y (BUFx12)                  30.8
   u_lane3_clock_chain_0 .. _8 (BUFx12)        31 to 47 each, 346.1 in all
   u_lane3/core_clk                           419 ps after core_clk

A BUFx12 every 60 um costs 35 to 50 ps a stage at SS, and the wire is only
6 to 8 ps of it, so the stage count sets the branch. The top's own registers
sat behind three delay buffers that the tree builder added to match the two
clock gates, whose subtrees reach registers beside all eight lanes, and the
request-sample gate's registers came last (734 ps at the tree stage of probe
A). The cms-06 column is from the tree hook's log of that run.

Probes
------

==============================================  ===========  ===========  ===========  ===========
At the tree stage, SS (ps)                      cms-06 tree  A            C            D
==============================================  ===========  ===========  ===========  ===========
top core registers, min to max                  not read     583 to 734   532 to 632   532 to 632
top half registers, min to max                  not read     584 to 666   584 to 667   585 to 667
register tree delayed for the half divider      6 buffers    5 buffers    none         none
lane clock pins, earliest to latest             295 to 497   265 to 407   201 to 464   195 to 406
half edge groups, west / east                   599 / 686    603 / 621    584 / 621    586 / 603
==============================================  ===========  ===========  ===========  ===========

* A: branches of BUFx16f every 120 um in place of BUFx12 every 60 um, and the
  tree builder's repeater every 100 um. The far lanes gain 90 ps.
* B (not in the table, same arrivals as A): each SRAM on a buffer of its own
  beside its clock pin, fed one level up from the nearest leaf, in place of
  sharing a leaf with flops. Its 25 fF pin had slowed that leaf's edges to
  94 ps at TT in cms-06.
* C: both clock gates copied into eight regions each, two rows of four
  columns with equal register counts. The tree builder no longer delays the
  register tree, so the divider finds a tap and the delay chain goes. The
  top's core registers come 100 ps earlier at their latest and spread over
  100 ps instead of 150. The lane branches were slower, because their shared
  root buffer now drove eight long first segments (62.6 fF, 127 ps for the
  first stage of lane 3).
* D: each branch starts with a buffer at its root, so the shared net is
  short. Lane 3's pin comes at 406 ps.

What remains
------------

Lane 3 sits about 530 um from the clock pin, and its branch of five BUFx16f
stages still takes 406 ps at the tree stage. With the lane's own tree of
about 340 ps that is 750 ps, so the core target of 600 ps cannot be met by
the top's branches alone. The lane's tree is shortened at the same time
(run lane-07), and the lanes' branch target follows the lane's insertion.
The probes did not route, did not repair timing, and used the old RTL, so
their figures are for comparison only. Branches A to D and the clock gate
copies are in the flow from the commit that carries this record.
