cms-08: the top with port buffers, PHY registers at their pins and the new clock tree
==================================================================================

The top was rebuilt from synthesis on the routed lane of run lane-07, with
the retimed boundary, the parser port buffers in their band, the PHY port
registers beside their pins, ``test_mode`` buffered, the clock tree of the
probes of run cms-07, and a hold margin of 40 ps, on five threads. The hold
stage was stopped and started again three times, as described below.

Clock tree
----------

The tree hook's log::

   u_request_sample.u_sample_gate.u_icg: 8 copies for 1014 registers
   u_lane_answers.u_answer_gate.u_icg: 8 copies for 296 registers
   core registers 558.8 ps, half registers 1093.5 ps, divider clock 583.1 ps: divider wanted at 48.4 ps
   register tree delayed by 2 buffers for a shortfall of 22.5 ps
   half_west_edge: arrives at 598.0 ps for 588.6 ps wanted
   half_east_edge: arrives at 613.2 ps for 588.6 ps wanted
   u_lane0_clock: arrives at 376.7 ps for 383.1 ps wanted
   u_lane3_clock: arrives at 410.6 ps for 383.1 ps wanted
   u_lane7_clock: arrives at 375.7 ps for 383.1 ps wanted

With the lane's own tree at 238 ps on average (run lane-07), the lanes' clock
pins now land within 35 ps of their target, where cms-06 had them 68 to
206 ps late. On placement wires at SS the top's core registers see 573 to
694 ps, the half registers 566 to 678 ps, and the lanes' registers 603 to
668 ps, so the core insertion target of 600 ps is still missed, mostly by the
registers behind the clock gate copies, which the tree builder still delays
by three to five buffers.

Hold stage
----------

The first session stopped on its bound of a fifth of the cells::

   before: func FF hold WNS -73.2 ps, TNS -20231.3 ps, setup WNS 172.9 ps, 60237 cells
   [ERROR RSZ-0060] Max buffer count reached.
   after: func FF hold WNS -62.4 ps, TNS -2408.4 ps, setup WNS 172.9 ps, 72285 cells

The worst endpoints are shift paths between neighbouring registers of one
clock on different branches: ``g_group[2].u_bloom_group.issue_index[0]`` into
``u_request_sample.bloom_index[370]/SI`` over 0.1 ps of wire, with the
capture clock 104 ps later behind a clock gate copy. With a bound of 35% the
worst path was unchanged after 10,008 buffers and the session was stopped,
and buffers put in series at such pins with ``insert_buffer`` stopped
OpenROAD (a segmentation fault in ``makeNewInstName``). A second session on
the first session's database mended them, so the flow now runs the func FF
session twice. That second session and the scan FF, func SS and slew
sessions were run with the flow's own commands on the database the first
session had left, in the order the flow now runs them::

   after: func FF hold WNS 39.7 ps, TNS 0.0 ps, setup WNS 173.0 ps, 82019 cells
   after: scan FF hold WNS 39.5 ps, TNS 0.0 ps, setup WNS 4599.1 ps, 83606 cells
   before: func SS hold WNS 40.0 ps, TNS 0.0 ps, setup WNS -89.6 ps, 83606 cells

The hold stage added 23,369 buffers, and setup at SS fell to -89.6 ps on
half-to-core paths into ``u_epoch_ctrl.seed_term``, which now carry about
15 hold buffers each (``u_axi_regs.request_toggle`` to ``seed_term[145]``,
1.53 ns). The FF session sees no SS setup, and the cross-ratio skew between
the half and core trees is what the buffers pay for. The slew session mended
21 slew violations. The stage's last session first stopped the flow on a
``return`` outside a procedure after writing its database, which the
commit after it mends.

Routing
-------

Global routing had no overflow (910.7 mm of wire, 6.3% of the resources used).
Detailed routing left 12,265 violations after its first pass.
