cms-04: the top's clock tree, and global routing not yet through
================================================================

The top was built with the routed lane's views (lane-06) from synthesis through
the clock tree at 34bf365. Global routing did not remove its overflow (see
below), so the top has no routed database, no GDS and no whole sign-off run
yet. This record gives what the clock tree and global routing showed.

Clock tree hooks
----------------

Each AO22x2 clock mux drives its tree through a BUFx12. The SRAMs, the lanes'
``core_clk`` pins and the lockup latches are held off the tree and joined after
it: the SRAMs and latches on their registers' leaves, the lanes on core-tree
taps meant to be early by the lane's insertion delay. The tree builder cloned
the half mux for 127 half registers (D7), so the mux's bypass input waits
until the tree is built and is joined on every copy. The half divider needed
more lead than the core tree gives, so it takes the root and the register
tree waits behind eight BUFx12::

   core registers 656.0 ps, half registers 1453.8 ps, divider clock 739.7 ps: divider wanted at -58.1 ps
   register tree delayed by 8 buffers for a shortfall of 101.3 ps

Each forwarded half clock leaves from the half tree's leaf nearest its pin.

Repair
------

The flow's session holds SS and FF together. Against the forwarded clocks and
the lanes' views it read up to -473 ps of hold on 6,500 endpoints at the ports
and the lanes' inputs, and -375 ps of setup on QDR port registers that sit
beside their pins. Inside the top, hold repair stalled at -152 ps on one
bloom group's shift path and went on adding buffers past 3,500, in three runs
of 10 to 15 minutes, with no bound that it kept. At this pass the flow repairs
setup on the worst 5% of endpoints for at most 300 iterations, repairs no hold,
and leaves the rest to sign-off. After the tree::

   final | 36 | 620 | 26 | 0 | 2 | -0.0% | -305.067 | -15166.4 | -26745.4 | 504 | u_clocking.u_half_divider.u_flop/D

Clock report
------------

``make clock-report-cms CLOCK_STAGE=cts``, wires estimated from placement:

==========================  =========  =========  ======
Item (ps)                   SS         FF         Limit
==========================  =========  =========  ======
core_clk insertion (max)    1053.0     675.8      600
core_clk skew               184.6      128.6      100
half_clk insertion (max)    1255.6     898.6      710
half_clk skew               443.6      397.2      100
core to half, worst         186.9      -141.2     100
half to core, worst         -195.4     -149.2     100
==========================  =========  =========  ======

Every figure misses. The causes read from the report and the paths:

* The gated branches (``sample_clk``, ``answer_clk``) make the tree builder
  delay the ungated registers to match, and the eight-buffer chain comes on
  top, so the core registers average 943 ps at SS.
* The lanes' clock pins were joined to taps up to 435 um away with no buffer
  on the wire, and arrive at 729 to 1,030 ps where about 480 ps was wanted.
* The half tree spans the die from one root for 4,021 registers; its latest
  leaves are the QDR port registers at the west edge.

The top's tree needs its own structure (a trunk to the lanes and the PHY edges
with buffered taps, and the gated branches balanced without delaying the
rest) before the top can close. This is the first item of the next pass.

Simulations on this netlist
---------------------------

A netlist written from the clock-tree database, with the routed lane netlist
in every copy:

* ``make sim-scan-cms CMS_NETLIST=build/sim/cms_cts.v``: PASS, all 20 chains
  (lanes 1,871 scan flops each, top 7,213), so the cloned half mux gets its
  bypass in shift.
* ``make sim-dividers CMS_NETLIST=build/sim/cms_cts.v``: PASS, all nine
  dividers rise on the same core edge after a sync and after scan shift, from
  zeros, ones and random starts.

Global routing
--------------

Global routing (``make cms-final``, with no repair at this stage) ran its 30
extra iterations without removing the overflow, then took the clock nets'
non-default rules off and started 30 more. Its report after 25 iterations
lists 20,000 overflowing edges, all of them horizontal edges with no capacity
at all. Their nets are the parser ports (``laneN_key_*``, ``laneN_rpt_*``) and
the port buffers on them (2,400 to 2,500 sources for each lane's key or report
bus, 30,658 for buffer nets)::

   violation type: Horizontal congestion
        srcs: net:lane7_key_data[61] net:lane7_key_data[29] net:net1098 net:net1128
        comment: capacity:0 usage:4 overflow:4
        bbox = (532.3800, 2.2800) - (532.9500, 2.8500) on Layer -

The lanes sit on the north and south edges with their parser pins facing the
die edge, and over a lane only M7, which runs vertically, is free. The flow
buffers every top port, and the buffers can only stand in the rows beside the
lanes, so each parser bit runs from its pin to a buffer and back across the
lane's edge, where no horizontal track exists. The next pass connects the
parser ports to the lanes' pins without port buffers, or leaves a routing
channel between each lane and the die edge.

Placement
---------

After placement with the lane views: setup WNS -0.5 ps at SS (TNS -0.5 ps),
hold +40.0 ps at SS and -3.8 ps at FF before the tree, 55,506 um2 of cells
(27% of the core), SLVT 5.2% of the top's cells. ``make check-vt`` passes at
both levels (worst the lane, 24.1% by count). The floorplan check passes on the
placed top (47 of 47 items): die 643.68 x 321.84 um, channels of 10.8 um between lanes, no cell
in the keep-out, four chains of 1,803 or 1,804 flops with a lockup latch at
every step between trees.
