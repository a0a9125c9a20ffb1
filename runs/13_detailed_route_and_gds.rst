Run 13: detailed route and GDS
==============================

1. Run
------

``flow/route.tcl`` ran on the global-route database of run 12 at 8 threads and took 31
minutes 45 seconds, 25 minutes of it in the router. The router's violations fell over five
passes as the table below gives.

=====  ===========
Pass   Violations
=====  ===========
0      21,462
1      2,582
2      1,958
3      20
4      0
=====  ===========

The routed wire is 3,563,455 um long with 420,643 vias. By layer it is 154,592 um on Metal1,
853,628 um on Metal2, 1,333,714 um on Metal3, 456,141 um on Metal4 and 765,378 um on Metal5,
with nothing above. ``runs/layout.png`` shows the routed chip.

2. Timing with extracted parasitics
-----------------------------------

One extraction with the kit's rules serves all corners. The functional constraints changed
between run 12 and this run. Inputs are now driven by ``sg13g2_buf_8`` in place of
``sg13g2_buf_4``, and ``port_power`` has output delays of -4.0 ns for both setup and hold,
so the pins may change no earlier than 4 ns after the launching edge. The tree and the
global route were repaired against the older constraints. The table below compares the
extracted figures with the global-route figures of run 12.

==========================  ==============  ==============
Item                        Global route    Extracted
==========================  ==============  ==============
clk_core setup WNS          -1.065 ns       -0.319 ns
clk_core setup TNS          -9.015 ns       -1.195 ns
clk_core hold WNS           -0.289 ns       -1.069 ns
clk_core register hold      -0.289 ns       -0.030 ns
ULPI setup WNS              -12.78 ns       -2.905 ns
clk_core clock skew         1.437 ns        1.210 ns
==========================  ==============  ==============

The worst setup path runs from ``u_core.u_descriptor_cache2.u_directory.g_entry[5].valid_reg``
into the input pins of ``u_core.u_cache2.u_macro``. The worst hold misses are the three
``port_power`` outputs, from 1.02 to 1.07 ns. They reach the pad 2.98 ns after the edge at
the fast corner, where the new budget asks for 4.05 ns, and no hold repair has yet run
against that budget:

.. code-block:: text

   0.985    0.985   clock network delay (propagated)
   1.431    2.981 v g_port_pads[2].u_pad_port_power.g_16ma.u_cell/pad (sg13g2_IOPadOut16mA)
   4.000    4.050   output external delay
  -1.069   slack (VIOLATED)

The table below gives the clock arrival at the sinks of each clock with extracted
parasitics, after the antenna rounds of section 3.

==========  ======  ==========  ==========  ==========  ==========
Clock       Sinks   Min         Mean        Max         Skew
==========  ======  ==========  ==========  ==========  ==========
clk_core    6266    1.752 ns    2.626 ns    2.965 ns    1.213 ns
clk_ua      317     1.610 ns    1.746 ns    1.850 ns    0.240 ns
clk_ub      317     1.531 ns    1.678 ns    1.789 ns    0.259 ns
clk_d1      343     1.619 ns    1.802 ns    1.975 ns    0.357 ns
clk_d2      339     1.373 ns    1.603 ns    1.767 ns    0.394 ns
clk_d3      343     1.661 ns    1.868 ns    1.982 ns    0.320 ns
==========  ======  ==========  ==========  ==========  ==========

Among registers, two paths into descriptor cache 1 and translator 1 miss hold by 30 and
22 ps. The shift path and the SRAM address paths that missed at global route now meet hold.
The ULPI data inputs still miss by up to 2.9 ns, since the stronger board driver still
charges the 10 pF load of the bidirectional pins.

3. Antennas
-----------

``check_antennas`` found 18 nets with violations on 20 pins after routing, such as
``net6683`` into ``rebuffer6683/A``, with a cumulative side area ratio of 160 on Metal3. The
route stage now repairs them in up to three rounds. Each round removes the filler cells,
places diodes, puts the fillers back and routes again, without legalizing the placement,
which would move routed cells.

That code was first run in a session of its own on the routed database, since the route
stage had been written without it. The table below gives its two rounds, which took 17
minutes together.

=====  =======  ===========================  ==================
Round  Diodes   Router violations by pass    Antenna nets after
=====  =======  ===========================  ==================
1      39       270, 34, 28, 0               2
2      5        50, 11, 6, 0                 0
=====  =======  ===========================  ==================

The repaired database replaced the routed one. Its extracted setup slack is -0.316 ns with a
total of -1.104 ns, its hold figures are those above, and the four chains trace on it from
each scan in pad to its scan out buffer with 1974, 1974, 1973 and 1973 flops and five
lockup latches each. No scan flop has its scan input or enable open.

4. GDS
------

``flow/gds.tcl`` wrote the final database and DEF, and ``flow/gds.py`` streamed the DEF with
the kit's cell layouts for the standard cells, I/O cells, bond pads and both SRAMs, and added
the seal ring over the full die. It found every cell's layout and no orphan cell, and took
about a minute. The kit's ``filler.py`` then filled the metal layers in 7 minutes 30 seconds,
with Activ and GatPoly left out. The stream of the repaired database has one top cell of
3193 x 1996 um, and its fill is given in the table below.

===========  ========  ==============
Layer        Shapes    Fill area
===========  ========  ==============
Metal1       104,326   855,061 um2
Metal2       146,858   1,129,332 um2
Metal3       70,175    525,485 um2
Metal4       108,940   746,425 um2
Metal5       114,788   830,483 um2
TopMetal1    21,785    1,089,250 um2
TopMetal2    18,608    930,400 um2
===========  ========  ==============

5. What failed or stayed unchecked
----------------------------------

The databases of runs 11 to 13 come from the RTL as it stood at the start of run 11. The RTL
changed twice and the constraints once while they were built, so ``make`` would rebuild
everything from synthesis. The stages from global route on were therefore run by the same
command lines that the Makefile uses, on those databases. The route stage with its antenna
rounds has not yet run as one script.

The KLayout rule decks, LVS and the stricter antenna deck for the SRAM pins were not run.
The antenna diodes beside the SRAM pins, which ``check_antennas`` cannot see, were not
added. Sign-off was not run on this database.
