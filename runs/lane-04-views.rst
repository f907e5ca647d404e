lane-04: timing views of the placed lane
========================================

``make lane-views`` writes the abstract and one Liberty view for each of the
slow, typical and fast corners from the placed lane of lane-03, each corner
in its own session, with the SDC read without its ``set_driving_cell``
lines. The views are then read back by ``flow/lane/view_check.tcl``.

The tool's lines
----------------

::

   lucca_lane_slow.lib: keys with setup and hold on qclk 145 of 145, reports from qclk 163 of 163, pclk from core_clk yes
   lucca_lane_typical.lib: keys with setup and hold on qclk 145 of 145, reports from qclk 163 of 163, pclk from core_clk yes
   lucca_lane_fast.lib: keys with setup and hold on qclk 145 of 145, reports from qclk 163 of 163, pclk from core_clk yes

An example from the slow view::

   pin("key_data[0]") {
     timing() { related_pin : "qclk"; timing_type : hold_rising;  rise_constraint(scalar) { values("-24.88793"); } ... }
     timing() { related_pin : "qclk"; timing_type : setup_rising; rise_constraint(scalar) { values("43.23414"); } ... }

The forwarded clock
-------------------

The first views gave ``pclk`` only arcs related to ``pclk`` itself, with
delays of -1,871 ps, because ``write_timing_model`` treats a clock created
on an output port as its own reference. The top's divided clocks on each
lane's ``pclk`` pin need an arc from ``core_clk`` to trace their latency.
The views session therefore deletes the ``pclk`` clock and gives the port an
output delay of 0 against ``core_clk``, which turns the path through the
divider and its mux into a clock-to-output arc. The session also sets the
quarter clock's source latency to 0, because at the top the real loop
arrives at ``qclk``.

That arc, at the port's 4 fF, gives the lane's part of the loop that the SDC
states as the quarter clock's source latency:

=======  =================  ===========================  ==================
Corner   core_clk to pclk   tree tap and top wire        source latency
=======  =================  ===========================  ==================
SS       127 to 134 ps      30 + 30 ps (estimates)       190 ps, late
FF       64 to 68 ps        15 + 15 ps (estimates)       95 ps, early
=======  =================  ===========================  ==================

The divider's clock is ideal in these views, so both figures move once the
tree is built, and the views and the latency must then be written again.
