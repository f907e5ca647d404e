cms-12: both levels from an empty build folder, one ECO round whose route keeps the global-route guides
=======================================================================================================

``make signoff`` was started on 2ea3f8f (2026-12-24) with ``build/`` empty on a
new machine, and ``CMS_ECO_ROUNDS=1 2`` in the environment. Against cms-11,
the only flow change was the ECO's route step, which keeps each net's guides
from the routed database wherever they still cover its pins.

Lane
----

The lane took 20 minutes to its views, and its whole sign-off passed, 27
checks and the record, with figures equal to run lane-09's to the last digit
(setup +102.7 ps, hold +10.0 ps, cell area 1,647.2 um2, 0.975 mW): the lane
flow is repeatable.

Top to the first route
----------------------

Synthesis to the flow's route took 82 minutes, 13 of them in the stock
route report. Every figure matched cms-11's:

* placement: setup +16.3 ps at SS, hold -1.7 ps at FF;
* hold stage: func FF -70.5 to +14.8 ps, scan FF -68.5 to +14.6 ps, then
  setup -87.1 ps at SS;
* global route 858,825 um, no overflow; detailed route 40 minutes, no
  violation.

ECO round 1
-----------

The three sessions took 44 minutes and gave the same before and after lines
as cms-11's first round: func FF hold -57.5 to +19.1 ps, scan FF -12.8 to
+25.0 ps, func SS setup -86.3 to +13.6 ps and slew 124 to 7 pins (6 clock
leaves split, 76 nets bridged round the keep-out, 1 clock buffer twinned).

Its route kept the guides of 39,947 nets and routed 19,045 afresh: 0
violations, 797,942 um (cms-11's whole new route: 892,474 um). Round 2's
first session then read that route at FF before changing anything::

   before: func FF setup WNS 219.8 ps, TNS 0.0 ps, hold WNS -3.0 ps, TNS -3.0 ps, 18 slew violations, 0 fanout violations

where the same session after cms-11's whole new route read -10.4 ps and 28
slew pins. The run was stopped there, and the ECO stage finished with round 1
alone (``CMS_ECO_ROUNDS=1``, which keeps a round whose route is newer than
the stage's inputs), so that the top's sign-off could end within the
session. The lane's sign-off of the same run stands; ``make signoff``'s
later steps ran from a copy of ``scripts/signoff_all.sh`` without its lane
steps.

Top sign-off
------------

The whole ``signoff run signoff/lucca_cms.toml -j 8 --record`` on the final
database took 64 minutes: SIGNOFF FAIL, 23 checks passed (DRC, LVS,
routing, grid, IR, power, rtl, equiv, gatesim, bench, mutants, coverage and
the rest).

* slack (open): setup -136.9 ps at SS on 54 of 16,436 endpoints, TNS
  -1.16 ns, worst ``g_group[0].u_bloom_group.fixed_uncorrectable`` to
  ``old_capture[7]``; hold -3.0 ps at FF on one shift endpoint in both modes
  (``u_lane_answers.bl_rsp_old[21]`` to ``[22]``/SI).
* electrical (open): 61 pins over 200 ps of slew at SS, 26 at TT, 18 at FF,
  worst ``_21924_/A`` at 477.3 ps; no fanout miss.
* clocks (open): clock pin slew 73.1 ps at TT against 60 on one register
  (``u_request_sample.sketch_len[14]``); port skew passes again.
* constrained (fail): ``scan_out[0]`` to ``[15]`` unconstrained in both
  modes.
* crossings (fail): the same 16 outputs, taken as asynchronous sources in
  func.
* levels (fail): the lane's report was missing, because a second lane
  sign-off, started by a second make signoff and then stopped, had emptied its folder; the
  lane's own sign-off was run again on the same GDS afterwards.
* IR: 1.15% on VDD and 1.30% on VSS at the top; mutants pass with one
  control survivor (92, listed in ``signoff/pending``).

What the run showed
-------------------

* The slew and setup misses at sign-off sit on nets that no session saw as
  they are. After round 1's first session, 21,305 of the database's 56,505
  signal nets had no wire (10 in the routed database): a session strips the
  wire of every net its repair trials touch. The later sessions extracted
  their own input, so they timed those nets with no load. Of the 61 pins over
  the slew limit at SS, 31 are on nets that go round the keep-out, most of
  them single buffer-to-inverter nets from x 387 to x 255 um at y 32 to
  36 um (0.48 ns on about 222 um of wire), which the func SS session saw
  without a wire and so did not bridge. Nine more are the far buffers of the
  ECO's own bridges, 129 um from the near corner. The worst setup path runs
  inside bloom group 0, as in cms-11, across the keep-out.
* The later sessions now read the first session's extraction of the routed
  database (c716420). On this run's round-1 databases the func SS session
  then starts from setup -118.0 ps, TNS -6.85 ns and 177 slew pins, where it
  saw -86.3 ps, -2.14 ns and 124, bridges 98 nets, and ends at +1.0 ps and 12
  slew pins. Each bridge across both corners gets a repeater over the
  keep-out's middle (the same session: 55 such nets).
* ``constrained`` failed on ``scan_out[0]`` to ``[15]`` in both modes, and
  ``crossings`` on the same 16 paths in func: the lane's scan outputs are
  gated by ``test_mode`` since lane-09, and the lane's func view, with
  ``test_mode`` held low, had no arc on them. The view session now takes
  the gates' test inputs as high (fc45ac7), and the view check fails a view
  without those arcs. Crossings passes with an entry that lists them as
  static in func (f944761, ``--only crossings`` on this database).

After the run
-------------

``make signoff``'s later steps, on the same databases: the own checks failed
only on the IR sum, which needs the lane's report; the flat clock report,
flat timing and the cross-ratio table fail on the figures in
``signoff/pending``; ``clock-report-bad`` stopped before its check, because
its flat case read the lane's view beside the lane's netlist (mended in
557fcf1); every netlist simulation passed, the four-state run on the routed
netlists of both levels for the first time; ``make handoff`` wanted the
lane's report. Once the lane's sign-off had run again on the same GDS
(SIGNOFF PASS, 28 checks), ``signoff run --only levels`` passed, ``make
checks`` passed (IR sum 1.32% on VDD and 1.47% on VSS, PHY registers within
10.2 um, bloom loop 5 cycles), ``make clock-report-bad CLOCK_STAGE=final``
rejected both late leaves, and ``make handoff`` wrote its 20 files.

The ``sync`` path, read by sign-off's own timing script with a
``report_checks -from sync`` added, misses at SS by 44.3 ps (to
``u_rotation.rot_lead[3]``), with 117.6 ps of hold at SS.

None of the three changes above has run in a whole top build: the view change
rebuilds the top from synthesis, and the two ECO changes take effect in its
ECO stage.

Second ECO round, by hand (cms-12b)
-----------------------------------

Round 2 was run by hand on round 1's route with the flow of cf83b6a, each
session through ``make cms-probe PROBE_SCRIPT=flow/cms/eco.tcl`` with the
rule's settings, the scan and setup sessions reading the first session's
extraction (``ECO_SPEF``), and the route on ten threads instead of twelve.
Its database is not the stage's output, and it has had only a partial
sign-off (``signoff run --only slack,electrical,clocks,constrained`` on a
copy of the configuration that names its database).

Sessions, before and after::

   func FF: hold -3.0 to met, 18 slew pins
   scan FF: hold +4.2 ps
   func SS: setup -136.9 ps, TNS -1147.9 ps, 61 slew pins (what sign-off read)
            to -11.1 ps and 5 slew pins; 2 clock leaves split, 31 nets
            bridged, 13 of them with a middle repeater

The route kept the guides of 56,994 nets and routed 2,443 afresh: no
violation, 799,768 um. The partial sign-off then read:

* slack: setup -53.5 ps at SS on 18 endpoints (TNS -0.25 ns), worst
  ``u_rotation.rot_slot[1]`` to ``u_sketch_update.stage_index[0][17]``;
  hold met in both modes, +9.5 ps at FF at worst;
* electrical: 9 pins over 200 ps of slew at SS, 2 at TT, 1 at FF, worst
  239.7 ps at the far buffer of a bridge from round 1, which had no middle
  repeater;
* clocks: the same clock pin at 73.2 ps at TT, and port skew of the core
  clock 65.5 ps at SS against 46.9 on one port register
  (``u_request_sample.bloom_index[299]``);
* constrained: the same 16 scan outputs, as the lane views are unchanged.

Against round 1's route, setup went from -136.9 to -53.5 ps, the slew pins
from 61 to 9 and hold from -3.0 to +9.5 ps, where cms-11's second round,
with whole new routes and wireless nets, had gone from -86.3 to -97.8 ps.
