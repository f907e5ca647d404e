lane-09: the lane rebuilt with gated scan outputs
=================================================

In the four-state run on the routed netlists of cms-09 and cms-10 every
control output was known after reset except ``scan_out``. A chain ends on a
data register with no reset, and its value reaches ``scan_out`` in functional
mode, so the port stayed unknown until that register was first written (core
edge 104 to 110 in most chains). The scan stitch now puts an AND of the chain's
end and ``test_mode`` at each scan output, so the port is low in ``func`` and
carries the chain in ``scan``.

The first build with the gate alone (1576609) failed sign-off's electrical
check, since the gate's output met the port directly::

   FAIL  electrical   18 of 19 items passed, 257 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The stitch now keeps the port buffer after the gate (3f383a4), and the lane
was built again from synthesis. Both builds took 22 minutes on six threads.
The whole sign-off run (``signoff run signoff/lucca_lane.toml -j 4``, 30
minutes, beside the top's build) gave::

   SIGNOFF PASS lucca_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==================  ====================  ====================
Item                lane-08 (14047ba)     lane-09 (3f383a4)
==================  ====================  ====================
setup at SS         +98.8 ps              +102.7 ps
hold at FF          +9.5 ps               +10.0 ps
cell area           1,649 um2             1,647.2 um2
power               0.976 mW              0.975 mW
==================  ====================  ====================

The floorplan check passes on the placed lane (15 of 15), and its chain trace
follows each chain through the gate to its port. On a copy of the placed lane
whose gate takes ``scan_en`` in place of ``test_mode`` it fails chain 0, as it
must. ``make signoff`` had run the check on the routed lane, whose hold
buffers give 67.3% utilization against the placed target of 56%, and now runs
it on the placed lane, where the specification states the target.
