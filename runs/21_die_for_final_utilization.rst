Run 21: die sized for 52% of the final database (not kept)
==========================================================

1. Cause and trial
------------------

Run 20 ends at 56.7% utilization. The floorplan sizes the die from the synthesized cell area with
a growth of 1.06 for scan and placement repair, and meets 52% at placement (52.3%). The tree, the
branch balancing cells, the repairs and the hold cells then add another 17% of cell area.

This run set the growth factor to 1.24, the ratio of run 19's final cell area to its synthesized
area with scan, so that the die holds 52% at the end. The die grew from 3194 by 1997 um to 3291 by
2057 um, and the core from 3.223 to 3.505 mm2. The run reused run 20's netlist and ran the flow
from the floorplan at ``THREADS=6`` in a separate build folder. Its repair on the routed database
first kept the hold margin of 0.05 ns, which left SRAM data inputs at -0.015 ns once extracted,
and was run again with 0.10 ns.

2. Results
----------

The stage figures of clk_core at the slow corner are below, against run 20.

=============================  ===========  ===========
Stage                          Run 20       Run 21
=============================  ===========  ===========
Placed, repaired               -0.062 ns    -0.043 ns
Clock tree                     -0.505 ns    -0.071 ns
Global route                   -0.420 ns    -0.775 ns
Route, extracted               -0.579 ns    -0.761 ns
Repair, setup and hold         +0.091,      +0.027,
                               +0.045 ns    +0.054 ns
Hold buffers                   229          239
Placement utilization          52.3%        46.6%
Final utilization              56.7%        52.6%
Power, workload                60.719 mW    60.288 mW
IR drop, worse rail            1.38%        1.42%
=============================  ===========  ===========

Global route read worse than on the smaller die, where weak single-drive gates fed the longer
nets between the SRAM rows. The complete sign-off run ended with a failure and two more misses.

::

    fail hold/shift/fast_1p32V_m40C: -0.028397 ns (at least 0), u_core.u_port_d1.u_link.ready_reg/Q
         to u_core.u_port_d1.u_ready_sync.stage1_reg/D; 1 of 16344 endpoints miss
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    SIGNOFF FAIL fujisawa_hub (not signed off): 24 passed; failed: drc; open: routing, slack, electrical

3. Decision and what was not checked
------------------------------------

The specification's floorplan defines utilization at placement, and the floorplan check that CI
runs on the placed database holds it within 3 points of 52%. Run 21 fails that check at 46.6%,
fails the global TopMetal2 density rule on the larger die, and misses hold in shift mode. The flow
keeps the growth factor of 1.06, and run 20 stays the reference. The own checks other than the
area report were not run on this database.
