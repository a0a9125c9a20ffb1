Run 11: scan chains and clock trees
====================================

1. Run
------

``make place``, ``make stitch`` and ``make cts`` ran at ``THREADS=8`` on the RTL that
gives each scan out net a tie cell. Placement took 9 minutes 43 seconds, stitching 1 minute
21 seconds and the clock tree with its repair 5 minutes 25 seconds. Timing is at the slow
corner for setup and at the fast corner for hold, with placement parasitics.

2. Scan chains
--------------

The four chains start at the input pins of the ``ulpi_d1_data[3:0]`` pads and end at the
pad test muxes of ``ulpi_d2_data[3:0]``. Each chain takes one slice of every clock domain,
cut along the domain's longer side, in the order d1, ua, core, ub, d3, d2, and runs through
each slice by nearest neighbour. A ``sg13g2_dllrq_1`` on the domain's root clock, with its
reset tied high, sits at each change of domain. The table below gives the chain lengths.

=======  =======  ========  ====  ====  =====  ====  ====  ====
Chain    Flops    Lockups   d1    ua    core   ub    d3    d2
=======  =======  ========  ====  ====  =====  ====  ====  ====
0        1974     5         85    78    1563   78    85    85
1        1974     5         85    78    1563   78    85    85
2        1973     5         85    78    1563   78    85    84
3        1973     5         84    79    1562   79    84    85
=======  =======  ========  ====  ====  =====  ====  ====  ====

No chain ends on a synchronizer stage. The floorplan's tie fanout repair had renamed each
scan out tie cell after its load, so the stitch script finds the tie in the fan-in of the
d2 pad's output pin and replaces it with a ``sg13g2_buf_2`` from the chain's last flop.
Electrical repair then added 1,441 buffers on 45 nets, nearly all of them the scan enable
tree that the fanout limit of 8 requires.

3. Clock trees
--------------

The tree builder found 116 clock roots and inserted 2,090 buffers, all ``sg13g2_buf_16``.
It put the 104 clock gates, the 11 SRAMs and the test muxes on a macro tree of their own and
delayed the register tree by a string of buffers to meet it, which places each gate high in
the tree. The table below gives the clock arrival at the sinks of each clock.

==========  ======  ==========  ==========  ==========  ==========
Clock       Sinks   Min         Mean        Max         Skew
==========  ======  ==========  ==========  ==========  ==========
clk_core    6266    2.397 ns    3.340 ns    3.815 ns    1.418 ns
clk_ua      317     1.777 ns    1.901 ns    2.000 ns    0.223 ns
clk_ub      317     1.838 ns    1.975 ns    2.084 ns    0.245 ns
clk_d1      343     1.903 ns    2.081 ns    2.256 ns    0.353 ns
clk_d2      339     1.592 ns    1.832 ns    1.991 ns    0.399 ns
clk_d3      343     1.903 ns    2.122 ns    2.236 ns    0.332 ns
==========  ======  ==========  ==========  ==========  ==========

Split by what lies between the pad and the sink, the core clock arrives as below.

===========================  ======  ===================
Sinks of clk_core            Count   Arrival
===========================  ======  ===================
Flops on the free tree       743     2.899 to 3.244 ns
Flops behind a clock gate    5512    2.797 to 3.815 ns
SRAM clock pins              11      2.397 to 2.727 ns
===========================  ======  ===================

4. Timing
---------

The table below compares the repaired placement with the database after the tree and its
repair, which added 1,165 hold buffers.

==========================  ==================  ==================
Item                        Placement (run 11)  After the tree
==========================  ==================  ==================
clk_core setup WNS          -0.149 ns           -1.596 ns
clk_core setup TNS          -0.895 ns           -4.592 ns
clk_core register paths     -0.149 ns           -0.021 ns
clk_core hold WNS           +0.039 ns           +0.029 ns
ULPI setup WNS              -14.39 ns           -12.75 ns
Design area with SRAMs      1,695,370 um2       1,806,133 um2
==========================  ==================  ==================

The worst core paths after the tree are the three ``port_power`` outputs. Their output
delay of 0 counts from the ideal edge, so the tree's 3.0 ns of latency and the pad's 4.5 ns
into 10 pF fall on them in full:

.. code-block:: text

   3.078 ^ u_core.u_descriptor_cache3.owner_reg/CLK (sg13g2_sdfrbpq_1)
  10.031 ^ g_port_pads[3].u_pad_port_power.g_16ma.u_cell/pad (sg13g2_IOPadOut16mA)
  -1.596   slack (VIOLATED)

The ULPI misses are not design paths. ``set_driving_cell`` in the functional constraints
applies to every input, the bidirectional data ports too, and those also carry the
``set_load`` of 10 pF of the outputs. The model then drives the board load from a
``sg13g2_buf_4``, which takes 10.1 ns at the port and gives the pad 12.9 ns of input slew:

.. code-block:: text

   9.000    9.000 v input external delay
  10.114   19.114 v ulpi_d3_data[5] (inout)
  10.477   29.591 v u_pads_d3.g_data[5].u_data.g_30ma.u_cell/p2c (sg13g2_IOPadInOut30mA)
 -14.578   slack (VIOLATED)

The driving cell belongs on the input-only ports, with an input transition of its own on the
bidirectional ones. The port budgets of ``port_power`` need the latency taken into account
as sign-off measures it. Both belong to the constraints, which this flow reads unchanged.

5. What failed or stayed unchecked
----------------------------------

The first clock summary gave clk_core 7,925 sinks and 2.223 ns of skew, since
``all_registers`` ignores case analysis and listed the ULPI flops behind the test muxes
under the core clock too. The summary now counts a sink only for a clock that reaches it.

The chains were not flushed in simulation, and the shift mode constraints were not timed.
Hold of the shift paths was repaired with the scan enable free in the functional clocks.
The skew of the gated branches, up to 1.0 ns among core flops, was left to timing repair.
