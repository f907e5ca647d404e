lane-07: hold in the sign-off modes and a shorter lane clock tree
===============================================================

The lane was rebuilt from synthesis with the retimed boundary (pin registers
on ``rot_slot`` and ``sync_phase``, a next-level register on the divider's
tap), a hold stage of its own, a buffered ``scan_en`` and a new clock tree.
It routed with no violation and passes its whole ``signoff run`` (27 checks,
SIGNOFF PASS), at the commit that carries this record.

Causes
------

In lane-06 the hold repair after the tree ran in the flow's session of both
corners with ``scan_en`` free. It buffered the scan-enable paths, which
neither sign-off mode times, and the parser inputs against the slow loop at
the fast corner, and took the lane from 6,247 logic cells to 11,932 placed.
The core tree waited 150 ps in a six-buffer chain for the quarter loop, whose
197 ps to ``pclk`` went into the pin's wire (14 ps), the divider (90 ps), an
AO22 mux (47 ps) and a BUFx2 port buffer (42 ps), and the quarter tree took
another 200 ps in six stages.

Changes
-------

* The flow's sessions repair setup only. A hold stage repairs func and scan
  at FF and SS, one session each, with sign-off's case analysis; the first
  func FF session stopped at its 20% buffer bound at -18 ps, so the bound is
  40%.
* ``scan_en`` gets a buffer tree of its own (1,889 loads, twenty a buffer).
* The divider sits on ``core_clk`` and its next-level register one buffer
  later; the loop cells to ``pclk`` are SLVT in one column, and ``core_clk``
  moved under ``qclk``.
* The quarter tree is three stages: a BUFx16f at ``qclk``, the two clock
  gates as ICGx4, and BUFx12 leaves of twenty registers. The delay chain is
  gone.
* The SDCs carry the measured loop (130 to 185 ps at SS, 70 to 105 at FF) and
  give the pin-registered inputs half the cycle. At 30% the next-level
  register missed setup by 37 ps at global routing, since it takes its clock
  250 ps ahead of the mean arrival that the budget counts from.

Figures
-------

==================================  ===================  ===================
Item                                lane-06              lane-07
==================================  ===================  ===================
placed cells                        11,932               10,551
utilization                         71.9%                67.8%
setup at SS                         +32.2 ps             +99.0 ps
hold at FF                          +5.1 ps              +11.0 ps
core insertion at SS / FF           373 / 217 ps         253 / 144 ps
quarter insertion at SS / FF        446 / 242 ps         323 / 185 ps
loop to ``pclk`` at SS / FF         197 / 96 ps          130 / 73 ps
worst core/quarter pair at SS       89.8 ps              85.2 ps
IR drop                             0.18%                0.19%
power                               1.13 mW              0.98 mW
==================================  ===================  ===================

The clock figures are ``make clock-report-lane CLOCK_STAGE=final`` (lane-06's
from its record), the others sign-off's. The hold stage's sessions on the
final run::

   before: func FF hold WNS -50.5 ps, TNS -14211.2 ps, setup WNS 237.4 ps, 7845 cells
   after: func FF hold WNS 14.9 ps, TNS 0.0 ps, setup WNS 233.5 ps, 10877 cells
   after: scan FF hold WNS 16.1 ps, TNS 0.0 ps, setup WNS 5725.2 ps, 10879 cells

A probe of the same flow with the 20% bound, at global routing, counted the
hold buffers by what their paths start and end at: parser inputs 432 (1,590
in lane-06), scan shift 918 (1,435), scan enable 0 (52), core ports 103
(207), other 351 (1,080). The final run with the 40% bound added 3,032 and
was not counted by cause. The build took 21 minutes from synthesis and
16 from the clock-tree stage, on six threads.
