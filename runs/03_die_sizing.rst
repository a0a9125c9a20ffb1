Run 03: die size from the first full synthesis
==============================================

1. Derivation
-------------

The die is a computed setting of ``flow/floorplan.tcl``. It targets 52% utilization of
standard cells plus SRAMs over the core, as the specification asks, with the cell area
taken from the synthesized netlist after the ABC buffers are removed.

The expected placed cell area adds the scan replacement and the repair to the synthesized
area. Scan replacement turns each ``sg13g2_dfrbpq_1`` (48.99 um2) into ``sg13g2_sdfrbpq_1``
(63.50 um2), and each ``sg13g2_dfrbp_1`` (52.62 um2) into ``sg13g2_sdfrbp_1`` (68.95 um2), so
the setting allows 15.5 um2 a flop. Repair and tie cells were taken as 6% on top.

The ring depth from the die edge to the core is 350 um: the seal ring offset of 70 um, the
bond pad of 70 um, the pad cell of 180 um and a 30 um margin that holds the core ring. With
the die width W = 1.6 H, the core area is (1.6 H - 700)(H - 700), which is solved for H. The
core origin is then snapped to the site and row grid.

The table below gives the figures of this run.

=====================================  ==============
Item                                   Value
=====================================  ==============
Standard cells after synthesis         732,651 um2
Flops                                  8,781
SRAM macros                            816,456 um2
Standard cells expected after repair   920,882 um2
Core area for 52%                      3,341,035 um2
Die                                    3232 x 2020 um
Core                                   2531.04 x 1315.44 um
Expected utilization                   52.2%
=====================================  ==============

2. Floors
---------

Two floors hold the die from below. The pad ring needs 26 pads of 80 um on the south side
and 15 on the west side, each with at least a 5 um filler next to it, between corners of
180 um behind the 140 um of seal ring and bond pad. This gives 2887 um of width and 1920 um
of height. The macro plan needs two wings of two 416.64 um columns 40 um apart, a spine of
at least 300 um and the 140 um east band across, and two 140 um bands, three 191.34 um rows
and two channels of at least 120 um up. When the width floor binds, the height is lowered
to keep the core area, and the height floor is applied last.

In this run neither floor bound. In the bring-up run with empty units both did, and the
die of 2888 x 1920 um gave 31% utilization, which the floorplan check failed as it should.

3. Result
---------

The placed and repaired database held the figures below.

=====================================  ==============  ==============
Item                                   Expected        Placed
=====================================  ==============  ==============
Standard cells                         920,882 um2     925,574 um2
Utilization                            52.2%           52.3%
Spine between the wings                about 590 um    643.68 um
Channels between the rows              about 218 um    224.46, 232.02 um
=====================================  ==============  ==============

The channels and spine came to 48 to 52% local density and the bands to 44 and 45%, as the
floorplan check reports them.

4. Not checked
--------------

The 6% repair allowance rests on this one run, whose setup slack was -0.075 ns. A run that
misses timing by more grows the area further, and the clock tree adds to it after placement.
