cms-09: ECO rounds on the routed top of run cms-08
==================================================

The routed top of run cms-08 missed setup at SS by 106.1 ps on 140 endpoints,
clock pin slew at TT on 68 pins and data slew on 135 pins. We fixed these on
the routed database with the new ECO stage (``flow/cms/eco.tcl``), which runs
repair sessions of one corner and one mode on the extracted wires and then
routes the whole top again. The RTL, the lane (run lane-07) and every stage
up to detailed routing are those of cms-08. The sessions were started by hand
through ``make cms-probe`` with the settings of the stage's make rule, because
the stage hashes in ``build/`` no longer matched the merged hold script, and
``make`` would have rebuilt the top from its hold stage first.

Two ways failed before the stage took its present form, and both were
stopped:

* An incremental detailed route of the 607 changed nets, with the other
  nets' wires in place, took every net's guide and had 686,331 violations at
  40% of its first pass (the flow's own route had 2,916 there).
* A repair session with SS and FF loaded together showed hold at -218.7 ps
  at FF and 415 ns of TNS, where sign-off finds -4.8 ps, so its hold repair
  would have chased misses that no sign-off corner has.

A third error cost a round of sessions. repair_timing takes its margins in
the kit's time unit (ps), and the first sessions passed them in ns, so they
repaired to 0.01 ps.

Round 1
-------

Sessions in func at SS, func at FF and scan at FF, on the committed script
of 9fb42cd, with setup and hold margins of 10 ps, then a whole new route on
12 threads::

   before: func SS setup WNS -106.1 ps, TNS -8483.0 ps, hold WNS -17.0 ps, 135 slew violations
   clock leaf nets split: 12
   after: func SS setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 15.5 ps, 53 slew violations
   after: func FF hold WNS 10.0 ps (9 hold buffers)
   before: scan FF hold WNS -23.9 ps, TNS -1660.4 ps
   after: scan FF hold WNS 10.0 ps (529 hold buffers)

The SS session's figures match sign-off's on cms-08 exactly. Setup was
mended by sizing and Vt swap (61 cells) and one buffer. Twelve clock leaf
nets were split, the worst of them a BUFx12 at 33 um from its nine
registers, routed over 52 um of M3 (159 ps at SS).

The scan session first saw only 2 hold misses where sign-off has 194. In
scan, ``scan_en`` holds the clock gates' test enable at 1, and OpenSTA then
passes no edge through the ICG, so the registers behind the gates were
untimed in the flow's scan sessions, in cms-08's hold stage too. The ECO's and
the hold stage's scan sessions now leave ``scan_en`` free. With that the
session found 251 misses and inserted 529 buffers.

The route had no global-routing overflow (914,625 um) and no violation after
31 minutes of detailed routing. The whole sign-off run of the result
(``signoff run signoff/lucca_cms.toml -j 8``) gave::

   SIGNOFF FAIL lucca_cms (not signed off): 25 passed; failed: rtl, clocks, record; open: slack, electrical

======================  ==============================  ==============================
Item                    cms-08                          cms-09, round 1
======================  ==============================  ==============================
setup at SS             -106.1 ps, 140 endpoints        -106.0 ps, 33 endpoints
hold at FF              -4.8 ps (func), -19.3 ps        -12.8 ps, 23 endpoints (both
                        (scan, 194 endpoints)           modes)
clock pin slew at TT    155.1 ps on 68 pins             40.3 ps, none over 60
slew over 200 ps, SS    135 pins, 546 ps worst          76 pins, 618 ps worst
IR drop, VDD / VSS      not run                         1.14% / 0.95%
DRC, LVS, routing       not run                         pass
gate-level simulation   not run                         24 of 24
======================  ==============================  ==============================

The clocks check failed only because its pending row had nothing left to
hold. Two causes remained. The slew buffers that repair_design put in ran
ahead of setup repair, and a net that a buffer makes has no wire until
routing and looks fast in the session, so 33 setup misses were hidden. And
the worst slew nets run from one side of the PLL keep-out to the other at its
own height (for example from x 387 to x 256 um at y 32 um). repair_design
buffers them for the straight distance through the keep-out, while the router
goes round over its top.

Round 2
-------

Setup is now repaired by sizing and Vt swap alone, ahead of repair_design,
and the sessions run at FF first, so that the SS session sees every hold
buffer. Margins were 20 ps for setup and 15 ps for hold::

   before: func FF hold WNS -12.8 ps, TNS -74.5 ps
   after: func FF hold WNS 15.1 ps (92 hold buffers)
   before: scan FF hold WNS -19.2 ps, TNS -142.4 ps
   after: scan FF hold WNS 15.0 ps (183 hold buffers)
   before: func SS setup WNS -106.0 ps, TNS -1077.7 ps, hold WNS 18.0 ps, 76 slew violations
   after: func SS setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 18.0 ps, 29 slew violations

Round 3
-------

The SS session now also bridges each net that runs round the keep-out with a
buffer at each of the keep-out's top corners, where the far loads see more
than 180 ps.

Round 3 ran with margins of 20 ps for setup and 15 ps for hold::

   before: func FF hold WNS 1.7 ps
   after: func FF hold WNS 15.0 ps
   before: scan FF hold WNS -0.9 ps
   after: scan FF hold WNS 15.0 ps
   before: func SS setup WNS -78.6 ps, TNS -324.4 ps, hold WNS 22.2 ps, 58 slew violations
   keep-out nets bridged: 10
   after: func SS setup WNS 23.9 ps, TNS 0.0 ps, hold WNS 22.2 ps, 35 slew violations

The route had no violation at the end. The whole sign-off run with
``--record`` gave::

   SIGNOFF FAIL lucca_cms (not signed off): 26 passed; failed: slack, electrical; open: rtl

Slack and electrical fail rather than stand open because their pending rows
were taken out before the run, in the hope that they would pass.

======================  ==============================  ==============================
Item                    cms-08                          cms-09, round 3
======================  ==============================  ==============================
setup at SS             -106.1 ps, 140 endpoints        -79.8 ps, 7 endpoints, all from
                                                        the ``sync`` pin
hold at FF              -4.8 ps (func), -19.3 ps        -2.7 ps, 1 endpoint (both
                        (scan, 194 endpoints)           modes)
clock pin slew at TT    155.1 ps on 68 pins             pass
slew over 200 ps, SS    135 pins, 546 ps worst          27 pins, 252.7 ps worst
IR drop sum, VDD        not run                         1.320% (``make check-ir-sum``)
DRC, LVS, routing, IR   not run                         pass
======================  ==============================  ==============================

The seven setup misses run from the ``sync`` pin, west of the keep-out, to the
rotation's lead count, which the placer put at the keep-out's east corner, so
the wire goes round the keep-out (259 ps on one BUFx12f net). Repair after
routing cannot shorten that wire, and each new route put it back. It needs
the lead count placed beside the pin, which is a placement change before the
tree.

Flat, across the hierarchy (``make clock-report-cms CLOCK_STAGE=final``,
``make flat-timing``): core insertion 679.0 / 448.6 ps at SS / FF against 600,
core skew 137.0 / 109.4 ps, half skew 123.7 ps at SS, quarter clock 3 at
719.0 ps against 710. These are worse than cms-08's (661.3 ps, 709.5 ps),
since each split clock leaf puts a buffer ahead of its registers. Flat timing
gives setup -69.7 ps at SS and hold -2.7 ps at FF.

Netlist runs on the final netlists: the scan shift through all 20 chains and
the divider run pass, the divider run's bad input fails as it must, and the
four-state run fails only on ``scan_out``, as on cms-08. The SLVT share, the
routed layers, the bloom loop, the top's floorplan check and the IR drop sum
pass. ``make handoff`` was not run on this database.

Not checked: the lane was not rebuilt, so the scan-session change to the
shared hold script has not run at either level's hold stage, and the make rule
for the ECO stage (three rounds of the present script) has not run as a whole.
Rounds 1 and 2 ran earlier versions of the script, as described above.
