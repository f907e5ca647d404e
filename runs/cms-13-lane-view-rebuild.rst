cms-13: the top rebuilt from synthesis on lane views with scan output arcs, two ECO rounds
==========================================================================================

``make signoff`` was started on 444f1bd (2026-12-24) with
``CMS_ECO_ROUNDS=1 2`` in the environment. ``build/`` still held run
cms-12's lane, and the top's folder had been moved aside, so the top was
built from an empty folder. Against cms-12 the flow differs in the lane's
view session (each gated scan output keeps its arc, fc45ac7), the ECO's later
sessions reading the first session's extraction of the route (c716420), the
middle repeater of each keep-out bridge (cf83b6a) and one cell choice per
bridged net (06ac763).

Lane
----

The lane's stages matched by content and were not rebuilt. Its views were
written again in 44 s, and the view check found the clock-to-output arc on
both scan outputs in all three views. The lane's whole sign-off passed
(SIGNOFF PASS, 27 checks, 30 minutes) with lane-09's figures to the last
digit. Its surviving control mutant, the ``rot == 4'd13`` change in
``hash_load``, now carries the number 94.

Top to the first route
----------------------

Synthesis to the flow's route took 84 minutes:

* placement: setup +11.8 ps at SS, hold -2.4 ps at FF (cms-12: +16.3 and
  -1.7 ps);
* hold stage: func FF -74.1 to +14.9 ps, scan FF -66.0 to +14.9 ps
  (59,877 to 68,915 cells), then setup -73.5 ps at SS (cms-12: -87.1 ps);
* global route 860,193 um, no overflow; detailed route 41 minutes, no
  violation.

ECO rounds
----------

Sessions, before and after::

   round 1  func FF  hold -41.2 ps to +25.0 ps, 91 slew pins
            scan FF  hold -19.6 ps to +25.0 ps
            func SS  setup -117.1 ps (TNS -5.28 ns) to -34.3 ps (one endpoint),
                     187 slew pins to 6; 5 clock leaves split, 110 nets bridged
   round 2  func FF  hold -2.7 ps to +25.0 ps, 1 slew pin
            scan FF  hold +13.2 ps to +25.0 ps
            func SS  setup -119.5 ps (TNS -4.40 ns) to -37.4 ps, 23 slew pins
                     to 1; 17 nets bridged

Round 1's route kept the guides of 45,069 nets and routed 12,393 afresh:
no violation after 39 minutes, 790,940 um. Round 2's route kept 55,361 and
routed 2,598 afresh, came down to two violations (a short on M3 and a
spacing on M4) and stayed there through 53 iterations of the router's
stubborn-tile passes, over two hours and a quarter. It was stopped, and
the stage finished on round 1 (``CMS_ECO_ROUNDS=1``, which keeps a round
whose route is newer than the stage's inputs), so that the top's sign-off
could end within the session. ``make signoff``'s later steps ran from a
copy of ``scripts/signoff_all.sh`` without its lane steps.

Each round's setup session ended near -35 ps, and the next extraction of
the routed database read -117 to -120 ps again, where sign-off read the
same figure. The sessions now see the routed wires at their start. The
worst paths after each route cross the keep-out: ``u_rotation.rot_lead[3]``
to ``u_lane4/rot_slot[3]`` runs from x 408 um through the placement
buffers that the flow put along the keep-out's lower edge at y 32 um, over
the keep-out on a bridge and back down to x 143 um, and the bloom group 0
path from ``fixed_uncorrectable`` to ``old_capture[6]`` runs from the
group's logic beside its SRAMs (x 215 um, y 170 um) down to a placement
buffer at the keep-out's west corner (x 257 um, y 41 um), over a bridge and
into ``old_capture`` east of the keep-out (x 442 um, y 41 um). Placement
puts the buffers on a straight line through the keep-out, which no wire
can take. What the sessions credit to their repairs on these nets does not
survive the route. The likely cause, not yet shown, is that a repaired
net is timed on placement estimates from then on.

Top sign-off
------------

The whole ``signoff run signoff/lucca_cms.toml -j 8 --record`` on the final
database took 62 minutes: SIGNOFF FAIL, 24 checks passed (DRC, LVS,
routing, grid, IR, power, rtl, equiv, gatesim, bench, mutants, coverage,
levels and the rest).

* slack (open): setup -119.5 ps at SS on 102 of 16,436 endpoints, TNS
  -4.40 ns, worst ``u_rotation.rot_lead[3]`` to ``u_lane4/rot_slot[3]``;
  hold -2.7 ps at FF on 3 shift endpoints in both modes
  (``u_lane_answers.sk_rsp_estimate[152]`` to ``[149]``/SI).
* electrical (open): 23 pins over 200 ps of slew at SS, 2 at TT, 1 at FF,
  worst ``place18251/A`` at 252.0 ps (cms-12: 61 pins, 477.3 ps).
* clocks and constrained failed only because their pending rows had nothing
  left under them: every other item of both checks passed, among them the
  clock pin slew that missed in cms-12 (73.1 ps at TT) and the 16 scan
  outputs, now timed through the lane views' new arcs.
* crossings failed on the static entry for the lanes' scan outputs, which
  now matches no crossing, since the outputs are timed as synchronous. The
  entry is removed.
* mutants: control survivor 92 as before, the same change as the lane's.

``signoff run --only crossings,clocks,constrained`` on the same database,
with both rows and the entry removed: crossings, clocks and constrained pass
(SIGNOFF PARTIAL, 3 passed).

After the run
-------------

``make signoff``'s later steps, on the same databases:

* ``make checks`` and ``checks-bad`` pass: SLVT share 18.6% of the lane's
  cells, routed layers, IR sum 1.39% on VDD and 1.42% on VSS (top 1.22% and
  1.25%), bloom loop 5 cycles, PHY registers within 10.2 um of their pins.
* The flat clock report fails at SS on core insertion 727.8 ps, core skew
  154.7 ps, half skew 131.3 ps, quarter clocks 0, 1, 2 and 5 up to
  724.6 ps and core to half pairs 114.7 ps, and at FF on half skew
  108.0 ps (cms-12: 722.1 ps, 127.3 ps and 99.1 ps at SS). The bad inputs
  of the clock report are refused.
* Flat timing fails: func setup -147.4 ps at SS and hold -2.7 ps at FF,
  scan hold -6.8 ps at SS and -20.7 ps at FF on the PHY 0 output ports. No
  session has an open endpoint, where cms-12's scan sessions had 1,160
  before the flat session took the held enables off the clock gates that
  SE holds open (7ea4fe8). The cross-ratio table fails on core to half
  setup -82.6 ps and half to core -21.5 ps at SS; ``doc/cross_ratio.rst``
  is this run's table.
* Every netlist simulation passes on the routed netlists of both levels:
  scan shift through all 20 chains, the nine dividers, and the four-state
  run, each with its bad input refused. ``make handoff`` wrote its files.

The run's summary line read 20 steps passed and 4 failed (the top's
sign-off, the flat clock report, flat timing and the cross-ratio table); the
20 count the lane's build and sign-off from the first part of the run.
