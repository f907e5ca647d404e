lane-03: placed lane at full size
=================================

The committed lane RTL (2a3f85a, K = 3) went through ``make lane-views`` with
the flow at a0531db: synthesis at the slow corner with LVT, RVT and SLVT,
the scan swap after the floorplan, two chains stitched after global
placement, and timing read at both corners with the lane's own SDC, scan
flops, clock gates, 5% derates and the locked uncertainties, with ideal
clocks.

The tool's lines
----------------

::

   [INFO FLW-0913] scan stitch: chain 0 has 893 flops, from u_egress.join_estimate\[10\]$_DFF_P_ to u_ingress.held_len\[1\]$_DFF_P_
   [INFO FLW-0913] scan stitch: chain 1 has 892 flops, from u_egress.join_estimate\[20\]$_DFF_P_ to u_store.g_entry\[4\].entry_key\[123\]$_DFF_P_
   corner slow: setup wns 149.8 ps, tns 0.0 ps, hold wns -148.8 ps
   corner fast: setup wns 242.1 ps, tns 0.0 ps, hold wns -174.4 ps
   Design area 1265 um^2 56% utilization.
   SLVT        1529   23.1%

and from ``signoff run signoff/lucca_lane.toml --early build/lane/placed.odb``::

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL lucca_lane (not signed off): 5 passed

Paths
-----

The worst setup path is a test path: ``u_ingress.held_len[1]`` to
``scan_out[0]`` through the chain's port buffer, against 60% of the core
period outside the lane. The worst register path is in ``flow_hash``, from
``u_ingress.held_key[107]`` through five XNOR levels to
``u_hash.partial[615]``, 410 ps of 872, and the core clock's shortest period
is 476 ps. No path points at the RTL. The quarter registers that read core
registers keep 765 ps, although the loop latency makes them capture early.

Results
-------

=====================  ============
Figure                 Placed
=====================  ============
cells                  6,620
cell area              1,265 um2
utilization            56%
setup WNS, SS          +149.8 ps
setup TNS, SS          0
hold WNS, SS / FF      -148.8 / -174.4 ps
SLVT share             23.1%
chains                 893 and 892 flops
=====================  ============

What is left
------------

Hold is repaired only after the tree. A trial of the POST_CTS_TCL recipe on a
placement of the same netlist read the SDC again after the tree and started repair with
1,897 hold endpoints, the worst -225 ps at ``u_egress.rpt_estimate[2]/SI``,
a shift path from a core flop into a quarter flop. That is the loop latency
of the quarter clock, which the tree has to balance by clocking the divider
early and the core leaves later; the trial was stopped by hand and is not a
result. The divider flop is kept out of scan by name. At this commit the RTL
did not yet force its input low while ``scan_en`` is 1, as the specification
requires; 47773e7 added that (lane-05).
