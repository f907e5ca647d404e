cms-02: first placements of the top
===================================

We took the top from synthesis through detailed placement three times,
with the RTL as it stood in the working tree. The die came out at
643.68 x 321.84 um from the lane's outline and the SRAM cluster, with the
keep-out at x 257.5 to 386.2 um and y 0 to 80.5 um. Timing is with ideal
clocks and placement parasitics, at the slow corner unless noted.

Timing-driven placement without the lane's Liberty
--------------------------------------------------

With the provisional lane abstract, global placement aborted in its first
timing-driven iteration::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)

The lanes were black boxes with no arcs, and the rebuffering of the nets
into them failed. The configuration now turns timing-driven placement off
while only the provisional abstract exists; with the lane's views it stays
on.

First placement with the lane's views
-------------------------------------

::

   slow  setup WNS  -1232.5 ps  TNS -1081412.3 ps  hold WNS     35.0 ps

The failing endpoints, grouped:

==========  =========  ==================================================
Worst (ps)  Endpoints  Endpoint
==========  =========  ==================================================
-1232.5     110        ``u_epoch_ctrl.seed_term[]/D``
-458.4      1228       ``g_group[].u_bloom_group`` flops, ``SE``
-415.0      1          ``scan_out[17]``
-160.3      64         ``u_sketch_update.window_count[][]/D``
-54.2       31         ``u_sketch_update.result_estimate[]/D``
-18.6       19         ``u_axi_regs.counter[][]/D``
==========  =========  ==================================================

The seed term was a 2.1 ns chain of 55 XOR gates from
``u_axi_regs.seed_staged`` to ``u_epoch_ctrl.seed_term``, the CRC of the
seed written as a 128-step loop. The RTL now computes it with a matrix, so
it synthesizes as XOR trees.

Most of the failing endpoints were scan enable pins. The flow gave
``scan_en`` the budget of a lane core port, 40% of a core cycle outside,
for a net that reaches every scan flop. The chain ends had a budget of 60% outside, and
the top's middle chains end far from their ports. The SDC now gives the
chain ends a tenth of the core cycle outside and, in the flow, ``scan_en``
the whole cycle.

Since the flow's placement stage repairs only slew and capacitance, a setup
repair now follows detailed placement (``flow/cms/place_repair.tcl``).

Second placement
----------------

::

   slow  setup WNS   -289.9 ps  TNS    -1973.3 ps  hold WNS     31.2 ps
   fast  setup WNS   -206.6 ps  TNS    -1302.8 ps  hold WNS    -11.8 ps

Seven endpoints failed, all output ports: ``qdr0_rd_en``, ``qdr0_wr_en``,
``qdr1_rd_en``, ``qdr1_wr_en``, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready``. Each was its port register gated by
``u_clocking.half_rst``, a core-clock register that changes on the odd core
edge, so the path had one core cycle less the 840 ps output budget::

   938.0  938.0   clock core_clk (rise edge)
    67.6 1005.6 v u_clocking.half_rst$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
    28.1 1046.0 v _26978_/Y (NOR2x2_ASAP7_75t_SL)
              1266.7 v qdr0_wr_en (out)
  -840.0  981.0   output external delay
              -285.7   slack (VIOLATED)

The RTL now drives these ports straight from half-clock registers. The
sketch and AXI counter paths of the first placement met after the setup
repair. The Vt mix was 51.3% LVT, 42.1% RVT and 6.5% SLVT of 23,814
cells. Hold is repaired after the clock tree, so the fast corner's
-11.8 ps is not a result here.

The placement also showed ``u_sketch_port0`` centred at x 355 um, in the
middle of the die, and the clock root mux wherever its fanout pulled it.
The floorplan now holds each sketch_port's pin-side registers in a strip
along its PHY's edge and the clock root cells in a small region at the
keep-out's west corner, beside ``core_clk``.

======================  ===============  ===============
Figure                  First            Second
======================  ===============  ===============
setup WNS, slow (ps)    -1232.5          -289.9
setup TNS, slow (ps)    -1,081,412       -1,973
failing endpoints       about 6,280      7
hold WNS, fast (ps)     not read         -11.8
design area (um2)       54,350           53,310
======================  ===============  ===============
