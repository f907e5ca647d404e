cms-03: PHY port units on their edges, placed timing met
=======================================================

This run follows cms-02 with the RTL whose PHY enables and AXI readies leave
from half-clock registers (3c52379), four bloom groups (eight SRAMs) and the
lane views of 114.048 x 24.03 um. The die is 643.68 x 321.84 um. Timing is
with ideal clocks and placement parasitics.

Floorplan
---------

``flow/cms/die.tcl`` sizes the die from the lane's outline (w 114.048 um,
h 24.03 um) and the SRAM height (166.6 um). The south edge holds two lanes
and their 10.8 um channel on each side of a keep-out of a fifth of the
width, with 16.2 um beside the keep-out for the chip pins and 2.16 um of
core margin: W = (2 x 2.16 + 2 x (2w + 10.8 + 16.2)) / 0.8 = 643.1 um,
rounded up to 643.68 um. The height is the larger of W / 2 = 321.84 um and
the stack over a keep-out of a quarter of the height,
(2.16 + h + 21.6 + 166.6 + 10.8) / 0.75 = 300.3 um, so the aspect sets it.
The keep-out is then 128.74 x 80.46 um. The four SRAM pairs, each
2 x 20.33 + 24 = 64.66 um wide with 10.8 um between pairs, span 291.0 um
centred over the keep-out, from y 91.26 to 257.86 um, which leaves 37.8 um
below the north lanes.

Regions for the edge units
--------------------------

cms-02 placed ``u_sketch_port0`` in the middle of the die: its port
registers, such as ``qdr_rd_addr``, sat at x 350 um, 350 um from their pins,
because their inputs come from the hop registers beside ``sketch_update``.
We first held each unit's pin-side cells in an inclusive region along its
PHY's edge, and the clock root cells in a small region beside ``core_clk``.
Global placement then failed in its first iteration::

   [INFO GPL-0033] ---- Initialize Nesterov Region: u_sketch_port0_edge
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0100.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

Exclusive regions failed the same way in a session of their own. The regions
were dropped. The global placement hook (``flow/cms/global_place.tcl``) now
moves, before legalization, every cell of a sketch_port that meets a PHY pin
directly or through one port buffer beside that pin, the unit's other cells
bar the hop registers into a block on the same edge, and the root mux, the
half divider and its bypass mux beside ``core_clk``.

The moved registers first left the hop-to-port paths long; the setup repair
after detailed placement took them from -262.2 ps to +0.6 ps::

   [INFO RSZ-0094] Found 316 endpoints with setup violations.
   final |     183 |     469 |       73 |      3 |     0 |    -0.0% |    0.649 |    -6720.0 |        0.0 |      0 | qdr0_wr_data[6]

Supply rail above the keep-out
------------------------------

``check_power_grid -net VSS`` on the cms-02 database failed::

   [WARNING PSM-0039] Unconnected instance u_request_sample.bloom_index\[389\]$_DFF_P_/VSS at location (329.049um, 80.460um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The first row above the keep-out has its lower rail on the blockage's edge,
y 80.46 um, where the grid leaves out the rail. That row is now removed
over the keep-out's width. Both nets pass the check on this run.

Results
-------

=========================  ===============  ===============
Figure                     cms-02           cms-03
=========================  ===============  ===============
setup WNS, slow (ps)       -289.9           +0.6
setup TNS, slow (ps)       -1,973           0
setup WNS, fast (ps)       -206.6           +143.9
hold WNS, fast (ps)        -11.8            -2.3
placed logic cells         23,814           37,490
SLVT share                 6.5%             5.3%
design area (um2)          53,310           55,458
VSS grid check             fails            passes
=========================  ===============  ===============

Synthesis gave 26,292 cells with the lanes and SRAMs. Of the 37,490 placed
logic cells, 12,838 are buffers, mostly on the long wires between the edges
and the cluster of a die that is 27% full. Hold is repaired after the clock tree,
so the fast corner's -2.3 ps is not a result of this stage. The closest
paths are ``qdr0_wr_data`` against the forwarded clock at +0.6 ps, and
``scan_en`` to the scan enables at +26.6 ps, whose budget is the flow's own.
The cells of ``u_sketch_port0`` now centre at x 137 um, with its port
registers beside the west pins, and those of ``u_sketch_port1`` at x 588 um.

``signoff run signoff/lucca_cms.toml --early build/cms/placed.odb`` on this
database, with the lane views of the same four bloom hashes::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL lucca_cms (not signed off): 5 passed

Not checked here: the clock tree, hold, routing, the grid's drop and every
check that needs a routed database.

A clean rerun of synthesis, floorplan and placement at commit bca834d gave the
same figures, and the early sign-off on its database the same verdict. A
second ``make cms-place`` then did nothing, since no input had changed.
