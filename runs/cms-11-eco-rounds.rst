cms-11: the top rebuilt with the sync pin east of the keep-out, two ECO rounds, stopped before sign-off
=======================================================================================================

The top was built again from synthesis on the flow of 67cb40e and 830455c, on
the lane of run lane-09 (scan outputs gated by ``test_mode``). Against
cms-10 it had:

* the ``sync`` pin on the south edge 1.0 um east of the keep-out, with the
  AXI pins from 2 um east of it (db73770), so that the ``sync`` path no longer
  rounds the keep-out;
* the ECO's repeaters every 60 um from a driver to its keep-out bridge, and
  clock buffers with more than 24 loads given a twin on the same input net
  (1b57164);
* fanout counted by the ECO script itself (67cb40e).

The database and logs of this run were lost with the machine when the
environment stopped during its final stage; the figures below are the ones
read from its reports while it ran, and no sign-off result exists for it.

Placement and route
-------------------

* Placement: WNS at SS +19.2 ps; the ``sync`` path +65.5 ps, straight from the
  pin.
* Hold stage: setup at SS -87.1 ps.
* Global route: no overflow, 858,825 um. First detailed route: 36.6 minutes,
  no violation.

ECO rounds
----------

Each round's sessions, before and after their repairs:

=========  ========================  =====================  =====================
Round      func FF (hold)            scan FF (hold)         func SS (setup, slew)
=========  ========================  =====================  =====================
1          -57.5 to +19.1 ps         -12.8 to +25 ps        -86.3 to +13.6 ps;
                                                            124 to 7 slew pins
2          -10.4 ps, 28 slew pins    -29.0 ps               -97.8 to +17.1 ps;
                                                            95 to 15 slew pins
=========  ========================  =====================  =====================

Round 1 split 6 clock leaves, bridged 76 nets round the keep-out and twinned
one clock buffer. Round 2's route ended with no violation, 892,474 um.

Each round's route brought back about as much as its sessions had mended:
-98 ps of setup at SS, -30 ps of hold at FF and about 95 slew pins. The route
session destroyed every wire and every global-route guide and routed the
whole top again, so nets that no repair had touched took new corridors. The
worst setup path after round 2's route ran inside bloom group 0
(``fixed_uncorrectable`` to ``old_capture[6]``), bridged west to east round
the keep-out, with 166 ps on the east bridge's net and 79 ps of clock skew
against it: the placer had spread group 0's logic on both sides of the
keep-out.

What came of it
---------------

* The route session now keeps the guides of every net that they still cover,
  and only nets made or moved by the repairs take a new global route
  (``flow/cms/eco.tcl``, route step), which is the next run's change.
* The stage-hash fault found on the way: ``CMS_ECO_ROUNDS=1 2`` on make's
  command line split into words, and the word ``2`` rehashed every stage and
  rebuilt the top from synthesis. The rounds are now read from the
  environment (830455c); the word splitting in the stage hashes is not
  mended.
