lane-15: the lane with the quarter divider's arming flop
=======================================================

The lane's RTL at f0a0994 adds one kit flop to ``lane_clocking``
(``u_clocking.u_divider_arm``), which holds the quarter divider's next level
low after scan shift until the count has passed 3 mod 4 (design review F14).
The flop reads ``rot_slot[1]`` and ``rot_slot[0]`` at the pins and is named
with the dividers, so the scan swap leaves it out of the chains and the tree
stage hangs it on ``divider_clock`` at the pin with the other two divider
flops (``FLW-0933``)::

   dividers on core_clk through divider_clock: u_clocking.u_divider.u_flop,
   u_clocking.u_divider_arm.u_flop, u_clocking.u_divider_next.u_flop

The run is ``make signoff`` from a clean clone at f0a0994 with an empty build
folder. The lane took 20 minutes from synthesis to its views, and its
sign-off ran beside the top's build in 31 minutes on four threads. The same
databases were signed off again at 16bc196, whose bench adds the threshold,
reset and scan-exit cases, with the same verdict and figures.

Results
-------

=============================  ==================  ==================
Figure                         lane-14 (4d619da)   lane-15 (f0a0994)
=============================  ==================  ==================
sign-off                       PASS, 27 checks     PASS, 27 checks
setup at SS                    +102.7 ps           +60.4 ps
hold at FF                     +10.0 ps            +10.4 ps
cells after synthesis          6,466               6,468
cell area                      1,647.2 um2         1,641.4 um2
mutants caught, all            not recorded        30 of 30
mutants caught, control        not recorded        19 of 20 (94)
=============================  ==================  ==================

The worst setup path is now the new one, from ``rot_slot[0]`` into the
arming flop on the early tap. The pin carries three hold buffers, which the
hold stage put in for the pin register of ``rot_slot[0]`` on the core tree
(about 240 ps later than the early tap), and the arming flop shares them::

   rot_slot[0] (in)                           0.7096 v
   hold3991, hold1770, hold3992 (BUFx2)       0.7948 v
   input154 (BUFx2), _6477_ (AO21), _6478_    0.8768 ^  u_divider_arm/D
   slack (MET)                                0.0604

The lane's view gives ``rot_slot[0]`` a setup like that of ``rot_slot[1]``,
which already met the divider's next-level register on the same tap, so the
top's paths to ``rot_slot[0]`` now have about 180 ps less room than before.
At the top's global route of run cms-22 the worst setup path at SS ends at
``u_lane4/rot_slot[0]`` (-110.4 ps), beside ``u_lane4/bl_rsp_old[2]``
(-109.7 ps), which the change did not touch.

Not checked here: the lane's clock report and its scan simulation, which
run after the top in ``make signoff``.
