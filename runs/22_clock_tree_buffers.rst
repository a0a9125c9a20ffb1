Run 22: clock tree buffers sized to their loads
================================================

1. Cause
--------

Run 20 ends at 56.7% utilization, and the clock network rules its power. The tree builder, left
to choose from its buffer list, took ``sg13g2_buf_16`` for all 2,120 of its buffers, also where
one drives four flops, and added 577 dummy loads. The tree took 96,200 um2 of cells after the
tree stage, 3.0% of the core, and 16.4 mW of the workload's 25.7 mW of standard-cell power.

2. Trials at the tree stage
---------------------------

Each trial ran the tree stage from run 20's stitched database in a build folder of its own at
``THREADS=4``. The figures are read at the end of the stage, on placement estimates at the slow
corner.

======  ========  ========  ========  ========  ======  ============  ==============  =========  =====
Trial   Root      Segment   Leaf      Segment   Dummy   Cell area     Core insertion  clk_core   Hold
                                      length    loads   after stage   mean, max       setup      cells
======  ========  ========  ========  ========  ======  ============  ==============  =========  =====
Run 20  buf_16    buf_16    buf_16    100 um    yes     1,819,687     3.995, 4.232    -0.505     740
a       buf_16    buf_8     buf_4     100 um    yes     1,785,324     4.318, 4.542    -0.734     726
b       buf_16    buf_8     buf_8     100 um    yes     1,789,056     4.150, 4.373    -0.490     739
c       buf_8     buf_8     buf_4     100 um    yes     1,768,659     4.217, 4.468    -0.537     822
d       buf_8     buf_4     buf_4     100 um    yes     stopped       5.011, 5.217    not run    -
e       buf_8     buf_8     buf_4     200 um    no      1,754,118     3.862, 3.987    -0.378     367
f       buf_8     buf_8     buf_4     100 um    no      1,763,635     4.192, 4.411    -0.571     761
======  ========  ========  ========  ========  ======  ============  ==============  =========  =====

Trial d was stopped after the branch balancing, since ``sg13g2_buf_4`` segments put the core
insertion 0.8 ns above run 20. Trial e is the only one faster than run 20 to its latest sink,
because a 200 um segment costs one ``sg13g2_buf_8`` where 100 um segments cost two. It also
halves the hold cells of the stage and takes 65,600 um2 of cells out. The flow takes trial e, and
``make gds THREADS=8`` from run 20's placement repeats its tree stage to the same figures.

3. Repair on the routed tree
----------------------------

The first repair on the routed database (run 22a) trimmed the branches as in run 20 and ended at
3.535 ns of core insertion, over the bound of 3.5 ns. Two branches of 280 and 284 sinks were late.
Their mean arrivals lay inside the trim window, but their latest sinks did not, and the leaf
buffers of the tree that carries the clock gates and SRAMs reached slews of 0.28 ns on wires
hundreds of um long. The repair now sizes up each clock buffer whose output slew passes 0.15 ns
(25 buffers) before the trim, and the trim also steps down a branch whose latest sink passes
3.45 ns.

That database met the clock bounds, but the complete sign-off run found shift mode hold at
-0.020 ns on eight synchronizer first stages of port d1. The sized buffers also carry the core
clock to the test muxes, so in shift mode the ULPI domains launched earlier than the hold repair
after the tree had assumed. A new stage after the repair (flow/eco_shift.tcl) reads the shift
constraints in a session of its own, repairs hold with a margin of 0.05 ns and routes the touched
nets again.

::

    eco: 65 weak drivers buffered
    eco: 25 clock buffers sized up
    eco: 109 clock delay cells resized
    clk_core   setup WNS    0.041  TNS      0.000  endpoints  20699  hold WNS    0.001
    clk_scan   setup WNS    7.597  TNS      0.000  endpoints  24293  hold WNS   -0.020   (before)
    clk_scan   setup WNS    7.590  TNS      0.000  endpoints  24293  hold WNS    0.018   (after)

4. Results
----------

The run is ``make gds THREADS=8`` from run 20's placement with the flow of commit f931316, then
``make signoff THREADS=8``. The complete sign-off run ends as run 20 did.

::

    OPEN  slack        38 of 39 items passed, 196 s
        fail setup/func/slow_1p08V_125C: -3.1149 ns (at least 0), ulpi_ub_data[7] to
             u_core.u_port_ub.link_rdata[7]_reg/D; 84 of 16349 endpoints miss
    PASS  clocks       22 of 22 items passed, 328 s
    SIGNOFF OPEN fujisawa_hub (not signed off): 26 passed; open: routing, slack, electrical
    pass  utilization 54.8 % of the core (cells 949334 um2, macros 816456 um2, core 3223006 um2)
    FAIL idle_power_ratio 0.683 (at most 0.15): standard cells idle 12.321 mW, full load 18.030 mW

The table compares the final database with run 20. Clock figures come from the clock report at the
slow corner, power from sign-off's instance table, grouped by instance name and cell.

=================================  ============  ============
Item                               Run 20        Run 22
=================================  ============  ============
Cell area, final                   1,011,787     949,334 um2
Clock tree buffers, final          2,120         1,904
Clock tree buffer area, final      96,200        40,300 um2
Utilization, final                 56.7%         54.8%
clk_core setup, sign-off           +0.091 ns     +0.041 ns
Hold, both modes, sign-off         +0.032 ns     +0.018 ns
ULPI data input setup, sign-off    -2.9225 ns    -3.1149 ns
Core insertion, skew               3.437, 0.388  3.438, 0.593 ns
Power, workload                    60.719 mW     53.069 mW
Standard cells, workload           25.685 mW     18.030 mW
Standard cells, idle window        18.112 mW     12.321 mW
Idle ratio                         0.705         0.683
Clock buffers and balancing, idle  12.747 mW     6.989 mW
Flops and latches, idle            5.110 mW      5.089 mW
IR drop, worse rail                1.38%         0.96%
=================================  ============  ============

5. What failed or was not checked
---------------------------------

Utilization now meets its limit, with 0.2 points to spare. The core skew of 0.593 ns leaves 7 ps
to its limit, since the sized buffers made two large branches early inside themselves, which the
trim of branch means does not see. Shift mode hold has 18 ps. The ULPI data inputs read 0.19 ns
worse than in run 20, since the smaller root buffers of the ULPI trees bring the capture clock
earlier. They stay open for the board driver reason of the pending list.

The idle ratio improves only from 0.705 to 0.683, since the tree's power fell in both runs. In the
idle window the flops' own clock power (5.1 mW) is already 28% of the full-load figure, nearly
twice the limit, so no change of the tree alone can meet 15%. The gates that stay open in idle
are set by the RTL's enables, which are frozen.

The tree stage trials ran at ``THREADS=4`` and were judged on placement estimates. The functional
timing after the shift mode stage was read only by sign-off, not by the flow.
