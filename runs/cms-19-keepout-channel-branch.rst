cms-19: registers beside the keep-out on a branch of their own
=============================================================

Run cms-18 bridged the two clock nets that the tree builder had run
through the PLL keep-out, but the registers behind them still came about
110 ps after their domain's mean at FF, because the tree had been balanced
on the straight estimate before the bridges (design review F11). Run cms-19
rebuilds the tree, hold and global-route stages of the same placed top
(run cms-17's, at 4d619da) with one change to the tree stage's set-up hook,
and judges it at global route.

Change
------

``flow/cms/pre_cts.tcl`` holds off the tree, besides the registers within
60 um of the core's west and east edges, the registers of each clock that
stand in the channel west of the keep-out: within 60 um of its west edge
and below its top, where the clock root and the half mux stand. They get a
local tree and a branch from their domain's root like the edge groups, and
the branch waits at the root until it arrives at the mean of its domain's
registers. The tree stage's log::

   core clock, keepout channel: 1 registers held off the tree
   half clock, keepout channel: 132 registers held off the tree
   core_keepout_edge: arrives at 594.9 ps for 599.3 ps wanted
   half_keepout_edge: arrives at 599.1 ps for 591.8 ps wanted

The core register is ``u_clocking.u_core_reset_sync.stage1``, and the 132
half registers are the ``u_sketch_update`` registers of cms-17's late
branch. The stage's bridge pass still found one clock net past both
corners, a leaf of the core register tree
(``clknet_4_4__leaf_u_clocking.u_root_mux.u_mux_drive_net_regs``).

Results at global route
-----------------------

Each figure comes from a probe on the global-route database with wires
estimated from the global routes and one corner loaded
(``flow/cms/probes/``: ``grt_hold_ff.tcl``, ``grt_setup_ss.tcl`` and
``clock_arrivals_ff.tcl``). Run cms-18's column was read with the same probes
on its global-route database.

====================================  ==================  ==================
Figure                                cms-18              cms-19
====================================  ==================  ==================
hold at FF, func                      -44.2 ps            -70.6 ps
hold TNS at FF, func                  -2,815.6 ps         -4,543.0 ps
hold misses at FF, endpoints          not counted         256
setup at SS, func                     -73.7 ps            -83.2 ps
setup TNS at SS, func                 -830.3 ps           -1,458.7 ps
core register clocks at FF            363.6 to 562.9 ps   360.4 to 474.5 ps
core registers, 99th percentile       452.8 ps            463.8 ps
half register clocks at FF            357.3 to 501.8 ps   359.7 to 446.9 ps
half registers, 99th percentile       500.9 ps            446.3 ps
global-route overflow                 0                   0
hold stage, cells after               66,623              67,122
====================================  ==================  ==================

The half clock's late tail is gone: its registers now spread over 87 ps at
FF, against 145 ps in cms-18. The core clock's spread is 114 ps, against 199
ps, but its bulk is wider, since the tree builder built a different core
tree for the changed sinks. 154 core registers are clocked from 460 to 475
ps at FF; the latest 40 hang on three branches of the register tree, 32 of
them on ``clkbuf_4_5__f`` at x 425, y 60 um, east of the keep-out. The
earliest hang on copies of the two clock gates. The hold misses at global
route lie between those: 103 of the 256 endpoints run from
``u_request_sample`` into the bloom groups, most of the worst into scan
inputs, each launched on the sample gate's tree at about 345 ps (its early
arrival) and captured at about 462 ps at FF. The hold stage had met them at
+14.8 ps on the placement estimate.

Setup at SS misses on the lanes' ``rot_slot`` and ``core_rst`` inputs from
the rotation and the reset synchronizer, at -48.8 to -83.2 ps, which the
corrected lane views show (design review F10). Run cms-15's top, timed on
those views, missed ``u_lane7/core_rst`` by -32.7 ps (run lane-12).

Detailed routing was started on this database, since the hold misses are
few and short and the ECO stage's first session repairs hold at FF on the
extracted route.
