Run 32: leaves above the gates
==============================

1. Cause
--------

Run 30 measured idle standard-cell power at 0.166 of full load at the typical corner and 0.169
at the slow corner, against 0.15. Its power breakdown (runs/30_power_breakdown.rpt) puts 1.686 mW
of the 2.598 mW idle figure in the 145 clock cells above the gates, and 1.047 mW of that in the
79 leaf buffers that drive the gates and the ungated sinks.

.. code-block:: text

   clock cells, leaf to gates                       44     0.577     0.577    22.2%
   clock cells, leaf to ungated sinks               35     0.470     0.470    18.1%
   leaf buffers above the gates                     79     1.047     1.047    40.3%
   T, full load less idle, 13.021 mW; the bound A <= 0.176 T allows A 2.292 mW

A walk of the core tree from the clock pad on run 30's final database showed why. The 112 core
gate cells of the bank hang from 32 leaves, each an ``sg13g2_buf_8`` driving 3 or 4 gates over
17 to 190 um, behind 4 split buffers. The near ungated tree has 16 such leaves for 59 sinks. The
tree builder clusters sinks within 60 um, and the bank is 200 um wide, so it never fills a
cluster to the fanout limit of 8. The two branch drivers are ``sg13g2_buf_16``, each driving
one buffer input.

2. Fix
------

After the tree is built, two leaves of one parent above the gates merge into one, nearest
first, while their sinks fit the fanout limit, and each leaf left becomes an ``sg13g2_buf_4``
at the centre of its sinks. This covers the tree from the pad to the bank and the near ungated
tree. The branch drivers become ``sg13g2_buf_2``, since the balancing delay cells stand ahead
of them. The gated subtrees keep the builder's clusters, since they are still in idle and a
change there would only lower the full-load figure.

3. Tree stage
-------------

Each variant ran the tree stage on run 30's stitched database with 4 threads and was measured
with ``make clock-power`` (clock cells that the core clock reaches before a gate, typical corner,
placement parasitics, data still).

==========================================  ==============  ===============  ================
Tree                                        Clock power     Core skew        Setup WNS at
                                            above gates     before repair    the stage's end
==========================================  ==============  ===============  ================
Run 30 (builder's leaves)                   1.781 mW        0.790 ns         -0.189 ns
Leaves merged in the builder's order        1.455 mW        0.745 ns         -0.162 ns
The same, leaves ``sg13g2_buf_4``, branch   1.259 mW        0.668 ns         -0.085 ns
drivers ``sg13g2_buf_2``
Leaves merged nearest first (run 32)        1.257 mW        0.676 ns         -0.145 ns
==========================================  ==============  ===============  ================

In run 32 the bank's 32 leaves became 16 and the near tree's 16 became 8.

.. code-block:: text

   bank leaves: 16 merged, 16 left
   near branch leaves: 8 merged, 8 left
   clock power  cells to gates                              14 cells     0.165 mW
   clock power  gate clock pins                            112 cells     0.376 mW
   clock power  total                                                    1.257 mW

4. Complete run
---------------

Run 32 is ``make signoff THREADS=8`` on a fresh clone of commit cce598d with an empty build
folder. Its global route had no overflow and read -0.916 ns of setup where run 30's read
-1.164 ns. Final timing on the shift final repair's extraction met setup by +0.062 ns and hold by
+0.053 ns in both modes. The sign-off run ended SIGNOFF FAIL with 26 checks passed, since the
clocks check failed on clock pin slew, so make stopped before the views and own checks. The idle
power, clock report and area checks then ran on the same folder by hand.

.. code-block:: text

   SIGNOFF FAIL fujisawa_hub (not signed off): 26 passed; failed: clocks; open: routing, electrical
   fail slew/func/typ_1p20V_25C: 174.75 ps (at most 150),
        u_core.u_hub_b.u_microframe_timer.u_root_gate_timer.release_count[0]_reg/CLK; 5 of 8202 pins over
   pass idle_power_ratio 0.133 (at most 0.15): standard cells idle 1.990 mW, full load 14.930 mW
   pass idle_power_ratio 0.136 (at most 0.15): standard cells idle 1.654 mW, full load 12.181 mW
   FAIL  clk_core skew 0.899 ns over flops and SRAM clock pins, limit 0.6 (slow corner)

The five slow pins are the three release count flops of ``u_hub_b``'s timer gate, 282 to 323 um
from their leaf, and two ungated flops 439 and 472 um from the far tree's leaf. The functional
repair's far sink rule took only sinks beyond 600 um, and only from a driver that kept some sinks
near it. The core skew comes from two ends of the bank. The 35 flops below
``u_descriptor_cache3.u_directory.g_entry[6]`` arrive at 2.356 ns in the sign-off's slow timing,
in a branch without delay cells that the routed trim can lengthen, and the release counts of
``u_descriptor_cache3``'s root gate arrive at 3.213 ns. The tree stage balanced the merged leaves
on placement estimates, and the route moved the bank's gate arrivals apart again.

5. Result
---------

The table compares run 32 with run 31, which has the builder's leaves.

==============================  ====================  ====================
Class                           Run 31                Run 32
==============================  ====================  ====================
Verdict                         OPEN, 27 passed       FAIL, 26 passed
Setup, both modes               +0.027 ns             +0.062 ns
Hold, both modes                +0.051 ns             +0.053 ns
Clock pins over 150 ps          none, 146.8 ps worst  5, up to 174.8 ps
Core clock, own report          3.134 ns, 0.571 ns    3.388 ns, 0.899 ns
Idle ratio, typical and slow    0.166, 0.169          0.133, 0.136
Idle power, typical             2.598 mW              1.990 mW
Power, full load                52.079 mW             51.389 mW
Utilization                     56.7%                 56.6%
Hold buffers                    3.49%                 3.34%
==============================  ====================  ====================

The fourth attempt meets the idle limit at both corners, with 0.6 mW less idle power than run 31,
but the clock tree misses its skew and slew limits, so run 32 is not released.

6. Follow-up and what is unchecked
----------------------------------

Commits c94dbce and e1524d7 change the far sink rule. The first only lowered the distance to
250 um and skipped every driver whose sinks were all far, which held exactly the five pins, so
its run (33) was stopped in its shift repair. The second moves such a driver to its first group
and no longer takes the tree's own buffers for sinks. On run 32's route stage it moved 8 drivers
and added 18 copies, with the functional repair's setup and hold unchanged on its estimate
(the commit message says 12 drivers, which is wrong). Run
34 resumes from a copy of run 32's build folder at the functional repair with it. The early bank
branch is not addressed by either commit, and the scan, four-state, route layer, pad latency and
pad load checks and the views were not run on run 32.

7. Run 34
---------

Run 34 is ``make signoff THREADS=8`` on a fresh clone of commit e1524d7, begun on a copy of run
32's build folder, so that make resumed at the functional repair, whose script had changed. Final
timing met setup by +0.032 ns and hold by +0.050 ns in both modes. The far sink rule moved the
drivers of the slow pins beside them, and the clock pin slew fell to 151.07 ps on 3 pins, still
over 150 ps. Moving a driver puts the long wire ahead of it, so its sinks arrive later, and the
release counts of ``u_descriptor_cache3``'s root gate went from 3.213 ns to 3.324 ns in the
sign-off's slow timing.

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 151.07 ps (at most 150), u_core.u_port_ua.u_tx_fifo.storage[63]_reg/CLK;
        3 of 8202 pins over
   FAIL  clk_core insertion 3.505 ns at most, limit 3.5 (slow corner)
   FAIL  clk_core skew 1.015 ns over flops and SRAM clock pins, limit 0.6 (slow corner)

==============================  ====================  ====================
Class                           Run 32                Run 34
==============================  ====================  ====================
Setup, both modes               +0.062 ns             +0.032 ns
Hold, both modes                +0.053 ns             +0.050 ns
Clock pins over 150 ps          5, up to 174.8 ps     3, up to 151.1 ps
Core clock, own report          3.388 ns, 0.899 ns    3.505 ns, 1.015 ns
Idle ratio, typical and slow    0.133, 0.136          0.134, 0.136
Power, full load                51.389 mW             51.408 mW
Utilization                     56.6%                 56.7%
Hold buffers                    3.34%                 3.55%
==============================  ====================  ====================

Its sign-off ended SIGNOFF FAIL with 26 checks passed, on the clocks check alone, and the idle
power, clock report and area checks ran on the same folder by hand. Scan, four-state, route
layers, pad latency, pad load and the views were not run on run 34.

The fourth attempt therefore needs its tree balanced again before it can be released. The
routed trim can only resize delay cells that a branch already has, so the early branch below
``u_descriptor_cache3.u_directory.g_entry[6]`` needs a cell added at the tree stage or in the
trim, and a far sink group needs its own copy of the driver rather than the moved driver, with
the trim balancing the copy's branch.
