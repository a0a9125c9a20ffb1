Run 12: global route
====================

1. Run
------

``flow/global_route.tcl`` ran on the clock tree database of run 11 at 8 threads. The first
attempt stopped in pin access with ``DRT-0302 Unsupported multiple pins on bterm clk``. The
pad stage gives each of the 74 chip pins two shapes on TopMetal2, one over the bond pad and
one over the pad cell's pin, and the router takes one shape a pin only. The stage now keeps
the larger shape, over the bond pad, ahead of global routing.

A second attempt routed without overflow but read hold at -0.307 ns, where the tree's
database had +0.029 ns. The routed clock wires move the arrivals, so hold repair now runs
again on the global-route parasitics, with the scan enable free, before antenna repair.

2. Congestion
-------------

Signals route on Metal1 to Metal5, with the capacity of Metal2 cut by 0.65, Metal3 by 0.5 and
Metal4 and Metal5 by 0.15. The table below gives the use of each layer. No layer overflows,
and the incremental routes after repair, antenna diodes and filler cells added none.

========  ===========  ========  =======  ==========
Layer     Resource     Demand    Use      Overflow
========  ===========  ========  =======  ==========
Metal1    686,547      31,274    4.56%    0
Metal2    327,444      108,151   33.03%   0
Metal3    563,390      177,712   31.54%   0
Metal4    807,512      63,710    7.89%    0
Metal5    964,311      106,727   11.07%   0
Total     3,349,204    487,574   14.56%   0
========  ===========  ========  =======  ==========

The total wire length is 4,739,767 um over 55,404 nets. Antenna repair inserted 114 jumpers
and 107 diodes in three rounds and ended with no violation. 245,872 filler cells close the
rows, which brings the design area to 1,808,363 um2 (56%).

3. Timing
---------

The table below compares the tree's database with global-route parasitics before and after
the second hold repair. The ULPI setup misses are those of run 11, caused by the driving
cell on the bidirectional ports.

==========================  ==============  ==============  ==============
Item                        After the tree  Global route    After repair
==========================  ==============  ==============  ==============
clk_core setup WNS          -1.596 ns       -1.065 ns       -1.065 ns
clk_core register paths     -0.021 ns       -0.497 ns       -0.497 ns
clk_core setup TNS          -4.592 ns       -8.940 ns       -9.015 ns
clk_core hold WNS           +0.029 ns       -0.307 ns       -0.289 ns
clk_d3 hold WNS             +0.061 ns       -0.008 ns       +0.041 ns
==========================  ==============  ==============  ==============

The worst register path runs from ``u_core.u_descriptor_cache2.owner_reg`` to
``u_core.tx_entry[37]_reg``. Hold repair fixed 97 of 101 endpoints and stopped with
``RSZ-0064``. The four left are these:

.. code-block:: text

   -0.289  u_core.u_clock_reset.g_overcurrent[0].u_sync.stage1_reg -> u_core.u_descriptor_cache1.device_count_q[4]_reg/SCD
   -0.089  u_core.split_b_addr[1]_reg -> u_core.u_split_b.u_macro
   -0.069  u_core.split_b_addr[0]_reg -> u_core.u_split_b.u_macro
   -0.039  u_core.u_transaction_translator1.u_buffer_access.periodic_word_q[0]_reg -> u_core.u_descriptor_cache1.device_count_q[2]_reg

The first is a shift path from a synchronizer's first stage into a flop behind a clock gate,
with 0.58 ns of skew between them at the fast corner.

4. Decision
-----------

With no overflow and the register paths within the 0.6 ns by which global-route parasitics
read worse than extraction, detailed routing was started on this database. The four hold
misses were left open, to be read again on extracted parasitics.
