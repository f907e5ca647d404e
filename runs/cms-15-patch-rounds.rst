cms-15: patch rounds on the swapped top, and the top's first SIGNOFF PASS
=========================================================================

Run cms-15 starts from run cms-14's swapped database (``build/cms/swap.odb``)
and runs the patch stage, now in the chain to GDS (388c4ef, ce93ed1 and
32792cf). Every stage before it matched by content and did not run again.
The lane is the one signed off in runs lane-09 and lane-11.

Cause and fix
-------------

After the swaps, two setup paths at SS started at a lead count register
whose SDFHx1 output was the slow stage, and five pins sat over the slew
limit on long wires whose drivers were already SLVT. The fix has to move
cells, and an incremental route of the changed nets had not converged in
run cms-14 (design review F9). The patch stage now only resizes the
launching registers to SDFHx4 and puts a BUFx6f halfway along each slow wire,
legalises those cells with every other cell locked, and hands the database
to the ECO stage's route session, which routes every wire again inside the
kept global-route guides. The swap stage then runs again on the new route.

A new route moves wires, so a pin under the patch's 5 ps margin can come out
over the limit. The stage therefore runs in rounds, and a round starts only
while the last swaps leave a setup miss or a slew pin at SS::

   patch round 1:
   before: func SS setup WNS -15.6 ps, TNS -27.2 ps, hold WNS 22.2 ps, 5 slew violations
   setup: u_rotation.rot_lead[0]$_SDFFE_PP0N_ from SDFHx1_ASAP7_75t_SL to SDFHx4_ASAP7_75t_SL
   setup: u_rotation.rot_lead[1]$_SDFFE_PP0N_ from SDFHx1_ASAP7_75t_SL to SDFHx4_ASAP7_75t_SL
   slew: place18251/A (236.9 ps) on net43917, 1 loads on eco_patch_344019 at (394.9, 165.9), driver at (395.6, 216.1)
   cells changed: 10
   patch round 2:
   before: func SS setup WNS 13.8 ps, TNS 0.0 ps, hold WNS 20.8 ps, 1 slew violations
   slew: _24076_/B (206.4 ps) on net36702, 1 loads on eco_patch_044024 at (390.4, 143.6), driver at (394.9, 202.1)
   cells changed: 2
   patch round 3: the last swaps left no setup miss and no slew pin at SS, and the stage ends

(Seven of round 1's eight slew lines are left out above.) The pin that
round 2 mended, an AND3 input at the keep-out's north-east corner, had been
under 195 ps before round 1's route. Round 3 first ran before the end rule
existed, found one pin at 195.7 ps inside the margin and began a whole new
route. It was stopped, the rule was added (32792cf), and the stage was run
again, which kept rounds 1 and 2 and ended.

=========================  ================  ================  ================
Stage figure (func)        after the swaps   patch round 1     patch round 2
=========================  ================  ================  ================
setup at SS                -15.6 ps, 2       +13.8 ps          +17.8 ps
hold at FF                 +1.2 ps           +0.3 ps           +1.8 ps
slew pins at SS            5                 1                 0
cells moved or added       none              2 resized, 8 new  2 new
cells to SLVT after route  487 (cms-14)      14                1
detailed route             none              58 min, 0 viol.   47 min, 0 viol.
=========================  ================  ================  ================

Each detailed route ran on twelve threads. Round 1's shared the machine with
the first stages of another build, which explains part of its time. No swap
was taken back for hold and no cell was slowed to RVT in either round.

Sign-off
--------

The first ``signoff run signoff/lucca_cms.toml -j 8 --record`` (60 minutes)
passed slack and electrical and failed them only on their stale pending
rows::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row lucca_cms:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row lucca_cms:slack: remove the row
   SIGNOFF FAIL lucca_cms (not signed off): 27 passed; failed: slack, electrical

Both rows were removed and the whole run repeated on the same database, with
its own output folder (60 minutes, most of it in the DRC deck)::

   SIGNOFF PASS lucca_cms: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============================  ==============================
Item                       cms-14                          cms-15
=========================  ==============================  ==============================
setup at SS                -15.6 ps, 2 endpoints           +17.8 ps
hold at FF                 +1.2 ps                         +1.8 ps
slew over 200 ps           5 pins at SS, 2 at TT           none
verdict                    OPEN, 27 passed                 PASS, 29 passed
power                      88.5 mW                         88.5 mW
wire length                790,940 um                      790,970 um
=========================  ==============================  ==============================

After the sign-off
------------------

The rest of ``make signoff`` ran from a copy of ``scripts/signoff_all.sh``
without its lane steps, since the lane's stages and sign-off are run
lane-11's.

* ``make checks`` and ``checks-bad`` pass: IR sum 1.388% on VDD and 1.412% on
  VSS, bloom loop 5 cycles in all 8 macros, PHY registers within 10.2 um.
* The flat clock report fails as before. The patch routes moved the clock
  wires too: at SS core insertion 728.2 ps, core skew 155.9 ps, half skew
  131.7 ps, lane 1's quarter clock 736.0 ps, core to half pairs 114.8 ps; at
  FF half skew 108.4 ps.
* Flat timing fails on func setup -30.3 ps at SS on 7 endpoints, every one
  from ``u_clocking.core_rst`` into lane 7 (``u_egress.report_due`` worst),
  which sign-off, timing the lane by its view, passes; and on scan hold at
  the PHY 0 outputs (-6.5 ps at SS, -20.2 ps at FF), unchanged in cause. The
  cross-ratio table reads setup +20.8 ps core to half and +18.9 ps half to
  core at SS, and fails on the core to half skew of 114.8 ps and on the SS
  run's setup. ``doc/cross_ratio.rst`` is this run's table.
* Every netlist simulation passes on the routed netlists (scan shift through
  all 20 chains, the nine dividers from zero, one and random starts, the
  four-state run), each with its bad input refused.
* The flat timing, the cross-ratio table and ``make handoff`` were run again
  on the second sign-off's outputs, whose extraction differs from the
  first's only in the SPEF date line. The hand-off manifest names both
  levels' sign-off as PASS.

Clean rebuild
-------------

A clean clone at 388c4ef with an empty build folder was started with
``make signoff`` at the same time, to see whether a rebuild repeats the
stored stages. Its lane built in 24 minutes, with a final database byte for
byte the stored one (its GDS file differs, and the difference was not read),
and its top reached global routing. The top's floorplan, placed, tree, hold
and global-route databases were byte for byte those of the stored build (its
synthesized netlist differs only in the source paths that Yosys writes into
attributes). It was then stopped to give
the patch rounds the machine, so the rebuild's later stages did not run.

Not run or not checked
----------------------

* No ``signoff run --release`` was run, and no release was made.
* The lane was not rebuilt or signed off again.
* The picture ``doc/images/cms_routed.png`` is this run's final database.
