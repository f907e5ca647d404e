cms-23 and cms-24: the patch stage sizes paths, drivers and a clock pin
=======================================================================

Run cms-22's top missed four sign-off checks after its first patch round:
setup at SS by 7.3 ps into lane 4 (design review F19), the slew limit on
the test enable of the request sample gate's copies, the core clock's port
skew by 0.8 ps, and one gatesim run that the bench has since answered. Both
runs here take cms-22's stages up to its swaps as they were (the RTL of
f0a0994 and every flow file that those stages hash are unchanged) and redo
the patch stage from its first round with a new patch script. The lane is
run lane-15's database, signed off again at 852aef4 with the same figures
(SIGNOFF PASS, 27 checks, setup +60.4 ps, hold +10.4 ps).

What the patch stage now does
-----------------------------

Trials on cms-22's patched database and its extraction, in sessions that
load SS in func, chose each change before the run:

* Setup: each buffer and inverter on a path under 20 ps tries up to three
  stronger sizes of its own kind and threshold voltage, and keeps the one
  that gives the endpoint the most slack without making the design's worst
  slack or total negative slack worse. The paths into lane 4 run round the
  PLL keep-out through the bridge buffers and then three or four BUFx3
  repeaters from placement, whose 12 to 16 fF loads gave edges of 40 to
  74 ps at the lane's pin. In the trial, ``u_lane4/rot_slot[0]`` went from
  -7.3 to +45.8 ps and ``u_lane4/bl_rsp_old[3]`` from -2.0 to +40.7 ps, in
  one second, with hold at FF unchanged (+0.2 ps).
* Slew: a net with a pin over the limit less the margin first tries a
  stronger driver. On cms-22's patched route, a BUFx10 in place of the BUFx4
  that drives ``net36342`` brought every pin under 162.4 ps, where the first
  round's five halfway buffers had left up to 219.8 ps. Where no size serves
  alone (on the unbuffered net the best, BUFx16f, left 269.0 ps), the
  driver keeps its best size and the slow pins get their halfway buffers as
  well.
* Port skew: sign-off reads each port register's clock as the mean of its
  early and late arrival. The first register of scan chain 16,
  ``g_group[2].u_bloom_group.data_codeword[19]``, sat at 517.2 ps against
  the 15 core port registers' mean of 564.9 ps. One BUFx2 in front of its
  clock pin (``flow/cms/clock_delays.tcl``) moves it to 536.1 ps; its hold
  slack at SS is 183.4 ps from port ``scan_in[16]`` and 230.0 ps from its
  data input.

cms-23 (852aef4)
----------------

The first start of this run, at 379495f, was stopped two minutes into its
route, when its patch showed that the halfway buffers alone would again be
left on ``net36342``; the driver rule above was added (852aef4) and the
stage started again.

======================================  ============================================
Step                                    Result
======================================  ============================================
hold mend at FF (round 1)               func -31.1 to +0.1 ps with 49 buffers, scan
                                        none needed (as in cms-22)
patch at SS                             44 cells: 3 launching registers to SDFHx4,
                                        31 buffers on 6 paths into lane 4 sized,
                                        ``net36342``'s driver to BUFx16f, 8 halfway
                                        buffers, 1 clock-pin delay buffer
route inside the kept guides            50,868 nets kept their guides, 138 routed
                                        afresh; detailed route clean in 52 minutes
swaps                                   setup at SS +24.0 ps, 1 slew pin
                                        (``scan_out[7]``, 203.3 ps); hold at FF
                                        -1.6 to +0.1 ps (3 cells to RVT), scan hold
                                        +2.1 ps
patch round 2                           nothing to mend (the patch left output ports
                                        to the swaps), and the stage ended
======================================  ============================================

``signoff run signoff/lucca_cms.toml -j 8 --record`` on its final database
was stopped after 27 of its checks had ended, ahead of DRC and mutants.
Slack passed (setup +24.0 ps at SS in func, hold +0.1 ps at FF), as did
clocks and gatesim with the bench of 7d5e103; each failed only on its
pending row, which no longer had a miss. Electrical failed on one pin:
``scan_out[7]`` at 203.3 ps at SS in both modes. Its BUFx3 port buffer sits
114 um from the port on a 27.2 fF wire, and the swaps had taken it to SLVT
already. Bench, coverage, equivalence, LVS, IR, power, routing and the SDC
checks passed.

The patch stage now also gives each output port over the limit less the
margin a stronger driver (80946a5): on this run's extraction a BUFx6f takes
``scan_out[7]`` to 169.1 ps.

cms-24 (80946a5)
----------------

The same stages, with the port rule. The patch stage was started at
80946a5 in a clone of its own, with a copy of cms-23's build folder, so that
only the patch stage ran again; the sign-off files were brought up to
552c9ba, which removes the pending rows that cms-23 had cleared, ahead of
the sign-off.

======================================  ============================================
Step                                    Result
======================================  ============================================
round 1: hold mend at FF                func -31.1 to +0.1 ps with 49 buffers, scan
                                        none needed
round 1: patch at SS                    45 cells: cms-23's 44 and ``scan_out[7]``'s
                                        port buffer BUFx3 to BUFx6f (203.3 to
                                        169.1 ps)
round 1: route                          138 nets routed afresh, clean in 37 minutes
round 1: swaps                          setup at SS +24.1 ps, no slew pin; hold at
                                        FF -1.6 to -0.2 ps (3 cells to RVT), scan
                                        hold +2.1 ps
round 2: hold mend at FF                ``u_request_sample.bloom_index[103]`` D,
                                        -0.2 ps, 3 delay buffers, +0.1 ps
round 2: patch at SS                    1 cell: ``net21105``'s driver BUFx3 to BUFx8
                                        (196.9 to 164.7 ps)
round 2: route                          31 nets routed afresh, clean in 41 minutes
round 2: swaps                          setup at SS +21.0 ps, no slew pin; hold at
                                        FF +0.3 ps, scan hold +2.3 ps; no swap
round 3                                 nothing left to mend, and the stage ended
======================================  ============================================

``signoff run signoff/lucca_cms.toml -j 12 --record`` at 552c9ba, with run
lane-15's sign-off report at 852aef4 beside it, gives **SIGNOFF PASS
lucca_cms: 29 passed** in 50 minutes:

=============================  ==================  ==================
Figure                         cms-22              cms-24
=============================  ==================  ==================
setup at SS, func              -7.3 ps             +21.0 ps
hold at FF                     +0.2 ps             +0.3 ps
slew pins over 200 ps          4                   0 (worst
                                                   ``scan_out[1]``,
                                                   194.3 ps)
core port skew at SS           47.7 ps             36.2 ps
IR drop, top (VDD / VSS)       1.15 / 1.24%        1.16 / 1.24%
=============================  ==================  ==================

Mutants 92 and 109 survive as before. With the sign-off in place, the own
checks ran on this database: SLVT share, routed layers, IR sum, bloom loop,
PHY port registers, both floorplan checks and the lane's clock report pass.
Flat timing passes in every mode and corner (func setup +20.6 ps at SS,
hold +0.3 ps at FF, scan hold +0.3 ps at FF). The divider simulation with four scan
exits (558 s, all three starts), the scan shift and the four-state netlist
runs pass on the routed netlists, and ``make handoff`` wrote its 20 files. Of
the 20 steps that ``make signoff`` runs after the sign-off, 18 passed and 2
failed, the top's clock report and the cross-ratio table. The top's clock
report still fails on the core clock (1,007.5 ps insertion and 459.4 ps skew
at SS), from the registers behind the answer gate's copy 1, whose tree branch
crosses the PLL keep-out and back; so does the cross-ratio table.

Not done: a build of cms-24 from an empty build folder. Its stages before
the patch are cms-22's clean build, whose content hashes matched, and the
patch stage ran whole from its first round.
