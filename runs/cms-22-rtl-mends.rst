cms-22: the top at the three RTL mends, from a clean build
===========================================================

The RTL at f0a0994 mends three faults found at the ports (design review F12
to F14): a threshold queue in ``epoch_ctrl``, a reset on the request stamp in
``request_sample`` and on lane 7's kept tag in ``sketch_update``, and the
quarter divider's arming flop in each lane. The run is ``make signoff`` from a
clean clone at f0a0994 with an empty build folder, on run lane-15's views,
with the tree stage of runs cms-19 and cms-21 and the ECO stage's hold mend.
Its patch stage was stopped at the start of its first route and taken up at
16bc196, whose patch rounds also mend a hold miss that the swaps leave (the
flow files that the stages hash are the same at both commits). The second
patch round, which could only add two slew buffers and had nothing for the
setup miss, was stopped at the start of its route, and the final database
took round 1 (``CMS_PATCH_ROUNDS=1`` in the environment). Sign-off and our own
checks ran at b40e8c6 on that database.

Stages
------

======================================  ============================================  ==========
Stage                                   Result                                        Finished
======================================  ============================================  ==========
placement                               setup +4.8 ps at SS, hold -0.4 ps at FF       12:26
tree, hold and global route             5 upper tree nets split, no overflow          12:44
global route, probes one corner each    hold at FF -15.2 ps (TNS -247.5 ps), setup    12:44
                                        at SS -110.4 ps (TNS -514.5 ps)
detailed route (12 threads)             0 violations in 52 minutes                    13:37
ECO sessions                            func FF hold -30.5 ps, 119 buffers; scan FF   13:56
                                        28 buffers; func SS setup -112.7 to +29.6 ps,
                                        slew pins 210 to 64
ECO route                               0 violations, detailed route 39 minutes       14:39
swaps                                   setup at SS -149.0 to -42.1 ps (92 cells to   14:43
                                        SLVT), 9 slew pins; hold at FF -39.5 to
                                        -31.1 ps (66 cells to RVT), scan hold +0.6 ps
======================================  ============================================  ==========

The hold misses that the swaps left are all on ``u_request_sample`` data and
scan inputs (worst ``bloom_index[103]`` SI, -31.1 ps), 907 paths under the
margin with no swap on them. The setup misses are on lane 4's inputs::

   setup miss -42.1 ps at u_lane4/rot_slot[0]
   setup miss -16.2 ps at u_lane4/bl_rsp_old[3]
   setup miss -12.8 ps at u_lane4/bl_rsp_old[2]

The ``rot_slot[0]`` path launches from ``u_rotation.rot_lead[0]`` at
568.5 ps, runs round the PLL keep-out through three bridge buffers, and
meets a lane view whose setup on that pin is now 182.1 ps, because the
arming flop reads it on the early tap (design review F19). Lane 4's clock pin
sees the edge at 318.0 ps.

Patch round 1
-------------

The round's two hold sessions at FF mended the 14 endpoints below zero in
func with 49 delay buffers (none in scan), and its patch at SS took
``u_rotation.rot_lead[0]`` and two ``u_lane_answers.bl_rsp_old`` registers to
SDFHx4 and put eight buffers on slow wires, five of them on the net of the
request sample gate's copies' test enables (``net36342``, up to 341.8 ps).
The route inside the kept guides was clean in 46 minutes, and the swaps
after it read:

=======================  ==================  ==================
Figure                   swaps               patch round 1
=======================  ==================  ==================
setup at SS, func        -42.1 ps            -7.3 ps (TNS -9.4)
slew pins at SS          9                   4
hold at FF, func         -31.1 ps            +0.2 ps
hold at FF, scan         +0.6 ps             +1.3 ps
=======================  ==================  ==================

Sign-off
--------

``signoff run signoff/lucca_cms.toml -j 8 --record`` on the final database
fails four checks:

* slack: setup at SS in func -7.3 ps from ``u_rotation.rot_lead[0]`` to
  ``u_lane4/rot_slot[0]``, 2 of 16,696 endpoints, 9.4 ps in all; hold passes
  at every corner;
* electrical: 4 pins over the 200 ps slew limit at SS in both modes, the
  worst ``eco_patch_536855/A`` at 219.8 ps, all on the test enable net of the
  request sample gate's copies, which the patch buffered;
* clocks: the port skew of ``core_clk`` at SS in func is 47.7 ps against
  46.9 ps, on one of 15 port registers;
* gatesim: run sync_align on the final netlist from seed 2 and from all ones
  reads a write response with no write between its four scan shifts, where
  the netlist's AXI slave holds shift data until the AXI reset. The bench at
  7d5e103 leaves such a response unjudged until the AXI reset acts, and with
  it that run passes on the same netlist from seeds 1, 2 and 3 and from all
  ones (by hand, not a whole gatesim check).

Bench, coverage, mutants, equivalence, LVS, routing, IR, power and the SDC
checks pass.

The divider simulation with its four scan exits passes on the routed
netlists of this run and run lane-15 from all three starts (482 s), and the
scan shift and four-state runs pass. The lane's clock report passes at both
corners once the clock report takes the arming flop as a tree root (it
failed first at FF on a core skew of 109.1 ps from that flop's pin).

The flat top's late-leaf case of ``make clock-report-bad`` was not rejected at
first, because this top's latest core register (1,004.9 ps at SS) lies beyond
the case's 200 ps on a lane flop at 624.0 ps. The case now delays that flop
to 200 ps past the latest register of any clock (by 607.9 ps here, to
1,231.9 ps), and the check rejects it again.

Not done: a second patch round, and a round of the ECO stage's setup repair
on the final database, which could size the buffers on the path to lane 4.
Both need a route of about 45 minutes and a new sign-off.
