cms-05: parser ports without port buffers, the top routed
=========================================================

The top was built from the cms-04 clock-tree hooks with one change at global
placement: the port buffers on every ``laneN_*`` port are removed and the nets
held from repair (``flow/cms/global_place.tcl``, committed at f70f6c7). The
build folder of this run did not survive the machine's restart, so its routed
database was never judged by sign-off; the figures below were read from its
logs before that.

Results
-------

======================  ===============================================
Stage                   Figure
======================  ===============================================
Global placement        2,480 port buffers removed
Placement               setup WNS -0.5 ps at SS, hold -15.3 ps at FF,
                        ideal clocks
Global routing          no overflow on any layer (M2 10.9% used),
                        against 20,000 overflowing edges in cms-04
Detailed routing        0 violations, 58 minutes at 5 threads, 21 GB
Final report            static IR drop 1.54% of VDD at SS in the flow's
                        own report; the report was cut off with the run
======================  ===============================================

The lane's parser pins lie on its M5 outer edge, straight across from the die
pins, so each port is one wire with nothing between.

Clock tree probes
-----------------

The clock tree of cms-04 missed every target (see that run). On this run's
placement the tree alone was built again in probe sessions, with no repair,
and measured at SS on placement wires at the platform's clock RC of 51 ohm/um,
which is pessimistic against the routed M5 to M7 wires:

=====  ==============================  ===============  ===============
Probe  Tree builder and hooks           Core max / skew  Half max / skew
=====  ==============================  ===============  ===============
A      stock settings                   1,079 / 212      1,257 / 446
B      A, a repeater every 60 um        961 / 184        1,213 / 446
C      B, edge groups and lanes on      898 / 177        832 / 160
       branches from the roots
D      C with BUFx12 alone              863 / 181        830 / 176
=====  ==============================  ===============  ===============

Probe D at FF: core 598 / 166 ps, half 568 / 172 ps; core-to-half pairs up to
178 ps at SS. The tree builder's level balancing made no difference. The lanes'
clock pins arrived at 295 to 497 ps against the 292 ps wanted (lane 3, the
furthest, behind nine stages). D was adopted for the flow (73d85d4).

A hold probe on D at FF (func mode, one corner's views, every endpoint)
started at -103.7 ps and -44.1 ns TNS on 3,094 endpoints, worst from the half
clock into the ``answer_clk`` branch; a tenth of the cells in buffers (5,882,
0.8% of area) left -49.4 ps and -2.6 ns, stopped on the bound (RSZ-0060). The
flow's hold stage takes a fifth.
