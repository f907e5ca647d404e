cms-14: threshold-voltage swaps on the routed top, and a patch that was stopped
================================================================================

Run cms-14 starts from run cms-13's routed top, the ECO stage's database after
its first round (``build/cms/eco.odb``), and adds the swap stage
(``flow/cms/vt_swap.tcl``, ``make cms-swap``, 573930a) between it and the
final database. No stage before the swaps ran again: their hashes matched.
The lane is the one signed off in runs lane-09 and lane-11.

Where the misses were
---------------------

On cms-13's sign-off database, 102 endpoints missed setup at SS in three
groups (``openroad`` session on sign-off's SS extraction):

* 17 core to core, worst ``u_rotation.rot_lead[3]`` to
  ``u_lane4/rot_slot[3]`` at -119.5 ps, and bloom group 0's
  ``fixed_uncorrectable`` to ``old_capture[6]`` at -114.1 ps;
* 71 core to half, worst ``u_rotation.rot_slot[1]`` to
  ``u_sketch_update.rsp_estimate[178]`` at -82.6 ps;
* 14 half to core, worst ``u_epoch_ctrl.threshold_active`` at -21.5 ps.

The first two groups cross the keep-out. The ``rot_lead[3]`` path leaves the
register at (408, 75) um, goes down to a placement buffer at (408, 33), west
to (387, 32), up over the keep-out on the ECO's bridge at y 85, down again to
(248, 32) and west to the lane pin at (65, 30), through eleven buffers that
took 630 ps. Most of its buffers were LVT and RVT. The core registers of the
top see their clock at 647 ps at SS (median), the half registers at 585 ps.
Core to half and half to core pull the clock balance opposite ways, and their
worst slacks add up to -104 ps, so no shift of the trees closes both.

Global-route parasitics in the ECO's setup session (probe, not kept)
--------------------------------------------------------------------

Design review F6 blamed the ECO sessions' credit on nets that a session
makes having no wire until the next route. A variant of ``flow/cms/eco.tcl``
timed its setup session at SS on a fresh global route
(``estimate_parasitics -global_routing``), so that new nets get wires too. On
cms-13's round-1 input (``eco1_scan_ff.odb``) it read setup -81.3 ps on 4
endpoints and no slew pin, where the extraction of the same database read
-117.1 ps and 187 slew pins: on this top the global-route estimate is the
optimistic one, so it cannot steer repair. Its ``repair_design`` then
stopped with RSZ-0074 (a global route that reached one pin of two). The
variant was dropped and ``flow/cms/eco.tcl`` is unchanged.

Swap stage
----------

The LVT, RVT and SLVT cells of the kit share one layout but for the
threshold implant, so a swap moves no pin and no wire, and the routed
database's extraction stays exact. The stage extracts the routed wires once
with the platform's rules (the same figures as sign-off's: -119.5 ps and 23
slew pins before any swap), then:

* at SS in func, swaps every data cell of each path with less than 15 ps of
  setup slack, and the driver of every pin and output port within 10 ps of
  the 200 ps slew limit, to its SLVT twin (clock gates, latches and every
  cell that carries a clock keep their flavour, so the tree stays as the
  clock checks passed it);
* at FF in func and then in scan, takes back the swaps on any path with
  less than 10 ps of hold slack, and moves the data cells of a path that
  misses hold with no swap on it to RVT;
* reports at SS in func.

``repair_timing -sequence vt_swap`` stopped with a segmentation fault in the
global router's callback (``grt::GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``) on the routed database, so the stage swaps with
``replace_cell`` itself. The port slews need both edges: ``slew_max`` on a
port gave the falling edge alone (177.1 ps on ``scan_out[7]``, whose rising
edge took the 207.1 ps that the slew check reports), so the stage reads
``slew_max_rise`` and ``slew_max_fall``.

``make cms-swap`` (about 4 minutes)::

   before: func SS setup WNS -119.5 ps, TNS -4398.5 ps, hold WNS 20.0 ps, TNS 0.0 ps, 23 slew violations
   pass 1, 487 swapped: func SS setup WNS -15.6 ps, TNS -27.2 ps, hold WNS 20.0 ps, TNS 0.0 ps, 5 slew violations
   pass 2, 0 swapped: func SS setup WNS -15.6 ps, TNS -27.2 ps, hold WNS 20.0 ps, TNS 0.0 ps, 5 slew violations
   before: func FF setup WNS 193.6 ps, TNS 0.0 ps, hold WNS -2.7 ps, TNS -3.0 ps, 0 slew violations
   swaps taken back for hold: 0; hold paths under the margin with no swap on them: 63
   cells slowed to RVT for hold: 3
   after: func FF setup WNS 193.6 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps, 0 slew violations
   before: scan FF setup WNS 4620.4 ps, TNS 0.0 ps, hold WNS 11.3 ps, TNS 0.0 ps, 0 slew violations
   after: func SS setup WNS -15.6 ps, TNS -27.2 ps, hold WNS 22.2 ps, TNS 0.0 ps, 5 slew violations
   setup miss -15.6 ps at u_clocking.u_half_divider_next.u_flop/D
   setup miss -11.6 ps at u_lane4/rot_slot[1]

No swap had to be taken back for hold. The three cells slowed to RVT are the
launching registers of the three shift paths that missed hold at FF in
cms-13, the worst ``u_lane_answers.sk_rsp_estimate[152]`` to ``[149]``/SI
at -2.7 ps; the worst hold is now +1.2 ps, which is thin. The two setup misses
left both start at a lead count register, ``rot_lead[0]`` and ``rot_lead[1]``,
an SDFHx1 whose inverted output drives six loads with an 88 ps edge; every
other cell on those paths is already SLVT. The five slew pins left sit on
long wires whose drivers are already SLVT.

Patch (stopped)
---------------

``flow/cms/patch.tcl`` takes each register that launches a failing path to
its SDFHx4 twin, puts a BUFx6f halfway along the wire of each slow pin,
legalises those ten cells with every other cell locked, destroys the wires of
the 15 nets on them, routes them globally with ``-start_incremental`` and
``-end_incremental`` (20 nets), and runs the detailed router. In a session on
the swapped database without any move, SDFHx4 on the four lead count
registers read setup +16.2 ps at SS: an estimate, since the resized cells are
not yet legalised.

The detailed router did not take the changed nets alone. Each of its
iterations went over the whole die (about 15 minutes on twelve threads, 23 GB),
and it stopped three times with DRT-1231 (a pin without an access point) on
scan pins of registers that no edit had touched:
``u_request_sample.bloom_index[502]``/SE, ``u_sketch_update.stage_index[0][3]``/SE
and ``u_sketch_update.window_count[16][36]``/SI. The script destroyed each
such net's wire and started again. The first start stopped at 40% of its
first iteration, the second at 90%, and the third reached 985 violations
after its first iteration and 755 after its second before it stopped. The
fourth start was stopped by hand, 66 minutes after the stage began, and the final database comes from the swaps
alone. ``make cms-patch`` keeps the stage, out of the chain to GDS.

Top sign-off
------------

``make cms-final`` wrote the final database from the swap stage's in 25 s
(the GDS merge took 15 s), and the whole
``signoff run signoff/lucca_cms.toml -j 8 --record`` took 67 minutes, most of
it in the DRC deck::

   SIGNOFF OPEN lucca_cms (not signed off): 27 passed; open: slack, electrical

* slack (open): setup -15.6 ps at SS on 2 of 16,436 endpoints, TNS -27.2 ps,
  ``u_rotation.rot_lead[0]`` to ``u_clocking.u_half_divider_next.u_flop/D``
  and ``rot_lead[1]`` to ``u_lane4/rot_slot[1]`` (-11.6 ps), the swap
  stage's own figures; hold +1.2 ps at FF, met in both modes.
* electrical (open): 5 pins over 200 ps of slew at SS in both modes, worst
  ``place18251/A`` at 236.9 ps, 2 at TT, none at FF.
* Every other check passes, DRC, LVS, routing, IR, power (88.5 mW), rtl,
  equiv, gatesim, clocks, crossings and constrained among them. The swaps
  changed no layout but the cells' threshold implants, and DRC passed on the
  merged GDS.

=========================  ==============================  ==============================
Item                       cms-13                          cms-14
=========================  ==============================  ==============================
setup at SS                -119.5 ps, 102 endpoints        -15.6 ps, 2 endpoints
hold at FF                 -2.7 ps, 3 endpoints            +1.2 ps
slew over 200 ps           23 pins at SS, 2 TT, 1 FF       5 at SS, 2 TT
checks passed              24 (FAIL)                       27 (OPEN)
power                      88.4 mW                         88.5 mW
=========================  ==============================  ==============================

After the run
-------------

The sign-off and the later steps of ``make signoff`` ran from a copy of
``scripts/signoff_all.sh`` without its lane steps, since the lane's stages
and sign-off are run lane-11's: 19 steps passed and 3 failed.

* ``make checks`` and ``checks-bad`` pass with cms-13's figures: SLVT share
  worst in the lane (18.6% of cells), IR sum 1.42% on VSS, bloom loop 5
  cycles, PHY registers within 10.2 um.
* The flat clock report fails with cms-13's figures to the digit (core
  insertion 727.8 ps, core skew 154.7 ps and half skew 131.3 ps at SS, half
  skew 108.0 ps at FF): the swaps left every clock cell as it was.
* Flat timing fails on func setup -32.0 ps at SS (cms-13: -147.4 ps) and on
  the unchanged scan hold of the PHY 0 output ports (-6.8 ps at SS,
  -20.7 ps at FF); func at FF passes (hold +1.2 ps). The cross-ratio table
  now reads core to half setup +18.7 ps and half to core +17.9 ps at SS
  (cms-13: -82.6 and -21.5 ps) and fails on the core to half skew of
  114.7 ps and on the SS run's setup; ``doc/cross_ratio.rst`` is this run's
  table.
* Every netlist simulation passes on the routed netlists (scan shift through
  all 20 chains, the nine dividers, the four-state run), each with its bad
  input refused, and ``make handoff`` wrote its files.
