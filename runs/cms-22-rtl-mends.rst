cms-22: the top at the three RTL mends, from a clean build
===========================================================

The RTL at f0a0994 mends three faults found at the ports (design review F12
to F14): a threshold queue in ``epoch_ctrl``, a reset on the request stamp in
``request_sample`` and on lane 7's kept tag in ``sketch_update``, and the
quarter divider's arming flop in each lane. The run is ``make signoff`` from a
clean clone at f0a0994 with an empty build folder, on run lane-15's views,
with the tree stage of runs cms-19 and cms-21 and the ECO stage's hold mend.
Its patch stage was stopped at the start of its first route and taken up at
9618615, whose patch rounds also mend a hold miss that the swaps leave (the
flow files that the stages hash are the same at both commits).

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
