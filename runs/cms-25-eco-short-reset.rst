cms-25: functional ECO for a short core reset inside an align event
===================================================================

Design review F17: a misaligned sync pulse holds the count at 3 mod 4 with
every divided clock low, and a core reset sampled low on two or three edges
inside that hold never reached the half-clock logic. ``half_rst`` is a core
register written only on edges where ``rot`` becomes odd, and in the hold
every edge is such an edge, so it rose and fell with the synchronizer and no
half edge saw it. The scrub walk went on from where it stood with the old
tag, THRESHOLD kept its written value while 0xFFFFFFFF was in force, and the
PHY enables carried commands of the old walk.

The top had been signed off (run cms-24), so the mend was made as a
functional ECO of that routed database. The RTL and the flow scripts that
build cms-24 are unchanged, and ``eco/short_reset_hold.patch`` holds the
change to the RTL and to the testbench, which ``flow/eco.mk`` applies to a
copy under ``build/eco/source``.

The mend
--------

``half_rst <= core_rst_sync | (half_rst & rot[0])`` on the same edges as
before. Once set, the copy can fall only on an edge before which ``rot`` was
even, which follows a half rise that has taken it. While the half clock runs
its edges are those of cms-24. The other core signals that half-clock
registers read were listed and are levels, apart from
``startup_start_half``, which is written where ``rot`` becomes 1 and always
meets the half rise where it becomes 2, since a hold stops only at 3 mod 4.

The resets run of the testbench now ends with 32 short core resets, at every
count of the sync pulse with two and with three low samples, and checks the
PHY reads and writes of the restarted walk, THRESHOLD, the seeds and the
event counters after each. On the RTL of 474f06b with that testbench the
bench fails in the resets run alone::

  error: interface, Resets: sync at count 14, core_rst_n low on 2 edges: rows 0 and 1 read 215 and 215
    from the half edge at core edge 18710, expected 0 of the scrub walk restarted by the core reset at core edge 18703
  error: interface, Scrub: sync at count 14, core_rst_n low on 2 edges: write 0 of row 0 after core reset
    goes to address 198 with tag 1, expected address 0 of the walk restarted at 0
  error: interface, Registers: sync at count 14, core_rst_n low on 2 edges: THRESHOLD reads 00001000 after
    core reset, expected ffffffff

and on the patched copy every run passes (``signoff run signoff/lucca_cms_eco.toml --only
lock,design,bench,mutants,coverage``: 30 of 30 and 18 of 20 control mutants caught, the survivors 92
and 109 as before).

The netlist edit
----------------

``flow/cms/eco_half_reset.tcl`` works on cms-24's final database. Three
forms were tried, each judged by sign-off's equivalence check against the
synthesis of the patched RTL, on the edited database before routing:

* An AOI21 on ``half_rst``'s load pin, with ``rot[0]`` taken through a
  buffer from the register that the first synthesis had merged it with, a
  bloom group's ``slot[0]`` 110 um away. Fail: ``u_clocking.half_rst``
  differs, and the new synthesis's ``u_rotation.rot[0]`` has no partner,
  because the new synthesis keeps ``rot[0]`` apart.
* ``rot[0]`` as its own scan flop with its D on ``rot_slot[0]``'s QN. Fail:
  ``half_rst`` and ``rot[0]`` differ, because the new synthesis stores
  ``rot[0]`` true and that QN holds ``~rot_slot[0]``.
* ``rot[0]`` with an inverter on its D, and an OA21 of ``~half_rst``,
  ``~rot[0]`` and the inverted synchronizer output on the load pin. Pass,
  7,366 registers, in 48 s.

The kept form adds ``eco_half_rst_hold`` (OA21x2), ``eco_rot_slot_odd``
(INVx1) and ``u_rotation.rot[0]`` (SDFHx1, on ``rot_slot[0]``'s clock net and
scan enable, next after it in scan chain 17), placed with every other cell
locked.

The first form was routed incrementally, only its touched nets, with every
other wire in place. Its detailed route went over the whole die in each
iteration, 252 violations after the first and 206 after the second, and
stopped in the third::

  [ERROR DRT-1231] Pin u_sketch_update.stage_key\[7\]$_SDFF_PP0_/SI does not have access point

That scan pin was not touched, as in run cms-14 (design review F9). The
stage therefore uses the ECO stage's route session instead, as each patch
round does: every wire is routed again inside the kept global-route guides.

=====================================  ============================================
Step                                   Result
=====================================  ============================================
edit                                   3 cells added, none moved or removed
route inside the kept guides           50,996 nets kept their guides, 16 routed
                                       afresh; detailed route 12,589, 1,440, 959
                                       ... 39, 2, 2, 0 violations, clean in
                                       56 minutes; wire 787,742 um (cms-24:
                                       787,647 um)
swaps                                  none needed: setup at SS +20.1 ps, hold at
                                       FF +1.4 ps, scan hold +1.7 ps, no slew pin
=====================================  ============================================

Sign-off
--------

``signoff run signoff/lucca_cms_eco.toml -j 12 --record`` at d9174d7's
configuration, with run lane-15's sign-off report beside it, gives **SIGNOFF
PASS lucca_cms: 30 passed; not applicable: antenna, rebuilt, faults,
record** in 65 minutes. The configuration includes the top's locked limits,
reads the patched RTL and testbench (``designs/lucca_cms_eco.json``) and the
synthesis of the patched RTL, and adds a frozen table against cms-24's final
database and goals of its own.

============================  ==========================  ==========================
Figure                        cms-24                      cms-25
============================  ==========================  ==========================
setup at SS (func)            +21.0 ps                    +20.1 ps
hold at FF (func and scan)    +0.3 ps                     +1.4 ps
worst hold path at FF         ``u_request_sample``        ``sk_rsp_estimate[177]``
                              ``bloom_index`` inputs      to a scan input in
                                                          bloom group 0
core port skew at SS          36.2 ps                     36.5 ps
worst slew                    194.3 ps                    194.3 ps
                              (``scan_out[1]``)           (``scan_out[1]``)
static IR drop (top)          1.24%                       1.24%
power                         88.42 mW                    88.42 mW
wire                          787,648 um                  787,743 um
synthesized cells             26,598                      26,621
frozen                        not applicable              3 cells added, none
                                                          moved, resized or
                                                          removed; ports, pins,
                                                          outline and clock
                                                          tree kept (the new
                                                          register listed)
============================  ==========================  ==========================

The bench, coverage and mutants ran on the patched RTL: 30 of 30 and 18 of
20 control mutants caught, with the same two survivors (92 and 109). The
equivalence check proved all 7,366 registers against the new synthesis, and
the rtl check matched the final netlist to the patched RTL.

Own checks and simulations
--------------------------

Each step of ``make signoff`` after the sign-off was run by hand on the
ECO's top, with the settings that ``scripts/signoff_all.sh`` now passes
(``build/eco`` and ``designs/lucca_cms_eco.json``):

================================  ==============================================
Step                              Result on cms-25
================================  ==============================================
checks                            pass: SLVT 17.5% (the lane), routed layers,
                                  IR sum 1.44% on VSS, bloom loop 5 cycles,
                                  PHY registers 12.2 um on the routed top
checks-bad                        pass, every bad input rejected
cms-floorplan-targets             **fail**: chains balanced, 1,841, 1,842,
                                  1,841 and 1,840 flops; the other 46 pass
clock-report-lane                 pass
clock-report-cms                  **fail**, as on cms-24: core insertion
                                  1,006.1 ps and skew 460.1 ps at SS, half to
                                  core pairs -430.4 ps
clock-report-bad                  pass
flat-timing                       pass: func setup +21.9 ps at SS, hold +1.4 ps
                                  at FF, scan hold +1.4 ps at FF
flat-spef-bad                     pass
cross-ratio-table                 **fail**, as on cms-24, on the half to core
                                  skew
cross-ratio-table-bad             pass
sim-scan-cms, sim-scan-bad        pass
sim-dividers, sim-dividers-bad    pass (621 s)
sim-four-state and its twins      pass, the RTL run on the ECO's RTL
handoff                           pass: 20 files, the top's from ``build/eco``
================================  ==============================================

The PHY register check of earlier runs read the placed top, the default of
``make check-phy-registers``; on the routed top the worst is 12.2 um
(``qdr1_rd_data[15]``), on cms-24's routed top too, and ``make signoff`` now
checks the routed top.

Not done
--------

* The ECO puts ``rot[0]`` on chain 17 after ``rot_slot[0]``, which leaves
  the top's chains one flop out of the balance target. Moving it to chain 19
  needs another route of the ECO (about an hour), which was not started.
* The review of the mend found two low faults that the ECO does not mend
  (design review F20 and F21), and noted that ``core_rst_now`` reaches
  ``write_fire`` and ``read_fire`` of the AXI slave and can change on a half
  rise, against the interface's rule that a core register read by a half
  register changes only on odd edges. That last item was not worked to a
  failing case.
* The lane was not run again. The top's sign-off read run lane-15's report,
  signed off at 852aef4.
* The ECO was built in this checkout on a copy of run cms-24's build folder,
  whose stages' content hashes all matched, so the top's stages before the
  ECO did not run again.
