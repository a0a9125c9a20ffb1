Run 05: repair of the mode pins and register names
==================================================

1. Cause
--------

After run 03 the electrical report still held 245 violations, and 101 of them were the
``SCE`` pins of the clock gates and the select pins of the ULPI test muxes:

.. code-block:: text

   u_pad_scan_en.u_cell/p2c                1.20    6.39   -5.19 (VIOLATED)
   u_core.u_port_d2.u_rx_fifo.u_write_gate.u_cell/SCE    2.51   11.75   -9.24 (VIOLATED)
   u_core.u_clock_reset.g_ulpi_clock[3].u_mux.u_cell/S    2.51    5.73   -3.22 (VIOLATED)

The functional constraints hold ``test_mode`` and ``scan_en`` at 0 by case analysis, and
``repair_design`` leaves a net with a constant value unbuffered. Each of these nets runs from
one input pad to every clock gate or every test mux on the die. A scratch session on the
database of run 03 with the case analysis removed buffered both nets (27 buffers in 6 nets)
and left 48 violations, all on the pad pins of the output pads at the 10 pF board load.

The paths of run 03 also named registers by number (``_101904_``), so a path could not be
traced to its RTL.

2. Fix
------

The repair stage now removes the case analysis on the two mode pins for ``repair_design``
alone and sets it again before timing repair. The synthesis script names each flop after the
register it holds (``rename -wire -suffix _reg``), so the worst path now reads
``u_core.u_port_d1.u_rx_fifo.read_binary[1]_reg`` to ``u_core.u_descriptor_cache1.committed_q[7]_reg``.

3. Figures
----------

The RTL changed between the two runs (8,781 and 7,848 flops), so the timing figures are not
a comparison of the fix. The electrical figures are.

=====================================  ==============  ==============
Item                                   Run 03          Run 05
=====================================  ==============  ==============
Slew, capacitance, fanout violations   245             99
Of these on output pad pins            96              96
Mode pin loads over the slew limit     101             0
Setup WNS, clk_core, slow corner       -0.075 ns       -0.124 ns
Hold WNS, fast corner                  +0.040 ns       +0.041 ns
=====================================  ==============  ==============

The three violations left besides the pads exceed the 2.51 ns slew limit by 0.01 ns.

4. Not checked
--------------

The output pad pins stay over their Liberty limits at the board load. The specification's
limits file is held to ``[[timing.macro_pin]]`` entries for them, which are the integrator's.
