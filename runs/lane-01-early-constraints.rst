lane-01: early sign-off of the lane's constraints
=================================================

We ran ``signoff run --early`` on the first placed lane, built from the lane
RTL as it stood in the working tree before it was committed (5,965 cells
after synthesis). The flow itself was at commit 47a94fd. The run judges the
constraints in both modes with ideal clocks.

Sign-off's lines
----------------

::

   FAIL  constrained  17 of 19 items passed
         fail output_delay/scan: 1 outputs have no set_output_delay: pclk
         fail endpoints/scan: 1 endpoints are unconstrained: pclk
   FAIL  sdc          11 of 21 items passed
         fail period/func: quarter_div: 3.752 ns (at most 0.938, its master's, where no [[timing.clock]] gives its period_ns)
         fail input_delay/func: ... key_data[0] ... no [[timing.port]] gives input_ns (the SDC has [0, 1.7] ns as written at SS)
         fail driver/func: ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
         fail read/scan: qclk: set a source latency on the clock, not on a pin or port

Causes and fixes
----------------

The divided clock sat on the bypass mux output as ``quarter_div``, with
``pclk`` a combinational copy on the port. Sign-off holds every clock to a
period entry, and the internal one had none. The lane drives no register
from the divided clock, so ``pclk`` is now the only divided clock, created
on the port itself with ``-divide_by 4`` from ``core_clk``. That is still
past the divider flop, so the tree builder does not meet a generated clock
on a flop output.

In scan mode ``scan_clk`` was created on both ``core_clk`` and ``qclk`` with
the loop's latency set on the ``qclk`` port, which sign-off refuses, and
``pclk`` carried the scan clock with no clock of its own. ``qclk`` now has
its own clock ``scan_qclk`` with the latency on the clock, and ``pclk`` is a
combinational generated clock of ``scan_clk``. The configuration gives
``scan_qclk`` the scan clock's period and uncertainty.

The lane's limits name clocks only, so every port budget, the driver and
the load failed for want of an entry. The lane's configuration now lists
the budgets that the SDC writes: keys 1.7 ns and reports 1.5 ns against the
quarter clock, core inputs 40% and core outputs 60% of the core period
outside the lane, 4 ns each way in scan, and ``BUFx2_ASAP7_75t_R`` with
4 fF on every port.

Results
-------

============  ===========  ==========
Check         Before       After
============  ===========  ==========
lock          1 of 1       2 of 2
placement     2 of 2       2 of 2
exceptions    3 of 3       3 of 3
constrained   17 of 19     19 of 19
sdc           11 of 21     21 of 21
============  ===========  ==========

The early run leaves out slack, parasitics, clock latencies and what a port
delay counts from. Those need the routed lane.
