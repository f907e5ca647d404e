cms-06: the top routed to GDS and through a whole sign-off run
==============================================================

Both levels were rebuilt from a clean build folder at 0c378b6 (``make
lane-views``, then ``make cms-final``): the lane in 28 minutes, which gave the
lane-06 figures again to the last digit, and the top in 100 minutes on five
threads, 62 of them in detailed routing. The top carries the clock branches
and the hold stage of 73d85d4 on the placement of cms-05. It is routed with no
violation and written to GDS, and the first whole ``signoff run`` on it fails
on slack, clocks and electrical, which stand in signoff/pending. Four more
checks failed on the configuration alone and pass since 37063ac, and the
second whole run is OPEN on those three.

Clock tree
----------

The QDR edge registers (126 west, 129 east) get local trees, and they and the
lanes' clock pins hang on BUFx12 chains from the roots. The tree hook's log::

   core registers 514.2 ps, half registers 1132.3 ps, divider clock 590.8 ps: divider wanted at -27.3 ps
   register tree delayed by 6 buffers for a shortfall of 70.5 ps
   half_west_edge: arrives at 598.9 ps for 605.2 ps wanted
   half_east_edge: arrives at 686.0 ps for 605.2 ps wanted
   u_lane3_clock: arrives at 497.2 ps for 291.6 ps wanted
   u_lane4_clock: arrives at 295.1 ps for 291.6 ps wanted

A branch can only be made later, so the lanes furthest from the root (lanes 0,
2, 3, 6 and 7) stay 68 to 206 ps late. ``make clock-report-cms`` on the final
database and the flow's SPEF, against cms-04 after its tree:

==========================  ==============  ==============  ======
Item (ps)                   cms-04 SS / FF  cms-06 SS / FF  Limit
==========================  ==============  ==============  ======
core_clk insertion (max)    1053 / 676      759 / 497       600
core_clk skew               185 / 129       186 / 140       100
half_clk insertion (max)    1256 / 899      693 / 412       710
half_clk skew               444 / 397       128 / 80        100
core to half, worst         187 / -141      171 / 149       100
half to core, worst         -195 / -149     -118 / -108     100
==========================  ==============  ==============  ======

The latest core registers sit behind the request-sample clock gate, and the
half skew at SS comes from the east edge group.

Repair
------

Setup repair after the tree left -95.8 ps at the half divider's input, which
is clocked at the root while its next state comes from ``rot_slot`` on the
delayed register tree. The hold stage, one corner and mode a session::

   before: func FF hold WNS -103.7 ps, TNS -44069.2 ps, setup WNS 132.3 ps, 58795 cells
   after: func FF hold WNS 14.9 ps, TNS 0.0 ps, setup WNS 132.3 ps, 65684 cells
   before: scan FF hold WNS -157.6 ps, TNS -10301.2 ps, setup WNS 4568.8 ps, 65684 cells
   after: scan FF hold WNS -67.1 ps, TNS -5858.5 ps, setup WNS 4568.8 ps, 66665 cells
   after: func SS hold WNS 23.8 ps, TNS 0.0 ps, setup WNS -95.4 ps, 66665 cells

Scan hold stopped at the lanes' key ports, whose nets are held from repair
since their port buffers were taken out. Global routing had no overflow (912
mm of wire, M2 10.8% used), and detailed routing ended with no violation.

Sign-off
--------

``signoff run signoff/lucca_cms.toml -j 8 --record``, the first whole run of
the top::

   SIGNOFF FAIL lucca_cms (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, slack, clocks, electrical

DRC (429 windows, 42 minutes), LVS, routing, grid, IR, power, gate-level
simulation, bench, coverage and mutants pass. equiv and rtl compared the scan
muxes, since the configuration did not yet name the inserted scan; structure
wanted the AXI ties listed, and crossings the three resets. With those entries
the four checks pass (``--only structure,crossings,equiv,rtl``), and a second
whole run at 37063ac, with the open items listed, gives::

   SIGNOFF OPEN lucca_cms (not signed off): 26 passed; open: slack, clocks, electrical

The lane's run at the same commit gives SIGNOFF PASS with the lane-06 figures,
and the top's levels check passes on it. What is left at the top:

======================  =====================================================
Check                   Worst
======================  =====================================================
slack, setup            -220.5 ps at SS on 29 QDR write outputs; -106.8 ps on
                        109 core endpoints, most into the lanes
slack, hold             -26.9 ps at FF (func, 138 endpoints); -105.1 ps at SS
                        in scan at the lanes' key ports
clocks                  half-clock port registers 97.5 ps from their mean
                        (limit 93.8); clock pin slew 94.3 ps at TT (limit 60)
                        on 9 pins
electrical              ``test_mode`` unbuffered, 2.38 ns slew at the lanes;
                        206 pins over 200 ps at SS; 2,480 parser ports with no
                        port buffer
======================  =====================================================

The last item undoes part of cms-05: sign-off wants a buffer at every port
that switches, so the parser port buffers must come back, beside their pins
rather than beside the lanes. ``test_mode`` is held by case analysis, which
the flow's repair leaves alone. The long data wires got no repair after the
hold stage.

Own checks
----------

On the final databases: SLVT 14.9% in the lane and 5.9% at the top
(``make check-vt``); routed layers within M1 to M6 and M1 to M7; the bloom
loop 5 core cycles in all 8 macros; the floorplan and scan check, 47 of 47;
``make check-ir-sum``, 1.126% on VDD and 0.992% on VSS against 3%; scan shift
through all 20 chains and the nine dividers after sync and after shift on the
routed top with the routed lane in every copy (``make sim-scan-cms``,
``make sim-dividers``). ``make sim-four-state-netlist`` still fails (57 checks
of the top), as listed.

Flat timing
-----------

``make flat-timing`` times the top with the routed lane in all eight copies,
one mode and corner a session, on one SPEF a corner that
``scripts/merge_spef.py`` joins from the top's and the lane's at every lane
pin (3,905 nets cross a lane's boundary; read as two SPEFs they left each of
those drivers with parasitics to only some of its loads, which the script's
own check refused). Every driver is then annotated, and the sessions fail on
the design's timing alone:

===========  ==============  ==============
Session      Setup (ps)      Hold (ps)
===========  ==============  ==============
func, SS     -220.5          -10.0
func, FF     met             -28.6
scan, SS     met             -656.9
scan, FF     met             -396.3
===========  ==============  ==============

The scan misses start at the lanes' reset and key ports (worst ``lane3_rst_n``
into the lane's reset synchronizer), whose lane clock comes late through the
lane branch and the lane's own delayed tree. The cross-ratio table in
``doc/cross_ratio.rst`` comes from the functional sessions: core to half setup
-75.1 ps at SS, half to core skew -118.2 ps at SS and -107.6 ps at FF, and the
core-quarter pairs within their limits.
