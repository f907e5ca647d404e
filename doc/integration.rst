Lucca-CMS integration notes
===========================

Lucca-CMS sits between the eight port parsers, the two QDR-II+ PHYs and the
AXI4-Lite configuration bus. It takes the core clock from the chip PLL and
makes every other clock it needs itself. These notes cover what the chip
must do around the block. The ports, registers and exact edges are in
*Lucca-CMS interface*, and the timing targets and floorplan in *Lucca-CMS
specification*.

Clocks
------

``core_clk`` (1,066 MHz) comes from the chip PLL. Its pin is on the south
edge, just west of the PLL keep-out. The block divides it and forwards the
results, and each neighbour must be clocked by the clock it is given:

=====================  ===========  ==========================================
Output                 MHz          Clocks
=====================  ===========  ==========================================
``axi_clk``            533          the AXI4-Lite master
``qdr0_clk``           533          PHY 0 controller port (west)
``qdr1_clk``           533          PHY 1 controller port (east)
``lane0_pclk`` to      266.5        the parser of each port
``lane7_pclk``
=====================  ===========  ==========================================

All of them have their rising edges on ``core_clk`` edges. The PHY port
budgets are taken against ``qdrN_clk`` at the block's pin, and the parser
budgets against ``laneN_pclk``.

Each PHY's controller port must be clocked by its ``qdrN_clk`` alone, and it
must count the 12 half cycles of its read return in rising edges of that
clock, not in time. An align event holds ``qdrN_clk`` low for up to 18 core
cycles, and a read in flight must then return as many edges late as the
clock missed. A PHY that returns its data a fixed time after the command
would hand a wrong word to the block, which writes it back to the row.

The sync pulse
~~~~~~~~~~~~~~

``sync`` phases the rotation of 16 core cycles, and with it the half and
quarter clocks, to the rest of the chip. A pulse is high for one core cycle
and asks for the rotation to restart three core edges later, where all the
quarter clocks rise. A pulse that agrees with the running phase changes
nothing, so the chip may send it periodically. A pulse that disagrees starts
an align event of 18 core cycles. The keys in flight are dropped and counted
in ``DROPPED``, and the divided clocks hold low and then restart together, so
no clock phase is ever short.

A pulse that falls inside an align event is ignored, so the chip may pulse
as often as once a rotation. Pulses act in the same way during core reset, and the reset
sequence below sends one while ``core_rst_n`` is low. Until the first pulse
the divided clocks run at full rate but at an arbitrary phase.

Scan
~~~~

``test_mode`` may change only while the test controller holds both
``core_clk`` and ``scan_clk`` stopped low, because the root clock mux and the
divider bypass muxes are plain mux cells. In scan shift every divided clock
and forwarded clock carries ``scan_clk``. There are 20 chains, with ports on
the west and east edges. The nine divider flops are left out of the chains
and are forced to 0 while ``scan_en`` is 1, so every divided clock is low
when shift ends and makes no edge when ``test_mode`` falls. After scan the
clocks run at an arbitrary phase until the sync pulse of the reset sequence.

During shift the tester or the chip holds ``core_rst_n``, ``axi_aresetn``
and each ``laneN_rst_n`` high, and ``sync`` and each lane's key ports low.
The scan constraints fix the held ports at these levels, so they carry no
shift timing, and a parser that keeps driving its key ports in test must be
held at its outputs. The PHYs' read data and the AXI inputs are timed against
``scan_clk``. The forwarded clocks carry ``scan_clk`` in shift and the PHY
enables carry shift data, so each PHY must ignore its controller port while
``test_mode`` is high, and a start-up pass must follow scan before traffic.

Reset sequence and start-up pass
--------------------------------

The dividers are never reset, so the forwarded clocks keep running through
every reset.

#. Start ``core_clk`` with ``core_rst_n`` high, and after at least three
   core edges assert ``core_rst_n``. At power-up, assert ``axi_aresetn``
   with it and release it no earlier than ``core_rst_n``, since it alone
   resets the AXI slave's handshake.
#. While ``core_rst_n`` is still low, send a sync pulse at least 20 core
   cycles before its release, sampled no earlier than the fourth core edge
   that samples ``core_rst_n`` low, once the align window has been cleared.
   The rotation, and with it the half and quarter clocks, are then known and
   running while the reset acts. Where ``core_rst_n`` is low from power-up,
   the pulse must instead come at least 32 core cycles after ``core_clk``
   starts.
#. Release ``core_rst_n``, after at least two core edges have sampled it
   low. Until one rotation after the release, the lanes ignore keys and the
   AXI slave holds its readies low. The PHY ports issue nothing during the
   reset.
#. Write the seeds and the threshold.
#. Write ``CTRL.startup``. The start-up pass writes count 0 with the current
   tag to all 2M addresses of both rows and sweeps the bloom groups. It
   takes 3.9 ms. Keys sent meanwhile are refused (estimate 0, both flags 0)
   and counted in ``REFUSED``. ``STATUS.startup_busy`` is 1 until it ends,
   and the staged seeds are in force from its start.

Until a start-up pass has finished, the rows and the bloom words hold
whatever they held at power-up, and reports are meaningless. Where the PHY
has already zeroed the rows, software may write ``CTRL.rows_clean`` and then
``CTRL.clear`` instead, which sweeps only the bloom groups (about 2 us).
``rows_clean`` may be written only under the rule in *Lucca-CMS interface*,
section Registers.

``axi_aresetn`` alone resets only the AXI slave's handshake, and the seeds,
threshold and counters survive it, so traffic is not disturbed. A lane reset
(``laneN_rst_n``) stops one parser's lane and flushes its keys in flight.
The other lanes and the tables go on.

Epoch clears and the sweep window
---------------------------------

Software starts a new epoch by writing ``CTRL.clear``. The clear takes effect
at the next rotation start, from which the epoch tag is one more and the
staged seeds are in force. Old counts then read as zero without touching the
rows. A new threshold is applied at the fourth rotation start after its
write's BVALID.

A clear is held, with ``STATUS.clear_pending`` at 1, until the background
scrub has made the next tag safe to reuse, and while a sweep or start-up pass
runs. The scrub uses only slots that carry no key. At the rated 80-byte mix
clears can be sustained every 8.4 ms, and with no traffic every 0.52 ms. At
full load the scrub stops and clears wait, so software should read
``STATUS.clear_pending`` rather than assume that a clear has happened.

Every clear sweeps the bloom groups. The keys of the 129 rotations starting
at the clear (1.94 us) are in the sweep. They report ``rpt_new_flow`` set,
are not inserted, and are counted in ``SWEEP_KEYS``. Their sketch update is
normal. A flow whose keys fall only in that window reports new-flow again on
its first key after it. Software that compares new-flow reports against the
flow count should allow for ``SWEEP_KEYS``.

Pin sides
---------

=============================  =============================================================
Edge                           Interfaces
=============================  =============================================================
north                          parsers of lanes 0 to 3, each group of 310 pins in front of
                               its lane
south                          parsers of lanes 4 to 7, two each side of the PLL keep-out
south, west of the keep-out    ``core_clk``, ``core_rst_n``, ``sync``, ``scan_clk``,
                               ``test_mode`` and ``scan_en``
south, east of the keep-out    AXI4-Lite
west                           PHY 0 port, scan chains 0 to 9
east                           PHY 1 port, scan chains 10 to 19
=============================  =============================================================

The PLL keep-out is x 257.5 to 386.2 um, y 0 to 80.5 um of a die of
643.68 x 321.84 um. The block routes on M1 to M7 and its supply ends on M7.

Power
-----

The block is fed on its vertical M7 straps where the chip's horizontal M8
straps cross them. The chip must run M8 VDD and VSS straps over the block at
most 50 um apart. The block keeps its static IR drop within 3% of the supply
per rail, measured from those crossings. Each SRAM is taken at 4.5 mW.

Hand-off views
--------------

All views are planned and none has been built yet. ``make`` builds them from
the signed-off databases.

==========================  ===============================================
View                        Contents
==========================  ===============================================
GDS                         the top, with the eight lanes and eight SRAMs
LEF                         the top's abstract, and the lane's
Liberty                     timing models of the top and of the lane
netlist                     Verilog of the top and the lane
SPEF                        parasitics of the top and the lane
SDC                         constraints for the ``func`` and ``scan`` modes
cross-ratio table           core to half and core to quarter in both
                            directions, worst setup and hold at both
                            corners, launch-to-capture skew
==========================  ===============================================
