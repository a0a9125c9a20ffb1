Run 40: room around the gate bank
=================================

1. Cause
--------

Placement puts every clock gate of the core clock, with its enable flops, into one bank in the
middle of the spine at 1,526.9 and 997.9 um. The bank's cells were set down after global
placement among the cells that it had already put there, and the detailed placement then packed
both. The cell density of run 39's placement, measured over the boxes below, was 90.6% on the
bank's rows and 81.1% in the band around them, against 41% in the spine north and south of the
crossing. The tree stage added the gates' drivers and delay cells at the same place, and the
repairs on the routed chip found no room there for their routes (runs/39_wire_load_rebuild.rst,
section 4).

2. Fix
------

Commit a394442 runs a second global placement, begun from the first, after the bank's cells have
been placed and fixed. The other cells move off the bank's rows at the same density target.

3. Run
------

Run 40 ran ``make global-route THREADS=12`` on a fresh clone of commit 328f717 carrying the
change of commit a394442, with the synthesis, floorplan, pads, macros, scan and power grid stages
copied from run 39's build, whose inputs are the same. The clone then took commit a394442, whose
placement script differs only in the wording of the new comment, and ran ``make eco
THREADS=12``. The stage databases up to the global route were touched first, so that the
stamps, which hold the new text, did not redo those stages.

The table gives cell density, the sum of the standard cells' area with their centers in each box
over the box's area, and the core clock's timing in the functional mode at the slow corner on
each stage's own parasitics.

============================================  ===================  ===================
Figure                                        Run 39               Run 40
============================================  ===================  ===================
Placement, bank rows, x 1,420 to 1,635 um,    90.6%                83.0%
y 960 to 1,040 um
Placement, band, same x, y 900 to 1,100 um    81.1%                66.5%
Placement, crossing, x 1,250 to 1,700 um,     57.0%                53.7%
y 750 to 1,150 um
Placement, legalized wire length              2,917,141 um         2,720,225 um
Placement repair, setup WNS / TNS             -0.271 / -1.214 ns   -0.021 / -0.040 ns
Clock tree, setup WNS / TNS                   -0.022 / -0.097 ns   -0.035 / -0.081 ns
Global route, band density                    94.3%                86.5%
Global route, crossing density                68.6%                64.4%
Global route, before the diodes               -1.081 / -39.18 ns   -0.815 / -26.10 ns
Global route, end of stage                    -5.678 / -747.3 ns   -0.817 / -26.37 ns
Global route, hold WNS                        -0.774 ns            -0.062 ns
Global route, core clock skew                 1.647 ns             0.722 ns
Detailed route, setup WNS / TNS               -11.839 / -2,371 ns  -1.589 / -50.35 ns
Functional repair, estimates, setup / hold    +0.002 / +0.050 ns   +0.100 / +0.050 ns
Functional repair, weak drivers buffered      699                  367
============================================  ===================  ===================

The bank's own rows stay full, 96.2% at the global route against run 39's 93.2%, since the tree
stage puts its drivers and delay cells into the gaps beside the gates. The band around them still
reads 86.5% at the global route, and the repairs' routes found room in it (section 4).

4. Repairs on the routed chip
-----------------------------

The same clone then took commit 5c92f05, which names the congestion report of the shift
repair's diode loop, and ran ``make signoff THREADS=12`` from the shift repair on. The table
gives each repair on the routed chip. Setup and hold are the core clock's at the slow and fast
corners on the stage's own extraction, in the mode that the stage repairs.

==================================  ==========================  ============================
Stage                               Changes                     Its extraction
==================================  ==========================  ============================
Shift repair                        63 hold buffers, 760 cells  shift hold -0.196 ns
                                    new, resized or moved, 8
                                    detoured nets routed again
Functional final repair             4 cells resized, 28 new,    setup +0.093 ns, hold -0.087
                                    resized or moved            ns on a scan input
Shift final repair (first)          reset pad buffered at       shift hold +0.053 ns
                                    1.033 ns, 5 hold buffers
==================================  ==========================  ============================

The shift repair's extraction read -0.149 ns of setup in the functional mode, which the
functional final repair took to +0.093 ns by sizing alone. Its hold repair could not lift
``u_hub_a.u_microframe_timer.count_low[1]_reg/SCD``, whose clock arrived 0.45 ns after its
launching flop's at the fast corner. The first shift final repair lifted it with hold buffers,
and in the final one the clock leaf section moved that clock and left no hold violation.

The shift final repair first ran without the clock leaf section of section 5. The final timing
read setup +0.085 ns and hold +0.053 ns in both modes. The sign-off run of the layout's groups
on that database passed slack, and failed on three clock faults.

- Two far copies of the functional repair hung on nets of port d3's tx storage tree that already
  had eight loads, so ``clkbuf_2_1_0`` and ``clkbuf_2_2_0`` of that tree read a fanout of 9.
- 12 clock pins read up to 164.79 ps of slew at the typical corner, against 150 ps. Six hang on
  ``clkbuf_1_0_1`` of the core's far ungated group, which stood 832 um from all of them, and six
  on ``clkbuf_5_0__f`` of ub's tx storage tree, 421 um from all of them.
- The own clock report read a core skew of 0.963 ns. Its two latest sinks, at 3.429 ns, hung on
  the far copy ``clkbuf_far_14`` beside the far group's west sinks, which was fed over 1,090 um of
  wire from ``clkbuf_1_1_0`` of that group, a driver of four far copies and 0.519 pF.

5. Clock leaves
---------------

Commit c3de380 adds a section to the shift final repair, ahead of its hold repair, in three
steps. A far copy on a net with more than eight loads gets a feed of its own, a copy of the full
net's driver beside it on the net above. A clock buffer whose loads are all register clock pins,
one of them past 0.20 ns of slew at the slow corner, moves to its sinks' centroid. Clock pins read
1.40 times their typical slew at the slow corner in this run, so 0.20 ns stands for 143 ps at the
typical corner. A far copy whose sinks lie within 300 um of a moved leaf, under the same gate or
ungated root and within the fanout limit, hands its sinks to that leaf and is removed.

A first variant, commit 2d0e25f, moved the far copies on full nets to the net above. That loaded
the first level of port d3's tx storage tree with two long wires, and the own clock report read
a core skew of 0.628 ns with d3's storage flops latest at 3.095 ns. Run 40 keeps the feed of
commit c3de380, whose stage ran on a copy of the build with the script of that commit and was
copied into the clone's build before the GDS.

The section fed the two far copies, moved ``clkbuf_5_3__f`` and ``clkbuf_5_0__f`` of ub's tx
storage tree 412 and 421 um and ``clkbuf_1_0_1`` of the far group 832 um, and merged
``clkbuf_far_14`` into ``clkbuf_1_0_1``. The hold repair after it found no violation, and the
stage routed the six changed cells with no violation and no antenna left.

The table compares the two versions of the shift final repair on their own final databases.
Timing comes from the final timing of the flow, the core clock from the own clock report at the
slow corner, and clock pin slew and fanout from the sign-off runs of section 4 and section 6.

=======================================  ===================  ===================
Figure                                   Without the section  Run 40
=======================================  ===================  ===================
Setup WNS, both modes                    +0.085 ns            +0.081 ns
Hold WNS, both modes                     +0.053 ns            +0.053 ns
Core clock insertion                     3.429 ns             3.019 ns
Core clock skew                          0.963 ns             0.553 ns
Clock pins over 150 ps, typical          12, to 164.8 ps      none
Clock buffers over a fanout of 8         2                    none
Utilization                              57.8%                57.8%
=======================================  ===================  ===================

6. Sign-off
-----------

The complete sign-off run of ``make signoff THREADS=12`` on commit 4958e3d, whose pending list
no longer holds the slack and clocks rows, ended as follows.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 154 s
   PASS  clocks       22 of 22 items passed, 306 s
   OPEN  electrical   13 of 19 items passed, 143 s
   OPEN  routing      5 of 6 items passed, 2683 s
   PASS  rtl          6 of 6 items passed, 6062 s
   SIGNOFF OPEN fujisawa_hub (not signed off): 27 passed; open: routing, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

The electrical check's six misses are the 40 bidirectional pad pins at 10.36 to 10.39 pF of its
``tool:`` row, at each corner of both modes, and the routing check's miss is the 70 chip pins on
TopMetal2 of its ``tool:`` row. Setup read +0.081 ns and hold +0.053 ns, IR drop 0.90% and power
52.332 mW at full load, with no router or DRC violation. The bench took 60.7 s. Coverage and the
mutant survivors are those of run 36, whose RTL is the same.

The views were then built and each read back once, and the own checks ran into
build/signoff/full_checks. Of these, area-report and idle-power fail, as in release 1.0, so make
ended with an error. A CI rehearsal of ``.ci/run`` on a fresh clone of commit 4958e3d with an
empty HOME passed in 71 minutes, beside the own checks.

The table sets run 40 beside release 1.0 and main's last layout before it.

==============================  ====================  ====================  ====================
Figure                          Run 31 (release 1.0)  Run 37 (main)         Run 40 (main)
==============================  ====================  ====================  ====================
Sign-off                        OPEN, 27 passed       layout groups only,   OPEN, 27 passed
                                                      slack and clocks fail
Setup WNS                       +0.027 ns             -0.833 ns             +0.081 ns
Hold WNS                        +0.051 ns             +0.051 ns             +0.053 ns
Clock pins over 150 ps          none                  7                     none
Shift mode port skew            within 1.2 ns         1.300 ns              within 1.2 ns
Core clock, own report          3.134 ns, 0.571 ns    3.131 ns, 0.768 ns    3.019 ns, 0.553 ns
Signal pins over slew           none                  1, the reset pad      none
Utilization                     56.7%                 58.5%                 57.8%
Hold buffers                    3.49%                 4.44%                 3.51%
Idle ratio, typical and slow    0.166, 0.169          0.161, 0.163          0.156, 0.158
Pad latency, down and up        182.1, 180.1 ns *     184.2, 182.0 ns       184.4, 182.0 ns
Static IR drop                  0.86%                 0.90%                 0.90%
==============================  ====================  ====================  ====================

\* from the bench PHY's 2.0 ns, the others from the source PHY's edge plus 1.0 ns.

7. Not run or open
------------------

- Run 40's stages were made in one clone as the commits above landed, not by one ``make
  signoff`` from an empty build folder. Each stage's stamp in its build folder matches commit
  4958e3d, so the stamps show the inputs equal, but the layout has not been rebuilt from nothing
  with that commit.
- The clock leaf section was judged on this run alone. The tree stage leaves the leaf buffers of
  ub's tx storage tree about 300 to 560 um from all of their sinks, and the section moves only
  the two whose sinks passed 0.20 ns at the slow corner.
- Utilization misses the 55% limit and the idle ratio the 0.15 limit, as in release 1.0.
- Why run 39's global route lost setup after its diode step, from -1.081 to -5.678 ns, was not
  traced. Run 40's global route read -0.815 ns before the diodes and -0.817 ns after.
