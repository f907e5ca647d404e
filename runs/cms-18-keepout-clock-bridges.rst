cms-18: clock nets bridged round the keep-out at the tree stage, judged at global route
=======================================================================================

Run cms-17 traced its routed hold misses at FF to two clock nets that the
tree builder had buffered for the straight distance through the PLL
keep-out, while the router takes them round over its top (design review
F11). Run cms-18 rebuilds the tree, hold and global-route stages of
cms-17's placed top with one change to the tree stage, and judges it at
global route with the same probes as cms-17.

Change
------

The keep-out bridges of the ECO stage move to ``flow/cms/keepout_bridges.tcl``,
and the tree stage calls them twice, once right after the tree builder and
once after its own branches and taps. In the tree stage they take only clock
nets, and only wires that run past both corners of the keep-out, whatever
their slew. A wire that rounds one corner is no longer than its straight
estimate, and a bridge there would only add a stage to one branch of the
tree. A first try that bridged every clock net with a load past a corner
took 12 nets, the root among them, and was stopped before its figures. With
the rule, the two nets of F11 are bridged, each with the tree's BUFx12 at
both corners and one above the keep-out's middle::

   keep-out net clknet_5_0__leaf_u_clocking.u_half_mux.u_mux_drive_net (clock): bridged by cts_keepout_W_0, cts_keepout_E_0, cts_keepout_M_0
   keep-out net net27866 (clock): bridged by cts_keepout_W_1, cts_keepout_E_1, cts_keepout_M_1
   keep-out nets bridged: 2

The tree stage's resizer cannot insert buffers there (EST-0104), so in that
stage the buffers are made by editing the database. The ECO stage keeps
``insert_buffer``. A probe of the ECO stage's call on this run's
global-route database bridged 176 nets on a 100 ps limit and none on a
second pass.

Results
-------

Both columns come from the same probes on the global-route database, with
wires estimated from the global routes. Hold and the clock arrivals are from
a session with only the FF corner loaded, setup from a session of both
corners.

====================================  ==================  ==================
Figure                                cms-17              cms-18
====================================  ==================  ==================
hold at FF, func                      -125.7 ps           -44.2 ps
hold TNS at FF, func                  -6,458.1 ps         -2,815.6 ps
setup at SS, func                     -192.2 ps           -139.3 ps
setup TNS at SS, func                 -13,043.0 ps        -9,704.4 ps
core register clocks at FF            366.4 to 588.7 ps   363.6 to 562.9 ps
half register clocks at FF            361.8 to 584.8 ps   357.3 to 501.8 ps
half registers, 99th percentile       584.1 ps            500.9 ps
global-route overflow                 0                   0
hold stage, cells after               66,802              66,623
====================================  ==================  ==================

The setup rows come from a session of both corners, in which a divided clock's
latency mixes the corners, and they read the half clock too early at SS: a
later probe of the same database with only the SS corner loaded
(``flow/cms/probes/grt_setup_ss.tcl``, run beside run cms-19) reads setup at SS
-73.7 ps, TNS -830.3 ps, worst on ``u_rotation.rot_lead[1]`` into
``u_lane0/rot_slot[1]``. The half-clock path of -139.3 ps reads -31.3 ps
there. The cms-17 column's setup rows were not read again, since its
global-route database no longer exists.

The bridges take about 80 ps off the late half-clock registers and 26 ps off
the latest core register. They do not balance the tree. We take it that the
tree builder balanced its branches on the straight estimate, and the bridged
branches still arrive about 140 ps after the earliest half register. The hold stage's
first session now starts from -95.2 ps at FF (cms-17: -67.6 ps), because the
estimates show those late arrivals, and it ends at +14.8 ps as before.

Not done
--------

Timing at global route is still far from met, so no detailed route was run.
The next step is to balance the bridged branches, either by bridging before
the tree builder balances (a placement blockage that its clustering sees) or
by delaying the rest of their parent's loads after it. Run cms-19 takes a
third way: the registers beside the keep-out are held off the tree and
reached by a branch of their own.
