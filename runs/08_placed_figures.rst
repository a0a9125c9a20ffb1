Run 08: placed and repaired chip
================================

1. Run
------

``make place THREADS=8`` ran every stage from synthesis to the repaired placement on the RTL
of that moment, with a placement density of 0.70 and the removal of rebuffer chains from
run 07. It took 18 minutes 22 seconds. Timing is at the slow corner for setup and at the
fast corner for hold, with ideal clocks, placement parasitics and the 5% derate of the
functional constraints.

2. Design figures
-----------------

The table below gives the size of the placed design.

=====================================  ==============
Item                                   Value
=====================================  ==============
Instances after synthesis              55,337
Logic cells, as the size check counts  37,792
Flops, all scan flops after placement  7,869
Standard cells placed                  50,259
Standard cell area                     867,330 um2
SRAM area                              816,456 um2
Die                                    3192 x 1995 um
Core                                   2491.20 x 1288.98 um
Utilization of the core                52.4%
Hold buffers                           960 cells, 6,967 um2 (0.8%)
=====================================  ==============

3. Timing
---------

The table below gives the worst slack of each clock after repair.

==========  ============  ============  ============
Clock       Setup WNS     Setup TNS     Hold WNS
==========  ============  ============  ============
clk_core    -0.157 ns     -2.125 ns     +0.036 ns
clk_ua      +0.638 ns     0             +0.161 ns
clk_ub      +0.206 ns     0             +0.158 ns
clk_d1      +0.433 ns     0             +0.163 ns
clk_d2      +0.392 ns     0             +0.154 ns
clk_d3      +1.107 ns     0             +0.152 ns
==========  ============  ============  ============

Setup met after the second setup pass (``final ... 0.004``) and fell back to -0.157 ns after
hold repair and legalization. The worst paths of run 08 run from the
receive FIFO read pointers of ``u_port_ua`` to the registers behind ``cache_answer_length``
and to the descriptor caches, through more than 30 gates and one net of about 0.1 pF:

.. code-block:: text

   1    0.099    1.492    1.242    2.962 ^ _55092_/Y (sg13g2_o21ai_1)
   2    0.087    0.131    0.546    3.508 ^ wire3191/X (sg13g2_buf_8)
                                     8.217 ^ u_core.cache_answer_length[25]_reg/D (sg13g2_sdfrbpq_1)
                           -0.375    8.060   library setup time
                                    -0.157   slack (VIOLATED)

The ULPI paths are the combinational releases from each ``ulpi_X_dir`` pad to the data pad
enables, held to their bound of 24.167 ns.

4. Floorplan check and congestion
---------------------------------

The floorplan check passed every rule. It reported these local densities:

==============================  ==========
Region                          Density
==============================  ==========
Spine                           54.6%
South band                      42.0%
North band                      30.8%
South channel, west and east    50.0%, 55.6%
North channel, west and east    56.4%, 52.8%
==============================  ==========

A global route of this database in a scratch session found no overflow on any layer, with
29% use of Metal2, 29% of Metal3 and 12.5% over all layers. Its setup slack with global-route
parasitics was -0.605 ns and its total -8.335 ns.

5. Trial that failed
--------------------

A further setup pass with legalization after hold repair, tried on this database in a scratch
session, made the worst slack worse (-0.16 to -0.44 ns) though the total improved (-2.13 to
-0.90 ns). It was not taken into the flow.

6. Open
-------

The north band holds only 30.8% and the placement in ``placement.png`` leaves the north
band and the east band behind ports d1, d2 and d3 mostly empty, since the placer pulls those
``ulpi_port`` cells toward the spine. The plan places each ``ulpi_port`` in the band behind
its pads, which needs a region for each port, not yet written. Setup misses by 0.157 ns before
the clock tree. The remove step was given 82 chain links and reported 128 buffers removed,
which was not traced further.

The database was built by the scripts as they stood when the run started. Comments changed
afterwards, and the SRAM size in the floorplan and macro stages is now read from the LEF in
place of typed figures. A scratch run of floorplan, pads and macros on the same netlist gave
the same die and the same macro positions.

7. Confirmation run 10
----------------------

``make place THREADS=8`` was run again with the final scripts on the RTL of that moment
(55,186 instances, 37,694 logic cells, 7,894 flops). It took 11 minutes 23 seconds, found 51
rebuffer chain links, and inserted 957 hold buffers. The die came to 3193 x 1996 um and the
floorplan check passed every rule, at 52.3% utilization with 869,566 um2 of cells. The
worst paths are in ``run10_setup_paths.rpt``, and ``placement.png`` shows this database.

==========  ============  ============  ============
Clock       Setup WNS     Setup TNS     Hold WNS
==========  ============  ============  ============
clk_core    -0.074 ns     -0.193 ns     +0.032 ns
clk_ua      +1.783 ns     0             +0.162 ns
clk_ub      +0.069 ns     0             +0.161 ns
clk_d1      +0.604 ns     0             +0.158 ns
clk_d2      +0.556 ns     0             +0.154 ns
clk_d3      +0.966 ns     0             +0.161 ns
==========  ============  ============  ============

Its five failing endpoints start at ``u_port_d2.u_rx_fifo.read_binary[1]_reg``,
``u_transaction_translator1.u_slot_table.state_q[9]_reg`` and
``u_port_ua.u_rx_fifo.read_binary[0]_reg``, and end in translator 2, translator 1 and
descriptor cache 2.
