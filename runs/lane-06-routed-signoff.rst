lane-06: the lane routed and signed off
=======================================

The lane was taken from synthesis to GDS with ``make lane-views`` at 99e7168 and
judged by ``signoff run signoff/lucca_lane.toml --record`` at 084e3ec, which
adds only the crossing entries. The verdict is SIGNOFF PASS, every check in
both modes at SS, TT and FF.

Clock tree
----------

The divider takes ``core_clk`` at the pin. The rest of the core tree waits
behind six BUFx12 (``core_delay_0`` to ``5``), so that it meets the quarter
tree, which comes back on ``qclk`` after the divider, the pclk mux, the port
buffer and the top's wire. ``make clock-report-lane CLOCK_STAGE=final``, on the
final database and the flow's SPEF:

==============================  =======  =======  ======
Item (ps)                       SS       FF       Limit
==============================  =======  =======  ======
core_clk insertion (max)        373.4    217.4    600
core_clk skew                   21.6     13.2     100
quarter_clk insertion (max)     445.9    241.9    710
quarter_clk skew                16.2     11.3     100
loop to pclk                    197.0    96.4
core to quarter, worst          -73.3    -27.8    100
quarter to core, worst          89.8     34.1     100
==============================  =======  =======  ======

The loop to ``pclk`` alone is 197 ps at SS, against the 135 to 150 ps that the
flow was first given for the whole loop. The constraints now give sign-off the
measured loop for each corner (200 to 240 ps at SS, 100 to 125 at FF). The
flow kept its first loop and six chain buffers: with ten buffers and the
measured loop its two-corner hold repair added 30% of the lane's area and
global routing overflowed by 575 edges (lane-06a), and with ten buffers and the
old loop hold repair stopped at its buffer limit (RSZ-0060, lane-06b). Sign-off, one corner a
session, passes on the measured loop.

Results
-------

::

   SIGNOFF PASS lucca_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=======================  ==============================
Figure                   Value
=======================  ==============================
Setup slack, worst       +32.2 ps (func, SS)
Hold slack, worst        +5.1 ps (scan, FF)
Cells placed             11,932 (6,247 logic after synthesis)
Cell area, utilization   1,749 um2, 71.9% of the core
Wire                     66,184 um on M2 to M6
Power                    1.13 mW (leakage 0.03 mW)
Static IR drop           0.18% (1.3 mV), limit 0.5%
DRC, router              0 markers judged, 0 violations
Bench, coverage          16 of 16 runs; 100% lines and branches
Mutants                  30 of 30, control 19 of 20
=======================  ==============================

The core grew from 56% at placement to 71.9% at the end, almost all hold
buffers that repair after the tree put on the parser inputs and on the scan
enable's paths. The first whole run failed on net names that equalled their
instances' names (the chain and the lockups, fixed in 862a9ad) and on 326
core-to-quarter crossings, which are now declared related clocks.

Own checks on this lane: ``make sim-scan-lane`` passes (two chains of 936 and
935 flops with their lockups), and the floorplan check passes on the placed
database (utilization 55.4%, chains whole and balanced, a lockup at every
step between trees).
