lane-08: the lane's scan hold sessions time the registers behind the clock gates
================================================================================

The hold script that both levels share left ``scan_en`` held at 1 in its scan
sessions, where OpenSTA passes no clock edge through an ICG whose test enable
is held, so the registers behind the lane's two clock gates had no hold repair
in scan. The script now leaves ``scan_en`` free in scan, and the lane was
built again from its hold stage, with its synthesis, placement and tree
unchanged from run lane-07. Its whole ``signoff run`` passes (SIGNOFF PASS,
28 checks).

The hold stage's sessions::

   before: func FF hold WNS -50.5 ps, TNS -14211.2 ps, setup WNS 237.4 ps, 7845 cells
   after: func FF hold WNS 14.9 ps, TNS 0.0 ps, setup WNS 233.5 ps, 10877 cells
   before: scan FF hold WNS 0.7 ps, TNS 0.0 ps, setup WNS 4789.5 ps, 10877 cells
   after: scan FF hold WNS 15.0 ps, TNS 0.0 ps, setup WNS 4789.5 ps, 10881 cells

The scan session added four buffers. The sign-off figures are within 2% of
lane-07's (the run's record check):

=============================  ===============  ===============
Item                           lane-07          lane-08
=============================  ===============  ===============
setup at SS                    +99.0 ps         +98.8 ps
hold at FF                     +11.0 ps         +9.5 ps
placed cells                   10,551           10,553
power                          0.98 mW          0.975 mW
IR drop                        0.19%            0.19%
core insertion at SS / FF      253 / 144 ps     253.5 / 145.0 ps
quarter insertion at SS / FF   323 / 185 ps     322.9 / 184.8 ps
=============================  ===============  ===============

The clock figures are ``make clock-report-lane CLOCK_STAGE=final``, which
passes at both corners (worst cross-ratio pair 86.3 ps at SS). The build took
20 minutes from the hold stage on six threads, and sign-off 31 minutes on
four.
