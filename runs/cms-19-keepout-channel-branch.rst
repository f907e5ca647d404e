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

Why the register tree is late at global route
---------------------------------------------

A probe on the global-route database
(``flow/cms/probes/clock_paths_two_estimates.tcl``) timed the clock paths of
three registers at FF twice in one session, with the tree stage's placement
estimate (clock wires at M5's resistance and capacitance) and with the
estimate from the global routes. Up to the register tree's root buffer the
two agree within 7 ps. The root's own net,
``clknet_0_u_clocking.u_root_mux.u_mux_drive_net_regs``, runs from one
BUFx12 at x 325, y 137 um to the four second-level buffers, a pin box of 110
x 98 um, and its global routes take 267 um (157 on M5, 95 on M6, 15 on M4).
On the two paths that pass through it to the second-level buffers at x 366,
y 131 and x 395, y 97 um, its stage takes 41.7 and 48.4 ps on the placement
estimate and 94.9 and 100.8 ps on the global-route estimate, and each later
stage of those paths adds 3 to 26 ps more. By the register tree's sixteen
third-level branches (``clkbuf_4_*``), the registers' mean arrival at FF
(``clock_groups_two_estimates.tcl``) is 11 to 89 ps later on the
global-route estimate than on the placement estimate: 70 to 89 ps for the
eight below those two second-level buffers, 11 to 30 ps for the eight below
the other two. The clock gates' copies hang on a separate tree from the root
mux (``clkbuf_0_u_clocking.u_root_mux.u_mux_drive_net``, a 34 x 24 um net),
and their registers move by -19 to +14 ps between the two estimates. The
tree stage balances the two trees, the branches and the divider on the
placement estimate, so the register tree comes out late against the gated
registers once routed, and the hold misses at global route lie between them.

The root net's length is about the same under both estimates (39.9 fF of
wire on the placement estimate, 46.6 fF on the global routes), but its
delays are not. Its stage to the two second-level buffers to the north (x
284 and 350, y 195 um) takes 60.5 and 53.5 ps on the placement estimate and
64.4 and 69.7 ps on the global routes; to the two to the south-east (x 365,
y 131 and x 394, y 97 um, 46 and 109 um from the driver) 41.7 and 48.4 ps
against 94.9 and 100.8 ps. That the nearest load gains most suggests that
the routed tree reaches the south-east loads by a longer way than the
estimate's tree; the route itself was not traced. Taking the tree's
non-default rule off the net changed neither estimate.

A trial of the tree stage that gave each clock gate copy a wait at its clock
input, aimed at the mean core register like the branches (run cms-19g),
added no wait: on the tree stage's estimate every copy already arrived at or
after the mean, 594.5 to 649.8 ps at SS for 599.3 ps wanted. It was stopped
in its hold stage. Balancing in the tree stage needs an estimate of the
register tree's root net that the routes keep: a global route of the clock
nets inside the tree stage, or a root net whose loads each take a driver of
their own, so that the route cannot reach a near load through a far one.
Neither has been tried.

Detailed route and ECO
----------------------

Detailed routing ended with no violation after seven passes (10,341 after
the first) in 79 minutes on twelve threads. On the extracted route, the ECO
stage's first session (func, FF) read hold at -54.3 ps, TNS -2,440.4 ps
(cms-17: -117.2 ps, TNS -4,614.7 ps), setup at FF +236.4 ps and 47 slew
violations; hold repair found 7,833 endpoints under its 25 ps margin. Its
TNS fell to -313.7 ps by about its 170th pass and then stood, with its worst
slack at -31.9 ps on ``g_group[3].u_bloom_group.read_refused`` (a scan
input) from its 30th pass, while it went on adding and taking back buffers
past its 800th pass. It was stopped there, and so were two more starts of
the session with the repair bounded, first by iterations (300) and then by
passes (200), since it went on past both bounds. The endpoint shares its
launching register's 18 fF net with a far load, at 102 ps of slew at FF. The
ECO stage now mends hold without the resizer's hold repair: each endpoint
below zero gets delay buffers in front of its pin, as many as its miss and
the 25 ps margin need (``mend_hold_endpoints`` in ``flow/cms/eco.tcl``). The
routed database had 166 endpoints below zero at FF in func (a probe with the
session's extraction).

With that change the ECO stage's three repair sessions on the same routed
database took about four minutes together:

=====================  ======================================  ======================================
Session                before                                  after
=====================  ======================================  ======================================
func, FF               hold -54.3 ps, TNS -2,440.4 ps          166 endpoints mended, 640 buffers;
                                                               hold met on the session's estimate
scan, FF               hold -47.8 ps, TNS -4,652.3 ps          164 endpoints mended, 812 buffers;
                                                               hold met on the session's estimate
func, SS               setup -108.6 ps, TNS -2,495.7 ps,       setup +3.5 ps, 59 slew pins, hold
                       165 slew pins                           +14.5 ps; 13 clock leaves split,
                                                               63 nets bridged at the keep-out
=====================  ======================================  ======================================

Each session reads the extracted routed wires for the nets it has not
changed; a new buffer's nets have no wire until the route session that
follows, so the after column is an estimate, which the next route and
extraction settle.

The ECO stage's route of all wires inside the kept guides ended with no
violation after eight passes (11,167 after the first) in about 90 minutes,
beside other runs. The swap stage's first sessions on its extraction read,
before any swap, setup at SS -66.3 ps (TNS -178.5 ps) with 28 slew pins, and
hold at FF in func -19.2 ps (TNS -174.7 ps). After 401 swaps to SLVT, setup
at SS reads +20.4 ps with 26 slew pins; the hold session's swaps left hold
at FF at -16.0 ps (TNS -91.5 ps), all on ``u_request_sample`` data inputs
(the worst ``bloom_index[179]``). The run was stopped there, in the swap
stage's scan session, when the working session ended; the patch rounds, the
final database and sign-off were not run on it. Since run cms-21 the flow's
tree stage differs from the one this route was built on.

The routed top after the ECO route (``doc/images/cms19_routed.png``, written
by ``flow/cms/image.tcl`` and ``flow/cms/image.py`` from ``eco1_route.odb``,
the way ``make cms-image-routed`` does from the final database) has the
placement of run cms-17, which this run kept; the clock and hold buffers are
too small to show at this scale.

.. image:: ../doc/images/cms19_routed.png
   :width: 600
