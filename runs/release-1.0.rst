Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit e5de2df. A fresh clone of it, with ``build`` linked to
an empty folder, ran ``make signoff`` from 06:47 to 12:53 (6 h 6 min) UTC on one machine
(fifteen cores, detailed routes on twelve threads). Its runs are lane-13 and
cms-16. Both levels pass their whole sign-off runs, but the release is not
signed off, because four of our own items stay open (listed at the end).

What the rebuild repeated
-------------------------

Every database of both levels came out byte for byte as the stored build of
runs lane-11 and cms-15 (compared with ``cmp``): the lane's final database
and its three views, and the top's global-route, routed, ECO, swap, patch,
reswap and final databases and its final netlist. The GDS files differ in
1,440 bytes (top) and 920 bytes (lane), the first of them in the library's
date stamp; the other differences were not read. The ECO round's detailed
route and both patch rounds' routes read the same violation counts in every
iteration as before, and the patch rounds made the same edits::

   patch round 1:
   before: func SS setup WNS -15.6 ps, TNS -27.2 ps, hold WNS 22.2 ps, 5 slew violations
   setup: u_rotation.rot_lead[0]$_SDFFE_PP0N_ from SDFHx1_ASAP7_75t_SL to SDFHx4_ASAP7_75t_SL
   setup: u_rotation.rot_lead[1]$_SDFFE_PP0N_ from SDFHx1_ASAP7_75t_SL to SDFHx4_ASAP7_75t_SL
   cells changed: 10
   patch round 2:
   before: func SS setup WNS 13.8 ps, TNS 0.0 ps, hold WNS 20.8 ps, 1 slew violations
   cells changed: 2
   patch round 3: the last swaps left no setup miss and no slew pin at SS, and the stage ends

(The slew lines are left out above.)

==========================  ==================  ====================================
Step of make signoff        Time                Note
==========================  ==================  ====================================
lane build                  17 min
top build                   4 h 25 min          ECO round 1, swaps, two patch rounds
lane sign-off               26 min              beside the top's build
top sign-off                66 min              eight cores
own checks and simulations  about 23 min
==========================  ==================  ====================================

Sign-off
--------

::

   SIGNOFF PASS lucca_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lucca_cms: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures equal lane-11's and cms-15's (top: setup +17.8 ps at SS, hold
+1.8 ps at FF, 88.5 mW, 790,970 um of wire), so ``--record`` left
``runs/signoff.csv`` unchanged.

``signoff run --release`` was not run on this build, because the top's run
takes over two hours beside other work. It was run on the stored databases
of lane-11 and cms-15, which this build repeats: the lane gave SIGNOFF PASS
with 28 checks. The top passed every check but levels, which failed only
because ``rtl/cms_rotation.sv`` had been changed in that checkout while the
run went on (the F5 change that followed this release)::

   FAIL  levels       0 of 1 items passed, 0 s
           fail lucca_lane: .../report.json says PASS, but changed since: rtl/cms_rotation.sv

Own checks
----------

``make signoff`` ended with 21 steps passed and 3 failed: the four layout and
sign-off steps above and 17 of our own 20 checks and simulations passed. The
three that failed are the open items below, with the same figures as on
cms-15's stored databases:

* ``clock-report-cms``: core insertion 728.2 ps at SS against 600, core skew
  155.9 ps and half skew 131.7 ps against 100, quarter clocks up to 736.0 ps
  against 710, core to half pairs 114.8 ps; at FF half skew 108.4 ps.
* ``flat-timing``: func setup -30.3 ps at SS (core reset into lane 7), func
  at FF met (setup +194.4 ps, hold +1.8 ps), scan hold -6.5 ps at SS and
  -20.2 ps at FF on the PHY 0 outputs.
* ``cross-ratio-table``: core to half skew 114.8 ps at SS against 100, and
  the SS run's failed setup; ``doc/cross_ratio.rst`` is this run's table.

The rest passed: the electrical and IR checks (worst drop on VSS 1.412% of
the 3% sum), the floorplan targets of both levels, the lane's clock report,
each check's bad input (checks, clock report, flat SPEF, cross-ratio table,
scan, divider and four-state runs), the scan shift runs of both levels, the
divider run and the four-state runs on the routed netlists, and
``make handoff``.

Open at release 1.0
-------------------

* The clock tree's insertion and skew across the hierarchy (core 728.2 ps at
  SS against 600, skews up to 155.9 ps against 100), missed in three
  attempts.
* Flat timing: func setup -30.3 ps at SS on the core reset into lane 7, and
  scan hold at the PHY 0 outputs. The setup miss is the lane views' error on
  inputs (design review F10, run lane-12), so the top's sign-off passes a
  path that fails.
* The rotation's power-up from an arbitrary state (design review F5).
* Mutant 92's argument for power-up states and the restart after scan shift.

The view correction (F10) and the F5 change came after this commit, and
neither has been through a layout.
