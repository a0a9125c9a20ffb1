Run 07: placement density and rebuffer chains
=============================================

1. Cause
--------

Run 06 missed setup on ``clk_core`` by 0.278 ns with 4.153 ns of total negative slack. Its
worst paths start at the read pointers of the receive FIFOs and end in the descriptor caches
and translators, and each carries a long net on a weak gate:

.. code-block:: text

   1    0.106    1.447    1.231    4.390 v _49070_/Y (sg13g2_nand3_1)
   2    0.093    0.123    0.551    4.942 v wire3381/X (sg13g2_buf_8)

The placement of run 06 was spread evenly. The floorplan check gave 46 to 50% local density
in the spine, the bands and every channel, since the target density of 0.60 lay just above
the minimum feasible density of 0.58. A global route of the run 05 database in a scratch
session, with the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, showed room
to pack the logic closer:

.. code-block:: text

   Metal2          323787        108926           33.64%             0 /  0 /  0
   Metal3          558419        179780           32.19%             0 /  0 /  0
   Total          3303954        475796           14.40%             0 /  0 /  0

2. Trial
--------

Placement and repair were rerun in a scratch copy on the power-grid database of run 06,
with only the target density raised to 0.70. Total negative slack fell from 4.153 to 1.229 ns,
and setup repair stood better at every step (-1.267 ns against -1.800 ns after 440 moves),
but the worst slack fell to -0.679 ns. That path held 32 single-fanout ``rebuffer`` cells in
series, which setup repair had strung and then failed on:

.. code-block:: text

   1    0.009    0.068    0.125    4.366 ^ rebuffer6741/X (sg13g2_buf_1)
   1    0.006    0.052    0.129    4.495 ^ rebuffer6740/X (sg13g2_buf_1)
   ...
   2    0.162    1.018    0.761    7.989 ^ rebuffer6536/X (sg13g2_buf_1)

Removing the 32 links and repairing setup once more, in a second scratch session, met setup:

.. code-block:: text

   chained rebuffers: 32 of 275
   [INFO RSZ-0026] Removed 32 buffers.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   chained rebuffers after: 0
   wns max 0.00

3. Fix
------

The placement density is now 0.70. The repair stage finds every ``rebuffer`` cell that is
driven by another one through a net with a single load, removes them and repairs setup once
more, before hold repair.

4. Figures
----------

The table below compares the three placements of the run 06 netlist at the slow corner.

=====================================  ==============  ==============  ==============
Item                                   Density 0.60    Density 0.70    0.70, chains out
=====================================  ==============  ==============  ==============
Setup WNS, clk_core                    -0.278 ns       -0.679 ns       0.000 ns
Setup TNS, clk_core                    -4.153 ns       -1.229 ns       0.000 ns
Hold WNS, fast corner                  +0.035 ns       +0.043 ns       not rerun
=====================================  ==============  ==============  ==============

The last column was taken after hold repair had already run, so its hold slack was not
measured again. The full run 08 applies both changes in the order of the flow.
