lane-02: lane outline from the first placement
==============================================

The plan's outline of 114 x 42 um assumed 24,000 cells. The first synthesis of
the lane (the RTL later committed as 2a3f85a, K = 3) gave 5,965 cells and
1,079 um2, of which 1,786 are flops. We placed it once in a trial outline of
114.048 x 23.76 um to measure what scan and placement add before fixing the
size.

The tool's lines
----------------

::

   [INFO FLW-0904] scan swap: 1785 flops now scan flops, SE on scan_en, kept out: {u_clocking.u_divider$_DFF_P_}
   Design area 1264 um^2 52% utilization.
   corner slow: setup wns 10.1 ps, tns 0.0 ps, hold wns -94.6 ps

Sizing
------

The scan swap adds 0.073 um2 a flop (SDFHx1 is 1.35 um wide, DFFHQNx1
1.08 um), 130 um2 in all, and placement's buffers and resizing about 55 um2,
so the lane places at 1,264 um2. At 56% this needs 2,257 um2 of core. We keep
the plan's length, since the die's south edge sets it, so the core is
111.888 um wide and 75 rows (20.25 um) tall, 2,266 um2. A margin of 1.08 um
on every side gives a die of 114.048 x 22.41 um. The utilization is taken
over the core, as the flow reports it.

The lane is 3.6 times smaller than planned, so the specification's lane size
(24,000 cells, 114 x 42 um) and the die built on it need the correction that
the plan foresees for a design that misses its planned size.

The worst path of the trial ran from the last flop of chain 0, a quarter
register, to ``scan_out[0]``, which is timed against the core clock with
60% of the period outside. The chains now begin and end on core-clock flops.
The loop latency of the quarter clock was raised at the same time from the
first estimate (135 ps late, 80 early) to what the placed lane measures
(190 and 95, see lane-04).

Results
-------

================  ===================  ===================
Figure            Trial                Sized
================  ===================  ===================
die (um)          114.048 x 23.76      114.048 x 22.41
core (um2)        2,417                2,266
utilization       52%                  56%
setup WNS, SS     +10.1 ps             +149.8 ps
hold WNS, SS      -94.6 ps             -148.8 ps
================  ===================  ===================

Hold is not repaired before the tree, so its figure only shows the loop
latency that the tree has to balance.
