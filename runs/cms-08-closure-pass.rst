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
Detailed routing left 12,265 violations after its first pass and none at the
end. The whole build took 105 minutes from the hold stage on, 62 of them in
detailed routing, which ran 22 GB.

Sign-off
--------

A partial ``signoff run`` of the routed top, timing, logic and placement only
(``--only size,equiv,structure,crossings,placement,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,levels,goals -j 8``). DRC, LVS,
routing, grid, IR, power, gate-level simulation, bench, coverage and mutants
were not run on cms-08. The verdict is SIGNOFF PARTIAL, 11 checks passed and
slack, clocks and electrical open. Against the whole run of cms-06:

=======================================  ============================  ============================
Item                                     cms-06                        cms-08
=======================================  ============================  ============================
setup at SS                              -220.5 ps, QDR write outputs   -106.1 ps, 140 endpoints,
                                                                       bloom slot to issue index
output setup at SS (QDR)                 -220.5 ps on 29 outputs       met
hold at FF, func                         -26.9 ps on 138 endpoints     -4.8 ps on 1 endpoint
hold at SS, scan                         -105.1 ps (key ports)         -17.0 ps on 7 endpoints
hold at FF, scan                         -74.6 ps on 620 endpoints     -19.3 ps on 194 endpoints
slew over 200 ps at SS                   206 pins, 2.38 ns worst       135 pins, 546 ps worst
parser ports without a buffer            2,480                         none
clock pin slew at TT                     94.3 ps on 9 pins             155.1 ps on 68 pins, the
                                                                       gate copies' leaves
port registers off their mean            half 97.5 ps (limit 93.8)     within the limits
=======================================  ============================  ============================

The setup misses carry hold buffers: the worst path,
``g_group[3].u_bloom_group.slot[0]`` to ``g_group[0].u_bloom_group.issue_index[1]``,
has five of them (about 150 ps) and 42 ps of clock skew against it. The FF
hold sessions cannot see setup at SS.

The first partial run failed on parasitics, equiv, structure and crossings,
all on the two scan-enable branch nets that the placement hook makes for the
PHY edges, ``scan_en_west_edge`` and ``scan_en_east_edge``. Each net had the
name of the buffer that drives it. The netlist reader stopped on the second
of the two (``Cannot add cell `\scan_en_east_edge' because a signal with the
same name was already created``), and the SPEF readers took the net's
internal nodes for pins of the instance (``pin scan_en_east_edge:8 not
found``), which also stopped ``make flat-timing``. The flow's last step now
renames such a net (``flow/cms/names.tcl``, two nets here), which changes no
shape, and the placement hook names the nets apart for the next run. The
figures above are from the second partial run, on the renamed database, in
which equiv, structure, crossings and parasitics pass.

Flat clock report and flat timing
---------------------------------

On the renamed database, with both levels' sign-off netlists and the joined
SPEF (``make clock-report-cms CLOCK_STAGE=final``, ``make flat-timing``,
``make cross-ratio-table``):

==============================  ==================  ==================  =====
Item (ps)                       cms-06 SS / FF      cms-08 SS / FF      Limit
==============================  ==================  ==================  =====
core insertion, every register  843.5 / 520.1       661.3 / 440.0       600
core skew                       270.4 / 163.8       136.1 / 110.9       100
half insertion                  693.1 / 412.1       645.4 / 412.6       710
half skew                       127.7 / 79.5        119.1 / 92.5        100
quarter insertion, worst lane   889.3 / 523.9       709.5 / 464.5       710
core to half pairs, worst       170.5 / 148.6       82.7 / 82.4         100
half to core pairs, worst       -118.2 / -107.6     -50.7 / -29.8       100
==============================  ==================  ==================  =====

The worst core pair runs from ``u_lane0/u_issue.sk_req_index[21]`` to
``u_lane3/u_egress.join_key[95]``: lane 3 is still the last lane, and the
lanes' own trees put their registers at both ends of the core domain. Flat
timing gives setup -106.1 ps and hold -17.0 ps at SS and hold -4.8 ps at FF
in func, as sign-off does, and in the cross-ratio table every skew is within
100 ps, while half-to-core setup is -101.6 ps at SS (the hold-padded paths
into ``seed_term``). In scan at SS flat timing finds hold -17.0 ps and 1,160
unconstrained endpoints, the lanes' key and reset registers, whose inputs the
scan constraints now hold constant.

Own checks and simulations on the routed databases: SLVT share (worst the
lane, 18.6% by count), routed layers, the bloom loop (5 cycles in all 8
macros), the PHY registers (10.7 um at worst) and the top's floorplan check
(47 of 47) pass, and so do the scan shift through all 20 chains, the dividers
and the four-state run of the RTL. The four-state run of the routed netlists
fails only on ``scan_out``, whose chain-end registers hold data without reset
and stay unknown until written (to core edge 104 to 110 in most chains, and
to the end of the run in two of the top's).
