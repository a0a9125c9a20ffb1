Run 41: kept answers, chirp count and the clock window
======================================================

1. Cause
--------

Two RTL changes came after run 40 and needed a layout of their own. The slot table no longer
frees a kept complete-split answer at the owner's second microframe boundary (commit 55e82b8),
and the link counts LineState for a device chirp only after the write of 0x50 that drives the
reset's SE0 (commit 1532e4f). Each has a directed check, in test=split_recovery and
test=hub_state, that fails on the RTL before it and passes after it. The slot table lost its
age flops, 12 in all, and synthesis gave 60,358 instances with 8,350 flops, against run 40's
60,590 and 8,362.

Run 41 is ``make gds THREADS=12`` in main's checkout with an empty build folder, started on the
RTL of both changes before they were committed. The build's content stamps match commit 0fff65d,
where ``make -n gds`` finds nothing to do. Its stages up to the shift final repair ran the flow
of run 40 unchanged. The final timing of that
database then read -0.079 ns of hold in both modes, and the own clock report read a core skew
of 0.740 ns against 0.6 ns.

::

  FAIL  clk_core skew 0.740 ns over flops and SRAM clock pins, limit 0.6 (slow corner)

  scan_chain2_lockup3/D (sg13g2_dllrq_1)    1.25    1.17   -0.08 (VIOLATED)

The earliest core sink was ``u_descriptor_cache3.index_high_q[5]_reg`` at 2.307 ns. It hangs on
``clkbuf_3_0_0`` of its gate's tree, 260 um away, a level above the leaves of its neighbours,
which arrive at 2.46 to 2.50 ns. The latest were 18 flops of ``u_descriptor_cache2``'s directory
entry 2 at up to 3.046 ns, whose branch the routed trim had stepped from an sg13g2_buf_1 to an
sg13g2_dlygate4sd3_1, a branch mean of 2.967 ns within the trim's window of 2.70 to 2.98 ns. The
hold miss is into a lockup latch on ``clkbuf_1_0_2`` of the far ungated group, which the clock
leaf section of the shift final repair had moved 652 um to the centroid of its seven sinks. The
hold repair after it timed that leaf's nets on placement estimates, and the extraction after the
route put the latch's clock 0.27 ns after its launching flop's at the fast corner.

2. Fix
------

Commit 0fff65d adds the clock window repair (``eco_skew``) after the shift final repair, in a
session with the functional constraints, on the shift final repair's extraction. Commits
ee47e61 and c221278 complete it after the trials below. The final timing, the GDS and the own
checks read this stage. It works in four steps.

- Slow clock pins. A register clock pin past 0.19 ns of slew at the slow corner gets an
  sg13g2_buf_4 beside it on its own net, shared with the slow pins within 300 um.
- Core clock window. The core's flops and SRAM clock pins are held within 0.27 ns of their mean
  late arrival at the slow corner. An early sink gets a delay cell of its own ahead of its clock
  pin, and a late sink's nearest delay cell of the tree stage steps down one size, unless that
  takes another sink out of the window.
- Repair. Setup is repaired by sizing and hold by buffers with a margin of 0.05 ns, with the
  scan enable released, and the changed cells are routed.
- Extraction. While any hold path misses or any core sink lies outside the window on the
  stage's own extraction, the window and the hold repair run again and route, at most twice.

The window report of run 41 reads as follows, the first pass on the shift final repair's
extraction and the two after it on the stage's own.

::

  mean 2.731 ns
  6627 sinks, window 2.461 to 3.001 ns, first 2.307 ns, last 3.046 ns
  clock_window_1 sg13g2_dlygate4sd1_1 ahead of u_core.u_descriptor_cache3.index_high_q[5]_reg/CLK, 2.307 to 2.522 ns
  clock_window_2 sg13g2_buf_1 ahead of u_core.u_descriptor_cache2.u_directory.store_key[7]_reg/CLK, 2.441 to 2.557 ns
  clock_window_3 sg13g2_buf_1 ahead of u_core.cache_set_address_value[12]_reg/CLK, 2.444 to 2.575 ns
  clock_balance_999957 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1 for u_core.u_descriptor_cache2.u_directory.g_entry[2].length[2]_reg/CLK, now 2.727 ns
  after: first 2.462 ns, last 2.966 ns, skew 0.504 ns
  6627 sinks, window 2.461 to 3.001 ns, first 2.463 ns, last 3.158 ns
  clock_balance_929950 sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd1_1 for _103558_/CLK, now 3.074 ns
  clock_balance_929950 sg13g2_dlygate4sd1_1 to sg13g2_buf_1 for _103558_/CLK, now 2.961 ns
  clock_balance_259883 sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1 for u_core.u_repeat_xbar.g_down_path[1].u_path.device_entry[4]_reg/CLK, now 2.745 ns
  after: first 2.463 ns, last 3.039 ns, skew 0.576 ns
  6627 sinks, window 2.461 to 3.001 ns, first 2.458 ns, last 3.040 ns
  clock_window_4 sg13g2_buf_1 ahead of u_core.u_descriptor_cache2.token_low_q[4]_reg/CLK, 2.458 to 2.576 ns
  after: first 2.462 ns, last 3.040 ns, skew 0.578 ns

The slow pin step buffered 15 pins in 5 groups: scan_chain2_lockup3 at 0.370 ns, the five far
group flops beside the moved leaf at 0.287 ns, scan_chain0_lockup3 and scan_chain1_lockup3 at
0.292 ns, and two groups at 0.195 to 0.200 ns. The hold repairs inserted 6, 4 and 0 buffers,
and each route ended with no violation. The three release count flops of ``u_hub_b``'s timer
gate stay last at 3.040 ns, since the nearest delay cell above their buffer cannot step down.

3. Trials
---------

The stage took five versions, each run in full on run 41's shift final repair with ``make
eco-skew THREADS=12``, but for the last. That one ran on a copy of the build folder with
BUILD_DIR set, and its stage folder was copied into the build before ``make gds THREADS=12``.

- The first version stepped the late delay cell before padding the early sinks. Its check
  refused every step, since the first sink already lay below the window, and its hold repair
  stopped with EST-0104 on the new nets, which had no parasitics.
- Commit 0fff65d pads first and estimates the new nets before the repair. It ended at setup
  +0.069 ns, hold +0.050 ns and a core skew of 0.505 ns. Its sign-off run failed the clocks
  check, with 8 of 8370 clock pins over 150 ps at the typical corner, worst 262.1 ps on
  scan_chain2_lockup3. That latch lay 1,461 um from the far group's leaf, which the shift final
  repair had moved to five flops on the far side.
- A copy of each far slow pin's driver, fed from the driver's input, put the long wires on the
  nets above, and five other clock pins read 165 to 183 ps at the typical corner. Its route
  read -0.034 ns of hold, and the loop that was to repair it measured the first path group only
  and did not run.
- Commit ee47e61 buffers the slow pins on their own nets and repairs hold on the stage's
  extraction. No clock pin passed 150 ps and hold read +0.045 ns, but the own clock report read a
  core skew of 0.697 ns, since the buffered pins arrived 0.1 to 0.2 ns after their estimates.
- Commit c221278 takes the window again on the extraction, and is run 41's database.

4. Stages
---------

The table gives the core clock's setup and hold at each stage against run 40, in the mode that
the stage repairs, on the stage's own parasitics. The clock window repair is new in run 41.

==================================  ===================  ===================
Stage                               Run 40               Run 41
==================================  ===================  ===================
Placement repair, setup WNS / TNS   -0.021 / -0.040 ns   -0.075 / -0.433 ns
Clock tree, core skew, estimates    0.709 ns             0.889 ns
Global route, setup WNS / TNS       -0.817 / -26.37 ns   -0.558 / -21.17 ns
Detailed route, setup WNS / TNS     -1.589 / -50.35 ns   -0.792 / -21.72 ns
Functional repair, estimates        +0.100 / +0.050 ns   +0.101 / +0.050 ns
Shift repair, shift hold            -0.196 ns            +0.024 ns
Functional final repair             +0.093 / -0.087 ns   +0.069 / +0.053 ns
Shift final repair, both modes      +0.081 / +0.053 ns   +0.069 / -0.079 ns
Clock window repair, both modes     none                 +0.071 / +0.050 ns
==================================  ===================  ===================

5. Sign-off
-----------

The complete sign-off run of ``make signoff THREADS=12`` on commit c221278 ended as follows.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 185 s
   PASS  clocks       22 of 22 items passed, 372 s
   OPEN  electrical   13 of 19 items passed, 179 s
   OPEN  routing      5 of 6 items passed, 2829 s
   PASS  lvs          25 of 25 items passed, 4910 s
   SIGNOFF OPEN fujisawa_hub (not signed off): 27 passed; open: routing, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

The electrical check's six misses are the 40 bidirectional pad pins at 10.36 to 10.39 pF of its
``tool:`` row, and the routing check's miss is the 70 chip pins on TopMetal2 of its ``tool:``
row. Setup read +0.071 ns and hold +0.050 ns, IR drop 0.87% and power 52.190 mW at full load.
The bench runs took 67 s. Coverage is 96.1% of lines and 94.1% of branches, and the mutant check
caught 26 of 30 and 18 of 20 in control, with the same six survivors as run 40. The first sign-off
run of section 3 was stopped after its clocks check failed, and a second, on commit ee47e61, was
stopped once the own clock report had read 0.697 ns. Its layout groups had passed.

The views were built and each read back once, and the own checks ran into build/signoff/full_checks. Scan shift passes on 2,088, 2,088, 2,087 and 2,087 flops, four-state, route-layers (444,245 segments and 473,695 vias), pad-latency (183.4 ns down, 181.7 ns up) and pad-load (10.000 pF) pass, and area-report fails on utilization, 57.6%. Idle-power fails at 0.167 at the typical corner (2.628 of 15.751 mW) and 0.169 at the slow corner (2.174 of 12.834 mW), so make ended with an error.

The table sets run 41 beside release 1.0 and run 40.

==============================  ====================  ====================  ====================
Figure                          Run 31 (release 1.0)  Run 40                Run 41 (main)
==============================  ====================  ====================  ====================
Sign-off                        OPEN, 27 passed       OPEN, 27 passed       OPEN, 27 passed
Setup WNS                       +0.027 ns             +0.081 ns             +0.071 ns
Hold WNS                        +0.051 ns             +0.053 ns             +0.050 ns
Clock pins over 150 ps          none                  none                  none
Core clock, own report          3.134 ns, 0.571 ns    3.019 ns, 0.553 ns    3.040 ns, 0.578 ns
Utilization                     56.7%                 57.8%                 57.6%
Hold buffers                    3.49%                 3.51%                 3.26%
Idle ratio, typical and slow    0.166, 0.169          0.156, 0.158          0.167, 0.169
Pad latency, down and up        182.1, 180.1 ns *     184.4, 182.0 ns       183.4, 181.7 ns
Static IR drop                  0.86%                 0.90%                 0.87%
==============================  ====================  ====================  ====================

\* from the bench PHY's 2.0 ns, the others from the source PHY's edge plus 1.0 ns.

6. Not run or open
------------------

- The clock window repair was judged on this run alone. The core skew of 0.578 ns leaves
  0.022 ns of the limit. A late sink whose nearest delay cell cannot step down stays late, and
  the loop on the stage's extraction stops after two rounds whatever it reads.
- The clock leaf section of the shift final repair still moves a leaf to the centroid of sinks
  that lie far apart, and run 41's hold miss and slow pins came from one such move. The clock
  window repair answers what it leaves, and the move itself is unchanged.
- The last version of the clock window repair ran on a copy of the build folder, not through
  make, and its stage folder was copied in. Its inputs' hashes match the stamps of commit
  c221278.
- Utilization misses the 55% limit and the idle ratio the 0.15 limit, as in release 1.0. The idle
  ratio reads 0.011 above run 40's at both corners, and the cause was not traced.
