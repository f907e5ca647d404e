cms-17: rebuild at the view correction and the rotation change, stopped in the ECO stage
========================================================================================

Runs lane-14 and cms-17 are ``make signoff`` from a clean clone of 4d619da
with an empty build folder. That commit carries the lane views with each
input's checks as tables over slew (design review F10, run lane-12) and the
rotation's power-up change (design review F5). Neither had been through a
layout. The run was stopped in the top's first ECO session, because the rest
of the chain (ECO route, swaps, patch rounds and sign-off, about four hours
more) could not end inside the working session. Every database up to the
routed top is kept in the build folder.

The lane
--------

The lane's RTL and flow did not change, and its sign-off gave SIGNOFF PASS
with 27 checks and the same figures as runs lane-11 and lane-13 (``--record``
left ``runs/signoff.csv`` unchanged). Its views carry the new input tables.
The build took 41 minutes and the sign-off 53, beside a CI trial and the
top's first stages.

The top up to the route
-----------------------

With the corrected views, the top's flow sees the paths into the lanes as
they are, and repairs them from the tree stage on. The tree stage's setup
repair met ``core_rst`` into the lanes at -81.8 ps and left one endpoint at
-1.1 ps, on a scan input. Later stages, on estimated wires:

======================  ==================================================
Stage                   Figure
======================  ==================================================
placement               setup +25.9 ps at SS, hold -2.8 ps at FF
tree                    setup -1.1 ps at SS after repair (one endpoint)
hold, func FF           -67.6 to +14.8 ps, 60,264 to 64,759 cells
hold, scan FF           -68.2 to +15.0 ps, to 66,782 cells
hold, func SS           setup -21.9 ps, hold +21.0 ps
global route            no overflow, 856,991 um of wire
detailed route          10,624 violations after the first pass, none
                        after the seventh, 80 minutes on twelve threads
======================  ==================================================

A timing probe on the global-route database, with wires estimated from the
routes, read setup -192.2 ps at SS (TNS -13.0 ns, worst
``u_sketch_update.stage_index[0][9]``, a half-clock path) and hold -96.3 ps at
SS and -125.7 ps at FF. Detailed routing was started anyway, because the
routed top of runs cms-13 to cms-15 had been mended by the ECO, swap and
patch stages from a similar state. That went against the rule of routing only
with timing nearly met. The hold figures were the first sign
of the fault below.

Fault: slow clock leaf wires on the routed top
----------------------------------------------

The ECO stage's first session (hold at FF in func, on the extracted routed
wires) found hold at -117.2 ps, TNS -4,614.7 ps, on 7,877 endpoints. Run
cms-13's first ECO session had started from -41.2 ps. A probe on the routed
database, with the same extraction and constraints, found the cause in two
clock nets whose routed wires are about twice as long as the box of their
pins::

   clock net (driver)                                   pin box       routed   leaf buffer stage at FF
   net27866 (wire27869, core register tree)             132 x 16 um   265 um   160.1 ps
   clknet_5_0__leaf_... (clkbuf_5_0__f, half tree)      145 x 7 um    274 um   218.1 ps

The last column is the stage from the driver's output to the output of the
leaf buffer that the net feeds, wire and cell together. The other stages of
the two clock paths take 11 to 92 ps each. Behind the first net,
``u_clocking.u_core_reset_sync.stage1`` is clocked at 544.9 ps at FF, while
every other core register is clocked by 450 ps and the launching register of
its worst path at 311.9 ps (-117.2 ps, a shift path into its scan input).
Behind the second, 115 half-clock registers in ``u_sketch_update`` are
clocked at 450 to 541 ps, against 327 ps for the earliest half-clock
register. Both nets had the same pin box at the tree stage. Each runs from a
driver on the PLL keep-out's east edge (x 387 um) to loads west of it (x 242
to 255 um), at heights of 10 to 37 um, where the keep-out (x 257.5 to 386.2,
y 0 to 80.5 um) blocks M1 to M7. The router goes round over its top, and the
tree stage's estimate, on the straight Steiner length, does not.

The ECO stage would not catch these nets either. Its SS session splits clock
leaf nets by the slew at their registers' clock pins, and both nets drive
buffers, whose registers see 21 to 26 ps of slew at FF. Its first session
pads data paths at FF against these clock arrivals instead. How many of the
7,877 endpoints lie behind the two nets was not counted. The session had
taken hold from -117.2 to -46.7 ps after 40 iterations (138 buffers) in
about an hour, when the run was stopped.

What would fix it is not tried yet. The candidates are to keep each clock net
near its pin box in the route (a layer range and guide for the clock nets,
or routing them ahead of the signal nets), to split long leaf nets at the
tree stage on a detour allowance, and to let the ECO stage's split take
any clock net whose wire is slow, not only one that drives registers, ahead
of its hold sessions. Each can be judged on the global-route database of
this run, where the hold figures above already show the fault.

The routed top (``doc/images/cms17_routed.png``, written by
``flow/cms/image.tcl`` and ``flow/cms/image.py`` from ``routed.odb``, the way
``make cms-image-routed`` does from the final database) shows the keep-out in
grey at the bottom, with the top's logic gathered east of it and round its
north-east corner.

.. image:: ../doc/images/cms17_routed.png
   :width: 600

Simulations on the routed netlist
---------------------------------

The routed top of this run (before any ECO edit, which would change buffers
and sizes only) was written out as a netlist and simulated with the routed
lane:

=================================  ====================================================
Run                                Result
=================================  ====================================================
``make sim-four-state-netlist``    RESULT PASS (62 s), both levels' netlists
``make sim-dividers``              RESULT PASS (157 s), from zeros, ones and random
``make sim-scan-cms``              RESULT PASS (258 s), 20 chains, lane 1,877 and top
                                   7,234 scan flops, resets released during shift
``make sim-scan-bad``              RESULT PASS, both bad inputs failed as expected
=================================  ====================================================

They were run from the commit after this run's, whose scan shift bench holds
the resets released as the interface asks (``LANE_NETLIST`` and
``CMS_NETLIST`` named this run's netlists). The four-state run is the first
gate-level run of the rotation change (design review F5), and it passes.

What was not run
----------------

The ECO route, swap and patch stages, the top's sign-off, flat timing, the
flat clock report, the cross-ratio table and the hand-off were not run on
this build. The release stays at run cms-16, and the view correction and the
rotation change have no signed-off layout yet.
