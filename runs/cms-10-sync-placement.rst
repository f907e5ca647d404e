cms-10: the top rebuilt with flop names for the rtl check, the sync decision beside its pin and a wider ECO
========================================================================================================

The top was built again from synthesis at 0d18f56, on the lane of run lane-08,
with four changes against cms-09:

* Synthesis maps the unpacked arrays (``step``, ``counter``, ``window_count``
  and the other sketch arrays) to flops of their own in Yosys's canonicalize
  step (``flow/cms/array_flops.tcl``). Before, the memory passes widened each
  array into one word, its flops were named ``step[0][0]`` to ``step[0][19]``,
  and sign-off's rtl check could not pair them with the RTL's ``step[4][3]``.
* The registers that ``sync`` reaches in its cycle (13 registers and the 46
  cells that only they read) were moved beside the ``sync`` pin after global
  placement.
* The hold stage leaves 15 ps at FF instead of 40 ps.
* The ECO bridges every net whose wire rounds a corner of the keep-out, clock
  nets too, repairs slew with a 15% margin, leaves 25 ps of hold, and ends the
  stage early once a route is clean. This run took one ECO round
  (``make cms-final CMS_ECO_ROUNDS=1``) to leave time for sign-off.

Detailed routing ran on twelve threads and took 45 minutes, where cms-08's
took 85 on five. Global routing had no overflow, and both routes ended with
no violation.

Hold stage
----------

The first hold stage, with the old 40 ps margin and the scan sessions timing
the capture paths (``scan_en`` free since 9fb42cd), took setup at SS to
-362.1 ps::

   before: func SS hold WNS 57.8 ps, TNS 0.0 ps, setup WNS -362.1 ps, 85674 cells

The worst path ran from ``u_axi_regs.request_toggle`` (half clock) to
``u_epoch_ctrl.seed_term`` through 23 hold buffers, most of them put in the
shared part of the path by the func FF sessions for other endpoints, five by
the scan session. Each ps padded at FF costs about two at SS, and a session of
one corner sees no setup at SS. With 15 ps the stage added 8,550 cells where
it had added 25,700, and setup at SS came out at -178.1 ps::

   before: func FF hold WNS -78.1 ps, TNS -29983.0 ps, setup WNS 172.9 ps, 59985 cells
   after: func FF hold WNS 14.9 ps, TNS 0.0 ps, setup WNS 172.9 ps, 65828 cells
   before: scan FF hold WNS -64.9 ps, TNS -15440.9 ps, setup WNS 4598.7 ps, 65834 cells
   after: scan FF hold WNS 14.2 ps, TNS 0.0 ps, setup WNS 4598.7 ps, 68508 cells
   before: func SS hold WNS 12.2 ps, TNS 0.0 ps, setup WNS -178.1 ps, 68512 cells

ECO round
---------

::

   before: func FF setup WNS -70.6 ps, TNS -122.2 ps, hold WNS -137.4 ps, TNS -1883.4 ps, 64 slew violations
   after: func FF setup WNS -70.6 ps, TNS -122.2 ps, hold WNS 24.1 ps, TNS 0.0 ps, 64 slew violations
   before: scan FF setup WNS 4640.6 ps, TNS 0.0 ps, hold WNS -13.3 ps, TNS -49.2 ps, 63 slew violations
   after: scan FF setup WNS 4640.6 ps, TNS 0.0 ps, hold WNS 25.0 ps, TNS 0.0 ps, 63 slew violations
   before: func SS setup WNS -431.3 ps, TNS -25018.5 ps, hold WNS 18.0 ps, TNS 0.0 ps, 122 slew violations
   clock leaf nets split: 6
   keep-out nets bridged: 80
   after: func SS setup WNS -37.9 ps, TNS -145.1 ps, hold WNS 28.7 ps, TNS 0.0 ps, 9 slew violations

Sign-off
--------

The whole sign-off run (``signoff run signoff/lucca_cms.toml -j 8 --record``,
62 minutes, most of it in the DRC deck)::

   SIGNOFF FAIL lucca_cms (not signed off): 25 passed; failed: rtl, clocks; open: slack, electrical

======================  ==============================  ==============================
Item                    cms-09, three rounds            cms-10, one round
======================  ==============================  ==============================
setup at SS             -79.8 ps, 7 endpoints           -382.2 ps, 63 endpoints
hold at FF              -2.7 ps, 1 endpoint             -5.4 ps, 3 endpoints
slew over 200 ps, SS    27 pins, 252.7 ps worst         25 pins, 332.7 ps worst
fanout over 24          none                            2 clock buffers (26, 25)
core_clk port skew      pass                            192.1 ps at SS (limit 46.9)
rtl                     377 registers unproved          proved, but for the pending row
DRC, LVS, routing, IR   pass                            pass
power                   88.7 mW                         88.2 mW
======================  ==============================  ==============================

rtl fails only because its pending row has nothing left under it. Flat
timing (``make flat-timing``) gives setup -382.2 ps at SS and hold -5.4 ps
at FF in func and -12.7 ps in scan, and the flat clock report
(``make clock-report-cms CLOCK_STAGE=final``) gives 828.7 ps of core insertion
and 243.1 ps of core skew at SS, both at the moved registers.
``doc/cross_ratio.rst`` was left from run cms-09.

The sync move did not work
--------------------------

Every setup miss at SS comes from the moved registers. The worst path runs
from ``u_rotation.rot_lead[0]``, now beside the clock root, to the half
divider's next-level register at the root, but through a NAND that global
placement had put at the keep-out's east corner beside the lead count's old
place. The data goes round the keep-out and back, and so does the clock of the
moved registers, whose leaf buffer also stayed east of the keep-out::

   eco_keepout_E_7744164/Y (BUFx12_ASAP7_75t_L)        0.6532   (clock)
   u_rotation.rot_lead[0]$_SDFFE_PP0N_/CLK             0.8281
   eco_keepout_E_7344155/Y (BUFx4_ASAP7_75t_SL)        1.1074
   _38539_/Y (NAND2x2_ASAP7_75t_SL)                    1.1737
   eco_keepout_W_6544141/Y (BUFx4_ASAP7_75t_SL)        1.3237
   u_clocking.u_half_divider_next.u_flop/D             1.3688   slack -0.3822

The pin's own path got short, and so at FF its registers, clocked 270 ps after
the reference register of the pin's input delay, needed eight hold buffers,
which cost 228 ps at SS. The lead count also moved about 300 um from the north
lanes. The move was taken out of the flow again (ead8bce). The lead count has
to be placed before global placement, with the logic that it drives, for
example in a region beside the pin, and the reference of the ``sync`` input
delay has to be read at both corners before its hold is padded.

What else was learnt
--------------------

* The rtl check proves the routed top equal to the RTL. Its only failure is
  the pending row, which now has nothing under it.
* The keep-out bridge itself breaks the slew limit where the driver stands
  far from the corner that it is bridged to (``eco_keepout_W_3044085/A``,
  333 ps at SS). A bridge has to start at the driver's side of the corner and
  buffer the stretch up to it.
* Two clock tree buffers drive 26 and 25 loads against the SDC's 24.
* The scan shift through all 20 chains and the divider run pass on the routed
  netlists, and the divider run's bad input fails. The four-state run fails
  only on ``scan_out``, as before.
* ``make checks`` on the final databases passes: SLVT share (worst the lane,
  18.6% of cells), routed layers, IR sum (worst VSS, 1.508%), the bloom loop
  (5 core cycles in all 8 macros) and the PHY registers (10.6 um at worst).
  The top's floorplan and chain check passes (47 of 47). The bad-input twins
  and ``make handoff`` were not run on this database.
