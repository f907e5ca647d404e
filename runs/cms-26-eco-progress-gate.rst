cms-26: the ECO's second form, progress gates and balanced chains
==================================================================

Design review F21: after the F17 mend of run cms-25, a core reset of two or
three low samples inside an align event ends in the core domain before the
first half edge takes it. ``startup_done``, frozen high by the event at the
end of a start-up pass, was then taken again by ``epoch_ctrl`` as soon as it
left reset, so STATUS read a scrub age of 0 where 15 is due. The same ECO
had also put its new register on scan chain 17, which left the top's chains
at 1,841, 1,842, 1,841 and 1,840 flops, one over the balance target.

Run cms-26 replaces cms-25's ECO with one that carries both mends. It starts
again from cms-24's final database, and ``rtl/`` and the flow that build
cms-24 stay as they are.

The mend
--------

``eco/short_reset_progress.patch`` applies after ``short_reset_hold.patch``.
In ``epoch_ctrl`` each progress pulse is taken as ``pulse & ~half_rst``, for
its edge register and for the edge itself, so a pulse that the half logic
still holds from before the reset is ignored until a half edge has taken the
reset. In normal operation no pulse is high while ``half_rst`` is set and the
core reset is low, so nothing else changes.

We listed the other half registers that core registers cleared by the reset
read. The AXI slave's request toggle and kind and its staged seeds and
threshold act only through a request pulse, and the stale toggle's pulse
falls in the cycle before ``epoch_ctrl`` leaves reset. The lane answers pass
through registers without a reset. None needed a change.

The patch also extends the start-up run of the testbench, written from the
interface by someone other than the mend's author. At the end of the pass
that the run already starts, a sync pulse at count 0 of the rotation after the
pass's last starts an align event, and ``core_rst_n`` is low on its edges
S + 6 and S + 7. With ``short_reset_hold.patch`` alone the run fails::

  error: interface, Registers: sync at count 0 of rotation P + 2^18, core_rst_n low on 2 edges: STATUS reads
    00000000 (tag 0, scrub age 0) after the core reset, expected tag 0 and scrub age 15 (15 after core reset,
    and no start-up pass finishes after it) (core edge 8388923, 7868810000)

and with both patches every run passes. The start-up run now waits for the
pass's end, so it takes 78 s where it took 36 s.

A review of the mend from the requirements and the changed documents ran
about 47,000 trials of the top's RTL with stubbed lanes and bloom groups. The
gated ``epoch_ctrl`` gave no failure, the ungated one failed 108 of 1,116
frozen-``startup_done`` trials, and in 4,308 trials without an align event
the two agreed on every edge. It found two faults in the documents, F22 and
F23 of the design review.

The netlist edits
-----------------

The placed stage now runs three sessions on cms-24's final database:

* ``eco_half_reset.tcl``, as in cms-25: an OA21 on ``half_rst``'s load pin,
  an inverter and ``u_rotation.rot[0]`` after ``rot_slot[0]`` in chain 17.
* ``eco_progress_gate.tcl``: an AND2 at the inverter behind each progress
  register's QN, which takes over the inverter's loads, and a buffer of
  ``half_rst``'s QN for the gates' second inputs.
* ``eco_scan_balance.tcl``: ``match_hit[7][0]`` moves from chain 17 to 18,
  beside ``match_distance[7][4]`` (0.27 um), and ``threshold_history[2][10]``
  from chain 18 to 19 (0.54 um), each on its neighbours' clock leaf. No flop
  of chain 17 stands within 8 um of one of chain 19 on the same leaf.

The first form of the gates took ``~half_rst`` from the copy in the half
reset's buffer tree whose driver stood nearest the gates. That copy sits five
buffers down, and a placement estimate at SS gave the path from ``half_rst``
through ``startup_done``'s gate into ``seed_term``'s load enable -147.8 ps,
where the path from ``startup_done`` itself had +53.7 ps. The route was
stopped after ten minutes. With a buffer of its own on the QN the same
estimate gave +112.5 ps, and every new path met hold at FF in both modes by
15.9 ps or more. Sign-off's equivalence check passed on the edited database
(6 of 6 items, 38 s) before the route.

=====================================  ============================================
Step                                   Result
=====================================  ============================================
edits                                  7 cells added, none moved or removed;
                                       chains 1,841 flops each
route inside the kept guides           50,990 nets kept their guides, 26 routed
                                       afresh; detailed route 12,430, 1,338,
                                       900, 36, 1, 1, 0 violations, clean in
                                       56 minutes; wire 787,788 um (cms-25:
                                       787,742 um)
swaps                                  none needed: setup at SS +21.1 ps, hold at
                                       FF +0.7 ps, scan hold +2.1 ps, no slew pin
=====================================  ============================================

Sign-off
--------

``signoff run signoff/lucca_cms_eco.toml -j 12 --record`` at b83815d, with run
lane-15's sign-off report beside it, gives **SIGNOFF PASS lucca_cms: 30
passed; not applicable: antenna, rebuilt, faults, record** in 67 minutes.
The configuration's goals now allow seven added cells.

============================  ==========================  ==========================
Figure                        cms-25                      cms-26
============================  ==========================  ==========================
setup at SS (func)            +20.1 ps                    +21.1 ps (``core_rst`` into
                                                          lane 0)
hold at FF (func and scan)    +1.4 ps                     +0.7 ps
                                                          (``sk_rsp_estimate[177]``
                                                          to a scan input in bloom
                                                          group 0)
core port skew at SS          36.5 ps                     36.3 ps
worst slew                    194.3 ps (``scan_out[1]``)  194.3 ps (``scan_out[1]``)
static IR drop (top)          1.16% and 1.24%             1.15% and 1.24%
power                         88.42 mW                    88.43 mW
wire                          787,743 um                  787,790 um
synthesized cells             26,621                      26,634
frozen                        3 added                     7 added, none moved or
                                                          removed
coverage, lines and branches  99.3% and 98.3%             99.6% and 98.7%
mutants                       30 of 30, 18 of 20          30 of 30, 18 of 20
                                                          (survivors 92 and 109)
bench runs together           about 80 s                  94 s
gatesim and mutants checks    1,480 s and 2,690 s         2,230 s and 3,133 s
============================  ==========================  ==========================

The bench's runs now take 94 s together against the 40 s that sign-off
advises, and the start-up run is the longest, so the gate-level and mutant
checks took half as long again.

Our own checks on the ECO's top (``make signoff``'s steps after the top's
sign-off, run by hand on ``build/eco``) gave:

* floorplan and scan targets: 47 of 47, chains 1,841 flops each;
* flat timing: func setup +21.3 ps at SS, hold +0.7 ps at FF, scan hold
  +0.7 ps at FF;
* SLVT share, routed layers, IR drop sum (1.345% on VDD, 1.439% on VSS),
  bloom loop and PHY registers (12.2 um): pass;
* clock report of the top: fails as on cms-25, core insertion 1,005.9 ps
  and skew 458.2 ps at SS (``u_lane_answers.sk_rsp_estimate[190]``), half to
  core pairs -430.3 ps, and with it the cross-ratio table;
* scan shift through every chain, the divider simulation with its four scan
  exits and the four-state runs on the routed netlists, each with its bad
  twin: pass;
* ``make handoff`` from ``build/eco``: 20 files.

The IR drop sum first failed because it ran before the top's sign-off had
written its report, and passed when run again after it.

Not run here
------------

The lane was not built again, and the top's sign-off read run lane-15's
report. The build folder of cms-24 was reused, and every stage hash of the
top before the ECO matched its content.
