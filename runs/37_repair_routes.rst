Run 37: routes of the repairs without detours
=============================================

1. Cause
--------

Run 36's functional repair on the routed database met setup within 0.084 ns on its estimates,
and the shift repair's route of both repairs' nets then left -2.686 ns. That route detoured the
nets where the channels cross at the die's center. A clock net whose pins lie 418 um apart,
``clknet_3_7_0_u_core.u_hub_b.u_microframe_timer.high_clk``, extracted at 0.251 pF after the
route stage and at 0.625 pF after the shift repair, and its global route guides already ran
around the whole crossing. On the shift repair's extraction, 183 nets carried more than 2.5
times their placement estimate and over 0.05 pF.

The repairs' routes used the route stage's layer adjustments (0.65 on Metal2, 0.5 on Metal3,
0.15 above), which leave the detailed router room on a full chip. The trials of section 2 show
that the repairs' nets fit through the crossing with lower adjustments. How the router weighs
the wires already in place there was not established.

2. Trial
--------

Each trial took run 36's shift repair database, took the wires off the 183 detoured nets and
routed them again. The table gives the wire capacitance of the 61 largest and the setup of the
core clock on the new extraction.

=============================================  ============  ============  ============
Route of the detoured nets                     Wire, 61      Setup WNS     Setup TNS
=============================================  ============  ============  ============
None, run 36's shift repair                    41.3 pF       -2.686 ns     -190.2 ns
Incremental, route stage's setting *           40.7 pF       -2.62 ns      -185.2 ns
Incremental, no adjustment                     41.0 pF       -2.65 ns      -189.4 ns
Whole global route, route stage's setting      21.0 pF       -1.43 ns      -59.0 ns
Whole global route, 0.3, 0.2, 0 and 0          12.1 pF       -0.83 ns      -17.6 ns
=============================================  ============  ============  ============

The trial marked * routed 158 of the 183 nets, since a lookup by name missed those with
brackets. The incremental global route gave the nets their former lengths, as if it kept their
guides. With the lower adjustments the detailed route ended with no violation.

3. Fix
------

Commit 623c2da sets the adjustments of every route after the functional repair to 0.3 on
Metal2, 0.2 on Metal3 and none above (flow/repair_route.tcl). The shift repair and the
functional final repair take the wires off each net whose extracted wire capacitance passes
2.5 times its placement estimate and 0.05 pF, and their global routes take those nets again.

4. Run
------

Run 37 is ``make signoff THREADS=12`` on a fresh clone of commit 623c2da, whose build folder
was a copy of run 36's. The content stamps resumed the flow at the shift repair, since the
earlier stages' inputs had not changed, so synthesis, placement, the tree, the route and the
functional repair are run 36's.

The table gives the core clock's timing in the functional mode at the slow corner on each
stage's own parasitics, beside run 36's.

====================================  ====================  ====================
Stage                                 Run 36                Run 37
====================================  ====================  ====================
Shift repair's extraction             -2.686 / -190.2 ns    -0.728 / -10.41 ns
  setup WNS / TNS, hold WNS           -0.481 ns             -0.139 ns
Functional final repair, estimates    -1.283 ns             +0.105 ns
Functional final repair, extraction   -1.753 / -59.67 ns    -0.833 / -9.57 ns
Final, both modes, setup / hold       -1.763 / +0.020 ns    -0.833 / +0.051 ns
Core clock, final, min to max         2.473 to 4.165 ns     2.363 to 3.277 ns
====================================  ====================  ====================

The shift repair took 32 detoured nets of the route stage's extraction off, and the functional
final repair 14 of the shift repair's.

5. The functional final repair
------------------------------

The functional final repair sized 28 cells (run 36's 249) and met setup on its estimates, and its route then
laid the nets of those cells out longer than before. The worst path of the final extraction
runs from ``u_hub_b.g_port[0].u_port_state.request_feature[0]_reg`` to
``u_hub_b.g_port[2].u_port_state.reset_count[3]_reg``. Three of its cells were sized, and the
nets they drive read as follows.

==============  ===========================  ===============  =================  ==========
Cell            Change                       Net before       Net after          Moved
==============  ===========================  ===============  =================  ==========
``_153309_``    inv_1 to inv_2               0.053 pF         0.156 pF           0 um
``_153350_``    inv_1 to inv_2               0.074 pF         0.133 pF           24 um
``_153352_``    nor3_1 to nor3_2             0.034 pF         0.069 pF           102 um
==============  ===========================  ===============  =================  ==========

A sized cell's nets lose their wires and are routed again through the crossing, whose tracks
the other nets already hold, and the legalization with every unchanged cell locked moved some
sized cells up to 102 um.

6. Trials on run 37's shift repair database
-------------------------------------------

Four variants of the final repairs ran on copies of run 37's build from the functional final
repair, as commits 582f2f8 to 22045f5, which commit 6c04992 takes back. The table gives what
each read.

=======================================================  ===========================================
Variant                                                  Result
=======================================================  ===========================================
Route of the final repairs in a session of its own       -0.833 ns, run 37's result to the ps
The same, sized cells moved over 10 um restored          -0.728 ns on estimates, not routed
Slow clock pins: clock buffers sized up or copied        stopped with EST-0104 in the setup repair
All three, and late gate enables given the delay cell    +0.102 ns on estimates; the route stopped
of their branch ahead of the gate                        twice on DRT-0206 and, with the two open
                                                         nets routed again, ended with 13
                                                         violations and -0.980 ns
=======================================================  ===========================================

None improved the routed result, so main keeps run 37's flow. The pad input buffer of commit
22045f5, meant for the reset pad's slew, was not run.

7. Sign-off
-----------

The sign-off run of ``make signoff`` was stopped by hand after its timing groups had ended,
since setup failed. A sign-off run of the layout's groups (``--only``, without rtl, bench,
coverage and mutants, whose RTL is run 36's) then read the same database.

.. code-block:: text

   SIGNOFF PARTIAL fujisawa_hub (not signed off): 20 passed; open: routing, slack, clocks,
   electrical; not run: bench, coverage, mutants, rtl, frozen, rebuilt, levels, goals, faults,
   record
   fail setup/func/slow_1p08V_125C: -0.83322 ns (at least 0), u_core.u_hub_b.g_port[0].
        u_port_state.request_feature[0]_reg/Q to u_core.u_hub_b.g_port[2].u_port_state.
        reset_count[3]_reg/D; 58 of 17321 endpoints miss, by 9.571 ns in all
   fail slew/func/typ_1p20V_25C: 238.44 ps (at most 150), scan_chain2_lockup3/GATE_N; 7 of 8382
        pins over
   fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.3002 ns (at most 1.2),
        u_core.u_port_ua.u_tx_fifo.read_gray[3]_reg/CLK at 4.266, mean 2.966
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_rst_n.u_cell/p2c 1.268 ns (at most 1.2)

The slack, clocks and electrical checks show as open because the pending rows of the run's
commit name run 36's misses, and they fail. Hold passed at +0.0505 ns. Drc, lvs, antenna, equiv,
gatesim, power (52.865 mW at full load) and ir (0.90%) passed, with no router violation. The
electrical check's other misses are the 40 bidirectional pad pins of its ``tool:`` row, and the
routing check's the 70 chip pins of its ``tool:`` row, which read as in run 36 with signoff 1.6d.

Of the 58 failing endpoints, read with a probe of the final database, 53 start at
``u_descriptor_cache2.owner_reg``, whose fanout reaches translator 2, both other caches, the
crossbar's output gates and the up and down entries, 3 at hub B's port request flops and 2 at
hub A's port detach flop. None starts at an isolation flop of design review D3.

8. Result
---------

The table compares run 37 with run 31, release 1.0, and run 36.

==============================  ====================  ====================  ====================
Class                           Run 31                Run 36                Run 37
==============================  ====================  ====================  ====================
Verdict                         OPEN, 27 passed       FAIL, 25 passed       PARTIAL, layout's
                                                                            groups, 20 passed
Setup, func, slow               +0.027 ns             -1.763 ns, 172        -0.833 ns, 58
                                                      endpoints             endpoints
Hold, both modes                +0.051 ns             -0.077 ns             +0.051 ns
Clock pins over 150 ps          none                  15, up to 1,341.2 ps  7, up to 238.4 ps
Shift mode port skew            within 1.2 ns         1.283 ns              1.300 ns
Core clock, own report          3.134 ns, 0.571 ns    4.165 ns, 1.692 ns    3.131 ns, 0.768 ns
Signal pins over slew           none                  6                     1, the reset pad
Utilization                     56.7%                 58.7%                 58.5%
Hold buffers                    3.49%                 4.82%                 4.44%
Idle ratio, typical and slow    0.166, 0.169          0.161, 0.163          0.161, 0.163
Pad latency, down and up        182.1, 180.1 ns *     184.2, 182.7 ns       184.2, 182.0 ns
Static IR drop                  0.86%                 0.92%                 0.90%
==============================  ====================  ====================  ====================

Run 31's pad latency (*) took the first byte at the bench PHY's 2.0 ns, and the later runs at the
least PHY output delay of 1.0 ns. Run 37's own checks ran one by one on its folder: scan flush
passed on chains of 2,091, 2,091, 2,090 and 2,090 flops, route layers on 477,905 segments and
499,893 vias, and pad load at 10.000 pF on all 40 pins at every corner. Pad latency took run
36's bench log, whose RTL is the same. Four-state was not run again, since it reads only the
RTL.

9. Open items
-------------

- Run 37 is not adopted, and release 1.0 stays the delivered database. Setup, the clock slew
  and shift skew limits, the reset pad's slew and the own clock report's core skew miss.
- The functional final repair cannot hold its estimates, since the nets of the cells it resizes
  are routed again through the crossing of the channels. A repair that keeps the routes of
  resized cells, or a placement that leaves room there, is the next step. The owner flop of
  descriptor cache 2 starts 53 of the 58 misses, and a copy of it for each far group of loads
  would shorten those paths.
- The trials of section 6 found a detailed route that stops on DRT-0206 at nets it was not asked
  to route, and a clock buffer step that stops the setup repair with EST-0104.
- Bench, coverage and mutants were not run on run 37, whose RTL is run 36's, and its views were
  not built.
