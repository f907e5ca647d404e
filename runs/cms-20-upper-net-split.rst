cms-20: a driver of its own for each load of the upper tree nets, judged at global route
======================================================================================

Run cms-19 traced the register tree's lateness at global route to its root
net, whose two south-east loads took 52 to 53 ps more on the global routes
than on the placement estimate that the tree stage balances on. Run cms-20
tries, on the same placed top, a tree stage in which each net of the tree
builder that drives only its buffers and spans more than 100 um (half
perimeter) gets, for each load after the first, a copy of its driver beside
it on the same input, so that each load has a wire of its own. The change
is kept as ``cms-20-upper-net-split.diff`` (against ``flow/cms/cts.tcl`` at
9f70120); it is not in the flow.

The tree stage split twelve nets: the register tree's root net and two of
its second-level nets, one third-level net, one clock gate copy's root net,
and seven nets of the half tree, each with one copy for each load after the
first (3 to 15 copies).

Results at global route
-----------------------

The same probes as in run cms-19 (``flow/cms/probes/``), on the global-route
database, one corner a session.

====================================  ==================  ==================
Figure                                cms-19              cms-20
====================================  ==================  ==================
hold at FF, func                      -70.6 ps            -82.8 ps
hold TNS at FF, func                  -4,543.0 ps         -9,793.6 ps
setup at SS, func                     -83.2 ps            -127.7 ps
setup TNS at SS, func                 -1,458.7 ps         -2,500.0 ps
core register clocks at FF            360.4 to 474.5 ps   332.2 to 459.8 ps
core registers, 99th percentile       463.8 ps            409.4 ps
half register clocks at FF            359.7 to 446.9 ps   334.0 to 498.1 ps
half registers, 99th percentile       446.3 ps            497.5 ps
register tree branches, global-route  +11 to +89 ps       +3 to +44 ps
estimate less placement estimate
global-route overflow                 0                   0
hold stage, cells after               67,122              68,230
====================================  ==================  ==================

The split brings the register tree's two estimates closer: its sixteen
branches now move by 3 to 44 ps between them (the four below one
second-level buffer by 40 to 44 ps, the rest by 13 ps or less), and the core
registers' bulk tightens, with the 99th percentile 54 ps earlier. But the
half tree, whose upper nets were split too, comes out with a late tail (172
registers at 480 to 498 ps at FF; the latest 40 all below one buffer,
``clkbuf_4_2_0`` of the half tree at x 395, y 102 um) and an early group (132 registers at 320 to 340 ps), and
hold at global route is worse: 165 of its 311 missing endpoints are in
``u_sketch_update``, and 60 run from ``u_clocking`` into ``u_axi_regs``. The run was not
routed. A next trial would split the register tree's upper nets alone and
leave the half tree as cms-19 built it; it has not been run.
