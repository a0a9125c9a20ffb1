Run 39: synthesis at one wire-load model
========================================

1. Cause
--------

Run 36's netlist held 97,305 instances against release 1.0's 57,710, for 5% more logic. ABC
picks its wire-load model from the slow library's selection table by the mapped area. Main's
repaired RTL maps to 329,619 um2 before buffering, past the table's step at 317,520 um2, so ABC
took the 100k model in place of release 1.0's 50k. The 100k model gives a fanout-one net 49.4 um
of wire at 0.9 fF/um, against 28.3 um at 0.5 fF/um, and ABC's buffering then met its delay
target with 39,174 sg13g2_buf_1 in place of 10,769.

The synthesis logs read as follows at ABC's first and last timing report.

::

  release 1.0  WireLoad = "50k"   Gates =  36125  Area = 312830.78  Delay = 43278.79 ps
               WireLoad = "50k"   Gates =  49267  Area = 424389.16  Delay =  9256.02 ps
  run 36       WireLoad = "100k"  Gates =  38071  Area = 329618.69  Delay = 108078.56 ps
               WireLoad = "100k"  Gates =  88681  Area = 776828.38  Delay = 17924.68 ps
  run 39       WireLoad = "50k"   Gates =  38071  Area = 329618.69  Delay = 44053.92 ps
               WireLoad = "50k"   Gates =  51966  Area = 446629.34  Delay =  9421.78 ps

2. Fix
------

Commit dc766eb writes a copy of the slow library under build/synth that names the 50k model as
its only one, and ABC maps with that copy. Commit 868728b names a congestion report in every
global route of the functional and shift final repairs, since the router keeps the last name it
was given and a later call without one wrote its markers through a stale name (ODB-0269).

3. Run
------

Run 39 is ``make signoff THREADS=12`` on a fresh clone of commit dc766eb with an empty build
folder. The functional final repair stopped on ODB-0269 in the global route after its diode
repair. The clone took commit 868728b and make was started again, and the content stamps
resumed it at the functional final repair. Once that stage's extraction had read -6.630 ns, the
run was stopped by hand ahead of the shift final repair.

The table gives the core clock in the functional mode at the slow corner at the end of each
stage, beside run 36, which had the same RTL and flow up to the shift repair.

=======================================  =======================  =======================
Stage                                    Run 36                   Run 39
=======================================  =======================  =======================
Synthesis, instances and buffers         97,305 and 55,924        60,590 and 19,209
Placement repair, estimates              -0.123 / -0.732 ns       -0.271 / -1.214 ns
Clock tree, estimates                    -0.043 / -0.075 ns       -0.022 / -0.097 ns
Global route, before the diodes          -1.722 / -282.6 ns       -1.081 / -39.18 ns
Global route, after the diodes           -1.739 / -215.1 ns       -5.678 / -747.3 ns
Detailed route                           -4.234 / -643.4 ns       -11.839 / -2,371 ns
Functional repair, estimates             -0.084 / -0.166 ns       +0.002 / 0 ns
Shift repair's extraction                -2.686 / -190.2 ns       -1.740 / -188.2 ns
Functional final repair, extraction      -1.753 / -59.67 ns       -6.630 / -950.9 ns
Standard cells, that stage               1,073,780 um2, 58.6%     1,097,151 um2, 59.4%
=======================================  =======================  =======================

The cell area is the stage's design area less the SRAMs' 816,456 um2, and the share is that of
cells and SRAMs in the core's 3,223,006 um2, as in the own check area-report. The fewer buffers of
synthesis did not lower the area. Global placement read 1,692,545 um2 of design area against
run 36's 1,695,373 um2, and the repairs on the routed chip then added more than in run 36.

4. Routes of the repairs
------------------------

The functional final repair resized 193 cells and could not meet setup on its estimates
(-1.305 ns). Its route then laid out the nets of the changed cells with detours, and the worst
path of its extraction runs from descriptor cache 2's owner flop through an sg13g2_nand2_2 on
0.422 pF and an sg13g2_nor3_2 on 0.484 pF of wire.

A trial on the stage's database took the wires off the 90 nets whose wire passed 2.5 times their
placement estimate and routed them again with the repairs' adjustments. The table gives what the
new extraction read.

====================================  =====================  =====================
Figure                                Before                 After
====================================  =====================  =====================
Setup WNS / TNS, core clock           -6.630 / -950.9 ns     -3.865 / -648.9 ns
Hold WNS, functional mode             -0.889 ns              -0.940 ns
Detoured nets, their wire             90, 19.2 pF            71, 15.0 pF
====================================  =====================  =====================

70 of the 71 detoured nets after the trial are nets that it had routed again. Of the 57 whose
names the database lookup found, 55 have every pin between x 1,250 and 1,700 um and y 750 and
1,150 um, where the channels cross at the die's center, and 48 span more north to south than
east to west. 29 of them have a pin between x 1,420 and 1,635 um and y 960 and 1,040 um, around
the gate bank's middle at 1,526.9 and 997.9 um, where placement puts the core clock's 113 gates with
their enable flops, and the tree stage their drivers and delay cells. A second route does not
take these nets straight, so the crossing has no room left for the repairs' routes. The same
place held run 36's detours (runs/37_repair_routes.rst). The fix belongs before the route, in
room around the gate bank and the crossing at placement or in fewer repairs there, and was not
tried.

5. Not run
----------

The shift final repair, the timing of both modes on the last extraction, the GDS, the sign-off
run, the hand-off views and the own checks were not run on run 39. The cause of the global
route's loss after the diodes, from -1.081 to -5.678 ns, was not traced. The shift repair's
global route inside its diode loop still passes no report name. It ran in runs 37 and 39 and
did not stop there.
