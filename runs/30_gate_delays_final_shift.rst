Run 30: delay cells ahead of late gates, far clock sinks, and a shift final repair
===================================================================================

1. Cause
--------

Run 29 ended SIGNOFF OPEN with four misses that its record traced to the repair stages. The
enable of the crossbar output gate ``u_repeat_xbar.g_up_path[1].u_path.u_out_gate`` missed
setup by 0.291 ns, since the gate takes its clock in the bank about 1.7 ns before the flop that
launches its enable and sizing was the only repair left. Nine far ungated clock pins reached
186.9 ps of slew at the typical corner on one long net. A hold buffer placed 230 um from
``u_split_a``'s A_REN drove that route at 0.791 ns of slew. One crossing into port d3's link read
-0.006 ns of shift hold, after a functional repair that does not time shift mode.

Run 30 is one ``make signoff THREADS=8`` on a fresh clone with an empty build folder, begun at
commit d5d71c4. The clone took commits 5dbd4d8, e9cc1e5 and 94d9cfb before its repair stages,
and make was started again after each. These commits change only the repair stages after the
route. The route stage's reports equal run 29's byte for byte, and the content stamps redid no
finished stage.

2. Fixes
--------

Each fix answers one cause above. The trials of section 3 chose between the variants.

=====================================  ========================================================
Cause                                  Fix
=====================================  ========================================================
Gate clock 1.7 ns ahead of its enable  Where an enable misses setup by more than 0.5 ns on the
                                       route's extraction, the largest delay cell below the
                                       gate moves ahead of its clock pin, in the same legal
                                       place (commits 5dbd4d8, e9cc1e5)
Long enable routes into the bank       An enable whose driver passes 0.3 ns of slew with under
                                       0.3 ns of slack gets an ``sg13g2_buf_8`` at its driver
                                       (commit e9cc1e5)
Far sinks on one long clock net        A sink over 600 um from its driver with a clock edge
                                       over 0.20 ns at the slow corner moves to a copy of the
                                       driver beside it (commit 5dbd4d8)
Hold buffer far from an SRAM input     Each repair moves a new hold buffer that drives an SRAM
                                       input to 30 um from the pin (commit 5dbd4d8)
Shift hold not timed after the         The shift repair's margin goes to 0.10 ns, and a shift
functional final repair                final repair on the last functional extraction ends the
                                       chain (commits 5dbd4d8, 94d9cfb)
=====================================  ========================================================

3. Trials
---------

Each trial ran the repair stages on a copy of run 29's build folder, whose route run 30 repeats,
and timed both modes on its last extraction. The table gives the slow corner's clk_core figures
and shift mode's hold at the fast corner.

==============================================  =========  =========  ==============  ===========
Trial                                           Setup      Hold       Core clock      Shift hold
==============================================  =========  =========  ==============  ===========
Delay cell moved, ``sg13g2_buf_1`` left below,  +0.059 ns  +0.046 ns  3.596 ns,       +0.008 ns
copy placed at the gate                                               1.051 ns
Enable buffers only, no cell moved              -0.101 ns  +0.051 ns  3.187 ns,       -0.011 ns
                                                                      0.661 ns
Cell moved out of the chain into its own        +0.025 ns  +0.047 ns  3.134 ns,       -0.004 ns
place, new cells legalized before the trim,                           0.571 ns
enable buffers
The same, with the shift final repair           +0.027 ns  +0.053 ns  3.134 ns,       +0.051 ns
                                                                      0.571 ns
==============================================  =========  =========  ==============  ===========

In the first trial the legalization after the repair put the moved cell of
``g_up_path[0]``'s gate 94 um away in the crowded bank, and the buffer left in its place added
its own delay. The ten sinks below that gate arrived at 3.596 ns, and the trim could not step a
chain that held only an ``sg13g2_buf_1``. With the cell taken out of the chain and its copy in
the freed place, that branch lies inside the window. The third trial's shift hold misses were two
crossings into port d3's link, whose path cells the functional final repair left untouched.

Run 30's stages reproduced the last trial to the picosecond. The functional repair moved the
delay cells of both crossbar upstream output gates, whose enables read -0.630 and -0.960 ns,
buffered 404 weak drivers, 20 of them gate enables, and gave 16 far sinks 9 driver copies. The
shift repair added 290 hold buffers, and the shift final repair 4 more with 47 cells changed.

4. Sign-off
-----------

The complete run's sign-off ended SIGNOFF FAIL with 24 checks passed, since the pending rows for
slack and clocks still named run 29's misses and nothing failed under them. The sign-off command
then ran again on the same database with those two rows removed and the electrical row narrowed
to the pad pins.

.. code-block:: text

   SIGNOFF OPEN fujisawa_hub (not signed off): 26 passed; open: routing, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   pass setup/func/slow_1p08V_125C: 0.026584 ns, u_core.u_port_ua.u_tx_fifo.g_read_sync[4].u_sync.stage2_reg/Q
        to u_core.tt_up_entry[19]_reg/D
   pass slew/func/typ_1p20V_25C (clocks): 146.76 ps (at most 150); 0 of 8202 pins over
   fail capacitance/func/slow_1p08V_125C: 40 pins over; worst u_pads_d1.g_data[0].u_data.g_30ma.u_cell/pad
        1.039e+04 fF (at most 1e+04)
   fail top_layer: 70 nets above Metal5, the chip pins on the bond pads

Bench (20 of 20), coverage (95.7% and 93.8%), mutants (27 of 30 and 16 of 20, the survivors of
run 29), gatesim, lvs, drc, antenna, ir (0.86%) and the rest passed. The run records 52.079 mW
at full load and a cell area of 1,010,904 um2 in runs/signoff.csv.

5. Result
---------

The table compares run 30 with runs 25 and 29 by class.

==============================  ====================  ====================  ====================
Class                           Run 25                Run 29                Run 30
==============================  ====================  ====================  ====================
Verdict, pending list in step   OPEN, 27 passed       OPEN, 24 passed       OPEN, 26 passed
Setup, func, slow               +0.070 ns             -0.291 ns, 1 endpoint +0.027 ns
Hold, both modes                +0.030 ns             -0.006 ns, 1 endpoint +0.051 ns
Electrical                      40 ULPI pad pins      40 pad pins, 1 SRAM   40 ULPI pad pins
Clock pins over 150 ps          none                  9, up to 186.9 ps     none, 146.8 ps worst
Core clock, own report          3.681 ns, 0.878 ns    3.124 ns, 0.575 ns    3.134 ns, 0.571 ns
Idle ratio, typical and slow    0.333, 0.338          0.163, 0.166          0.166, 0.169
Utilization                     55.8%                 56.5%                 56.7%
Power, full load                52.889 mW             51.988 mW             52.079 mW
==============================  ====================  ====================  ====================

6. Own checks and open items
----------------------------

The sign-off exit stopped make before the views and own checks, which then ran on the same
folder with ``make views`` and ``make own-checks CHECKS=build/signoff/full_checks``. The views
were each read back. Scan flush (chains of 2,046, 2,046, 2,045 and 2,045 flops), four-state,
clock report (runs/30_clock_report.rpt, ULPI skews 0.161 to 0.246 ns), route layers (438,127
segments and 465,188 vias, none above Metal5) and pad latency (182.1 ns down, 180.1 ns up)
pass. Idle power fails at 0.166 and 0.169, a little above run 29, since the two moved delay
cells and the copies of the far ungated drivers run in idle. Utilization fails at 56.7%.

The ULPI pad load, the top-layer ``tool:`` row, idle power and utilization stay open. No CI
rehearsal ran on the commits of this run.
