Run 31: clean rebuild and the bidirectional pad load
====================================================

1. Cause
--------

Run 30's sign-off failed the electrical check on the 40 ULPI data pad pins, and only on them.
Its maximum capacitance report at the typical corner reads as follows.

.. code-block:: text

   Pin                                        Limit         Cap       Slack
   u_pads_d1.g_data[0].u_data.g_30ma.u_cell/pad 4834.520020 10374.008789 -5539.488770 (VIOLATED)
   u_pads_d1.u_stp.g_30ma.u_cell/pad    4531.709961 10000.000000 -5468.290039 (VIOLATED)
   g_port_pads[1].u_pad_port_power.g_16ma.u_cell/pad 4213.049805 10000.000000 -5786.949707 (VIOLATED)

Every pad pin is listed under ``[[timing.macro_pin]]``, so the sign-off command holds it to its
delay tables' range in place of its Liberty limit, which is 10 pF for every pad cell of the kit.
The output pads carry exactly the 10 pF board load and pass. The bidirectional data pads carry
10.374 pF at typical, 10.388 pF at slow and 10.363 pF at fast. At typical the excess is
0.374009 pF, the upper end of the ``fall_capacitance_range`` of the ``pad`` pin of
``sg13g2_IOPadInOut30mA``, so the timer counts the pin's own input capacitance into the load
that the same pin drives. No wire adds to it, since the chip pin lies on the pad. The cell's
tables already contain that capacitance, which is present while the cell drives, and no
bidirectional pad cell of the kit has tables beyond 10 pF.

2. Fix
------

The electrical row in signoff/pending becomes a ``tool:`` row with this reason, and a new own
check, ``make pad-load``, stands in. It reads the final database with the sign-off run's
extraction for each corner, one session per corner, and takes the timer's load at each
bidirectional pad pin less the pin's own Liberty capacitance at that corner. The result must
lie within the largest load that every delay and transition table of the cell's ``pad`` pin
reaches, read from the kit's Liberty. On run 30's database it passes on all 40 pins.

.. code-block:: text

   pass  40 bidirectional pad pins at the slow corner
   pass  largest board load 10.000 pF at u_pads_d1.g_data[0].u_data.g_30ma.u_cell/pad, within
         the tables' reach of 10 pF (timer's load 10.388 pF)

``make damaged-pad-load`` writes a copy of the constraints with 10.1 pF on ``ulpi_d1_data[0]``,
and pad-load fails on it at all three corners.

.. code-block:: text

   FAIL  u_pads_d1.g_data[0].u_data.g_30ma.u_cell/pad: board load 10.100 pF beyond the
         sg13g2_IOPadInOut30mA tables' reach of 10 pF
   pad_load: 2 failures at the slow corner

3. Run
------

Run 31 is ``make signoff THREADS=8`` on a fresh clone of commit 3ce4a1f with an empty build
folder, begun and ended by one make command. Commit 3ce4a1f changes no build input since run 30,
and the reports of its route and functional repair stages equal run 30's byte for byte.

4. Sign-off
-----------

The sign-off run ended SIGNOFF OPEN with 27 checks passed, and make went on through the views
and the own checks. The lock check passed, since the clone stood beside the lock folder, where
run 30's second sign-off run could not compare it.

.. code-block:: text

   SIGNOFF OPEN fujisawa_hub (not signed off): 27 passed; open: routing, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

The figures written to runs/signoff.csv equal run 30's. Bench (20 of 20), coverage (95.7% and
93.8%), mutants (27 of 30 and 16 of 20, the same seven survivors), gatesim, lvs, drc, antenna
and ir (0.86%) passed.

5. Result and own checks
------------------------

The table gives the items that changed from run 30's state.

==============================  ==========================  ==========================
Item                            Run 30                      Run 31
==============================  ==========================  ==========================
Verdict                         FAIL on stale pending rows, OPEN, 27 passed in the
                                OPEN, 26 passed when run    make run
                                again
Electrical row                  pending, ULPI pad load      ``tool:`` row, pad-load
                                                            stands in
pad-load, every corner          not run                     pass, 10.000 pF on 40 pins
==============================  ==========================  ==========================

Scan flush (2,046, 2,046, 2,045 and 2,045 flops), four-state, clock report (core 3.134 ns and
0.571 ns at the slow corner, ULPI skews 0.161 to 0.246 ns), route layers, pad latency (182.1 ns
down, 180.1 ns up) and pad-load pass. Idle power fails at 0.166 and 0.169 and utilization at
56.7%, as in run 30, and make ended with exit 2 for them. The views were built and each read
back. Setup (+0.027 ns), hold (+0.051 ns) and the top-layer ``tool:`` row are as in run 30.
