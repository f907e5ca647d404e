cms-01: early sign-off of the top's constraints
===============================================

We ran ``signoff run --early`` on the top's synthesized netlist, built from
the RTL in the working tree with the lanes as black boxes, to hold the
functional and scan SDC to the specification's limits before placement. The
flow was at commit daa3c1b. The run judges both modes at the three corners
with ideal clocks.

Sign-off's lines
----------------

The first run stopped in the scan SDC, which used a collection command that
OpenSTA does not have::

   ERROR sdc          0 of 1 items passed
         error run: openroad exited with 1: Error: constraints/lucca_cms.scan.sdc:51:
         invalid command name "remove_from_collection"

With the port lists built by a loop instead, the second run gave::

   FAIL  constrained  10 of 12 items passed
         fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
         fail output_delay/scan: 11 outputs have no set_output_delay: axi_clk, lane0_pclk, ...
   FAIL  sdc          18 of 21 items passed
         fail uncertainty/scan: scan_qclk0, scan_qclk1, scan_qclk2 and 5 more: no [[timing.clock]] gives uncertainty_ns
         fail input_delay/scan: axi_aresetn, core_rst_n, lane0_key_data[0] and 1313 more: no [[timing.port]] gives input_ns
         fail output_delay/scan: lane0_rpt_data[0], ... and 1514 more: no [[timing.port]] gives output_ns

Causes and fixes
----------------

The functional SDC had false paths on the chain ends instead of port delays.
Sign-off wants a delay on every input that drives something, so the scan
ports now have a delay against the core clock in both modes and no
exception. Shift runs at the scan clock, so in the functional mode they keep
a token budget of a tenth of the core cycle outside. The flow leaves
``scan_en`` free so that the chains get hold repair, and gives it the whole
core cycle, since its tree reaches every scan flop.

In shift the clock outputs carry the scan clock through the bypass muxes.
They are now forwarded clocks of the scan clock (``scan_qdr0_clk`` and so
on), and the configuration gives these and the returned ``scan_qclkN``
clocks the scan period and uncertainty, and every data port a scan budget of
2 ns each way.

The third run did not finish: the three scan-mode sessions ran for over 25
minutes. Cut down by hand, the SDC loaded in 6 s without the forwarded
clocks, and stalled in ``at_mean_arrival scan_clk`` (the first timing update)
with them, even when only the three half-clock ports had one. Their source
was the half mux output, where no clock is defined in this mode. With the
``scan_clk`` port as the source and ``-combinational`` the SDC loads in 7 s,
and the SDC says why.

Results
-------

============  ==================  ==================
Check         Second run          Last run
============  ==================  ==================
lock          2 of 2              2 of 2
exceptions    2 of 2              3 of 3
constrained   10 of 12            17 of 19
sdc           18 of 21            21 of 21
============  ==================  ==================

The two items still failing are ``endpoints/func`` and ``endpoints/scan``:
32 pins ``u_laneN/bl_rsp_old[0..3]`` are unconstrained. The top was built
with four bloom hashes and the lane views at hand still had three, so the
fourth bit of each lane has no arc. This goes away with lane views of the
same ``BLOOM_HASHES``. The lanes' paths were judged from their views; the
top's four chains were not stitched yet, so their ports were not judged.
