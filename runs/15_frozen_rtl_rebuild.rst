Run 15: rebuild of the frozen RTL with a balanced clock tree
=============================================================

1. Run
------

``make gds`` rebuilt the chip from synthesis at 8 threads, from the RTL of commit 3b463ca,
which is frozen. Synthesis gave 55,362 instances and 37,861 logic cells as in run 14's
database. Four scripted changes to the later stages came from the records of runs 13 and 14.

The clock tree builder had left the clock gates' subtrees far apart. It balances each gate's
subtree on its own and then takes the gate as one sink of the root tree, so the gates took
their clock between 1.12 and 2.62 ns and their branches arrived apart by more than a
nanosecond. flow/clock_balance.tcl now puts delay cells ahead of each early branch, a gate's
subtree or the sinks of one leaf buffer, until its mean arrival meets the latest branch's. It
inserted 208 ``sg13g2_dlygate4sd3_1``, 165 ``sg13g2_dlygate4sd1_1`` and 129 ``sg13g2_buf_1``
in three rounds. Sixteen clock buffers with 16 loads were split into groups of 8 for
Liberty's fanout limit.

Hold in shift mode had missed by 1.49 ns in run 14, since the functional repair does not see
the ULPI domains clocked from the core clock pad through their test muxes. A stage of its own,
flow/shift_hold.tcl, reads the shift constraints and repairs hold there. It inserted 449
buffers, most on the paths between domains.

The port power pins are asynchronous in the requirements. Their 4 ns output window, whose
hold half had asked for about 1 ns of buffers on a pin that nothing samples, became a maximum
delay with no hold check.

Global route ran repair_design after the first route and hold repair after a second, and the
incremental route after hold repair ended with overflow at the SRAM pin edges (GRT-0116). The
stage now routes afresh after each repair, which takes under a minute.

2. Results by stage
-------------------

The table gives the figures of each stage at the slow corner for setup and the fast corner for
hold. Placement and the tree use placement parasitics, global route its own estimate, and
route the extraction with the kit's rules.

=============================  ===========  ===========  ===========  ===========
Item                           Placement    Tree         Global       Route
=============================  ===========  ===========  ===========  ===========
clk_core setup WNS             -0.062 ns    -0.077 ns    -0.391 ns    -0.596 ns
clk_core setup TNS             -0.215 ns    -0.085 ns    -6.632 ns    -6.256 ns
clk_core hold WNS              +0.042 ns    +0.026 ns    -0.231 ns    -0.032 ns
ULPI setup WNS                 -4.427 ns    -3.006 ns    -3.045 ns    -2.919 ns
Shift hold WNS                 not timed    +0.025 ns    not timed    not timed
Overflow                       not routed   not routed   0            0
Router violations              not routed   not routed   not routed   0
=============================  ===========  ===========  ===========  ===========

The four chains hold 1,977, 1,976, 1,976 and 1,976 flops with five lockup latches each.
Global route used 14.81% of the routing resource after repair. The router needed 5 passes
(21,596, 2,598, 2,071, 1 and 0 violations) and two antenna rounds. The routed wire is
3,618,634 um long with 425,646 vias, all of it on Metal1 to Metal5.

The table below gives the clock arrivals at the sinks of each clock with the extraction of
the route stage, against 0.6 ns of core skew, 0.5 ns within each ULPI domain and 3.5 ns of
insertion.

==========  ======  ==========  ==========  ==========  ==========
Clock       Sinks   Min         Mean        Max         Skew
==========  ======  ==========  ==========  ==========  ==========
clk_core    6272    2.974 ns    3.294 ns    3.483 ns    0.509 ns
clk_ua      318     1.557 ns    1.679 ns    1.781 ns    0.225 ns
clk_ub      318     1.494 ns    1.753 ns    1.938 ns    0.444 ns
clk_d1      344     1.510 ns    1.709 ns    1.859 ns    0.349 ns
clk_d2      340     1.440 ns    1.687 ns    1.887 ns    0.447 ns
clk_d3      344     1.716 ns    1.917 ns    2.102 ns    0.386 ns
==========  ======  ==========  ==========  ==========  ==========

Core skew fell from 1.213 ns in run 13 to 0.509 ns, and the latest core sink stays 17 ps
inside the insertion limit.

3. What the extraction showed
-----------------------------

The worst setup path now ends at a clock gate's enable. The gates take their clock high in
the tree, 2.10 ns after the edge, while the registers that compute their enables now take it
3.40 ns after it, so balancing the branches took 1.3 ns from every enable path. The path
below ends in an ``sg13g2_o21ai_1`` with a 1.0 ns slew at the gate's GATE pin.

.. code-block:: text

   Startpoint: u_core.u_descriptor_cache2.owner_reg
   Endpoint: u_core.u_descriptor_cache2.u_directory.g_entry[6].u_gate.u_cell
      0.905   10.804 ^ _91731_/Y (sg13g2_o21ai_1)
     -0.596   slack (VIOLATED)

The hold misses after routing are shift paths and reset synchronizer outputs, 32 ps at the
worst. Both are left to the repair on the routed database (run 16).

4. Not checked
--------------

Shift mode was timed at the tree stage only. The ULPI data inputs miss by the board driver's
delay into the 10 pF load of the bidirectional pins, as in run 14, and were not repaired.
