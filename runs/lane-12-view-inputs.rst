lane-12: lane views with their inputs timed in the view session
================================================================

Run cms-15's top passed sign-off with setup at +17.8 ps at SS, on the path
from ``u_clocking.core_rst`` into lane 7, while flat timing of the same
databases read -30.3 ps on it. The two analyses share the top's wires and
clock tree up to the lane's pins, so the 48 ps lay in the lane's view.

Cause
-----

OpenSTA's ``write_timing_model`` gives each input of the lane one scalar
setup and one scalar hold value. ``core_rst`` in the stored slow view::

   setup_rising   rise 60.45   fall 91.33
   hold_rising    rise 74.88   fall 57.06

The lane's own timing of the worst path from a falling ``core_rst``
(an OpenROAD session on the lane's final database and SPEF at SS, its func
constraints, an input delay of 0 from the ideal edge of ``core_clk``, no
clock uncertainty, 89 ps at the pin) reads 295.1 ps of data to
``u_egress.report_due``, 175.9 ps of clock to that register and 23.3 ps of
setup: 142.5 ps. The model's value is the data less the clock with no setup
time, taken at an ideal input edge, since the view session leaves out the
outside driver, whose delay ``write_timing_model`` would otherwise count into
every arc. The same session with
an input slew of 89 ps set gave 119.17 ps, data less clock to the last digit.

At SS on cms-15's routed top, the 1,560 input pins of the eight lanes see
slews of 14.1 ps at the median, 86.9 ps at the 90th percentile and up to
145.6 ps (``u_lane4/sk_rsp_estimate[23]``).

Change
------

Commit 8d434cc. Each view session writes the model, then
``flow/lane/view_inputs.tcl`` times every input (190 of them; ``port_rst_n``,
which the lane's constraints bound by ``set_max_delay``, keeps the model's
values) from its own edge, against the clock of its arcs, at input slews of 0,
25, 50, 100 and 200 ps, and ``flow/lane/view_constraints.py`` puts the values
into the view as tables over the constrained pin's transition. The three
sessions took 2 min 14 s on six threads; the models, the clock-to-output arcs
and the abstract are byte for byte those of the stored views.

At SS, ``core_rst``'s falling setup becomes 113.3, 122.4, 131.2, 144.8 and
162.9 ps over the five slews, and its falling hold 72.5, 64.3, 56.3, 44.0
and 27.7 ps. At an ideal edge, the 380 setup groups of the slow view rise by
5.4 to 21.9 ps (median 14.6 ps) and the 380 hold groups by 7.8 to 18.2 ps
(median 14.7 ps): the registers' own setup and hold times.

Top timing on the new views
---------------------------

An OpenROAD session of cms-15's routed top (its final database, the SPEF at
SS of its last patch round, the func constraints) timed once with the stored
slow view and once with the new one. The first repeats sign-off's figures
(+17.80 ps on ``u_lane7/core_rst``). Flat timing is the project's own
``scripts/flat_timing.tcl`` session of run cms-15, worst path through each
pin:

=========================  ============  =========  ===========
Setup at SS, lane pin      stored view   new view   flat timing
=========================  ============  =========  ===========
``u_lane7/core_rst``       +17.8 ps      -32.7 ps   -30.3 ps
``u_lane4/rot_slot[3]``    +28.4 ps      -16.8 ps   +1.2 ps
``u_lane4/rot_slot[1]``    +29.9 ps      -1.9 ps    +11.4 ps
``u_lane4/core_rst``       +50.8 ps      +12.3 ps   +30.8 ps
``u_lane4/rot_slot[2]``    +57.4 ps      +17.4 ps   +34.8 ps
``u_lane3/core_rst``       +84.1 ps      +36.6 ps   +49.0 ps
``u_lane0/rot_slot[3]``    +95.8 ps      +48.7 ps   +56.5 ps
=========================  ============  =========  ===========

The stored views read these paths 20 to 48 ps better than flat timing, the
new ones 2 to 18 ps worse. The new views' clock input is still taken at an
ideal edge, where the top's clock reaches the lanes at about 14 ps, which
puts the capture about 4 ps late in flat timing; the rest of the gap on
``rot_slot`` was not traced. Worst setup at SS on the top went from +17.80
ps to -32.67 ps (total -51.35 ps, three endpoints); the parser ports of the
quarter clocks moved by about 15 ps and keep over 1.7 ns.

At FF (sign-off's FF extraction of cms-15, the fast views), the worst hold
into a lane went from +22.8 ps (``u_lane1/bl_rsp_old[0]``) to +18.6 ps
(``u_lane1/sk_rsp_estimate[1]``); the top's worst hold, +1.81 ps, is a path
of its own and did not move.

The closure stages on the new views
-----------------------------------

The swap stage's setup session (``flow/cms/vt_swap.tcl``, 47 s), run on
cms-15's final database with the new views, took one cell to SLVT and left
-16.8 ps (``u_lane4/rot_slot[3]``), -13.4 ps (``u_lane7/core_rst``) and
-1.9 ps (``u_lane4/rot_slot[1]``): the cells of those paths were SLVT
already. The patch stage's first session crashed on the same database::

   before: func SS setup WNS -32.7 ps, TNS -51.3 ps, hold WNS 22.6 ps, 0 slew violations
   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin

It had walked the first failing path's pins, reading their properties, and
crashed on the next path end. It now reads every path end's start point
first and queries the pins after (0da9485); then it took the core reset
register and ``rot_lead[3]`` from SDFHx1 to SDFHx4, found ``rot_lead[1]``
at SDFHx4 already, and put a buffer on one wire with a pin at 195.7 ps. On
the old wires' SPEF the edited database reads setup at SS at -2.0 ps, on
``u_lane4/rot_slot[1]``. Neither session's output was routed.

Not run
-------

No top has been built on the new views, and the sign-off command has not
read them. The next build's ECO and patch stages see the three setup misses
above; release 1.0 was built before this change.
