cms-10t: third attempt at the top's clock tree, judged at the tree stage
=======================================================================

Runs cms-06 and cms-08 missed the block's clock targets across the hierarchy,
and cms-09 ended at 679.0 ps of core insertion at SS (limit 600), 137.0 ps of
core skew and 123.7 ps of half skew (limit 100). This attempt rebuilt only the
clock-tree stage of the top, from the placed database of run cms-08, with no
repair after the tree, and judged it on placement wires. It is not routed, and
it is not in the flow: the change is kept beside this record as
``cms-10t-clock-tree.diff`` (against the flow at 14047ba).

Causes
------

Read from the tree stage's own log and the clock report at SS:

* The lanes' branches. Lane 3 is 545 um of route from ``core_clk``. Its branch
  is five BUFx16f stages of 120 um on default-width M4 and M5, about 64 ps a
  stage, so its clock pin arrives at 415 ps (442 ps routed in cms-09) and its
  registers at 609 to 649 ps, whatever the rest of the tree does. The near
  lanes are made to wait with stacked buffers, which track neither the far
  branch's wire between SS and FF nor routing: the pins spread over 35 ps on
  placement wires and over 99 ps routed.
* The gated registers. Each of the 16 clock gate copies heads a subtree of its
  own, and the tree builder balanced them by putting five delay buffers (about
  140 ps) ahead of every free register, and two more for the divider, whose
  wait assumed 13 ps a stage where one takes 24.5 ps.
* The half clock. The core tree waits for the half tree, which starts 195 ps
  behind the pin (root mux 64 ps, divider 86 ps, half mux 45 ps, all RVT) and
  then crosses 150 ps of wire to the middle of the die into five levels.

Changes
-------

* Each clock gate is copied for every cluster of at most 12 registers within
  40 um, as an ICGx5 (132 copies of the sample gate, 39 of the answer gate).
  The copies stay off the tree builder and hang on 18 BUFx12 at the level
  above the leaves, so a gated register sees as many stages as a free one, and
  no balancing delay buffers remain.
* Every lane and edge branch net gets a double-width, double-spacing rule on
  M4 to M7, with repeaters every 140 um. Placement estimates ignore the rule,
  so these nets are given M5 double-width values by hand: the gain is
  modelled, not extracted.
* The root mux, the half mux and both divider flops are SLVT, and the
  divider's wait uses 24.5 ps a stage.
* A trunk that moved the core and half drives to the middle of the die added a
  stage and gained nothing, and was dropped.

Figures
-------

``make clock-report-cms CLOCK_STAGE=cts`` with the tree hook's own wire model
(M5 for clock nets), top registers only, on the tree-stage databases. The
flat figure adds each lane's own tree from the routed lane (194 to 234 ps at
SS, 114 to 140 ps at FF) to its clock pin's arrival.

==========================================  ===================  ===================
Item (ps)                                   cms-08 tree, SS/FF   cms-10t tree, SS/FF
==========================================  ===================  ===================
lane clock pins                             381-415 / 248-286    298-309 / 188-196
top core insertion, min/mean/max at SS      574 / 640 / 695      494 / 549 / 608
top core skew                               122 / 85             114 / 101
half insertion, max                         678 / 427            609 / 406
half skew                                   112 / 84             112 / 84
core to half pairs, worst                   85                   -95
flat core insertion, estimated              574-695 / 354-439    492-608 / 302-404
==========================================  ===================  ===================

With the platform's default clock wire (51 ohm/um) the same report reads the
cms-08 tree 140 ps slower than it routed, so the hook's M5 model is the one
used here. On cms-08 that model read 30 ps above the routed figures.

What is left
------------

The attempt takes 87 ps off the worst core insertion at SS and lands the lane
pins within 11 ps of each other, but it still misses: 608 ps against 600 at
SS, and skew of 114 ps at SS and 101 ps at FF against 100. What remains is the
tree builder's own spread inside the register and half trees (free registers
494 to 595 ps, and a half tree of five levels whose far north leaves hang on
100 to 160 um wires). Not run: repair after the tree, the hold stage, routing,
extraction, sign-off, the flat report with lane registers, the clock pin slew
of the ICGx5 leaves, and the scan and divider simulations. Risks for the next
run are the gate enables, which now reach 132 and 39 copies across the die,
core-to-half hold at -95 ps of pair skew, and about 3.5 mm of branch wire at
double width and spacing.
