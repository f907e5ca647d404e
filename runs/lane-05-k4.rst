lane-05: the lane at K = 4
==========================

The package moved to four bloom hashes (5f84ed5), and the lane's divider is
now held low during shift (47773e7). With the outline of lane-03 the lane
placed at 60%, so the outline was sized again and the whole flow rerun from
synthesis, with the flow at ec2db9c.

The tool's lines
----------------

At 114.048 x 22.41 um::

   Design area 1365 um^2 60% utilization.
   corner slow: setup wns 115.7 ps, tns 0.0 ps, hold wns -149.1 ps

At 114.048 x 24.03 um::

   [INFO FLW-0904] scan swap: 1871 flops now scan flops, SE on scan_en, kept out: {u_clocking.u_divider$_DFF_P_}
   [INFO FLW-0913] scan stitch: chain 0 has 936 flops, from u_egress.join_old\[0\]$_DFF_P_ to u_ingress.held_len\[2\]$_DFF_P_
   [INFO FLW-0913] scan stitch: chain 1 has 935 flops, from u_egress.join_estimate\[21\]$_DFF_P_ to u_egress.join_key\[86\]$_DFF_P_
   corner slow: setup wns 142.4 ps, tns 0.0 ps, hold wns -148.9 ps
   corner fast: setup wns 238.3 ps, tns 0.0 ps, hold wns -174.5 ps
   Design area 1365 um^2 56% utilization.
   SLVT        1908   26.7%
   lucca_lane_slow.lib: keys with setup and hold on qclk 145 of 145, reports from qclk 163 of 163, pclk from core_clk yes
   SIGNOFF PARTIAL lucca_lane (not signed off): 5 passed

Sizing
------

The fourth hash adds 17 request bits, one answer bit and 86 flops. The
lane now synthesizes to 6,470 cells and 1,172 um2 and places at 1,365 um2,
which at 56% needs 2,438 um2 of core: 81 rows (21.87 um) of 111.888 um.
With the 1.08 um margin the die is 114.048 x 24.03 um. The inner edge now
carries 179 pins over 34 um.

Results
-------

=====================  ==================  ==================
Figure                 K = 3 (lane-03)     K = 4
=====================  ==================  ==================
die (um)               114.048 x 22.41     114.048 x 24.03
cells                  6,620               7,135
cell area              1,265 um2           1,365 um2
utilization            56%                 56%
setup WNS, SS          +149.8 ps           +142.4 ps
hold WNS, SS / FF      -148.8 / -174.4 ps  -148.9 / -174.5 ps
SLVT share             23.1%               26.7%
chains                 893 and 892         936 and 935
=====================  ==================  ==================

The worst setup path is still the test path from the end of chain 0 to
``scan_out[0]``. The view's ``core_clk`` to ``pclk`` arc at 4 fF reads 128
to 135 ps at SS and 64 to 68 ps at FF, within a few ps of the figures behind
the SDC's loop latency. Hold is not repaired before the tree.
