Run 14: partial sign-off of the routed database
===============================================

1. Run
------

``signoff run signoff/fujisawa_hub.toml --only timing,layout -j 4`` and a second run with
``--only crossings`` read the final database of run 13, which was built from commit adff11d, with
the constraints of commit c7f7a1e. DRC, LVS, equivalence, gate-level simulation and the bench
checks were not part of these runs. The timing and layout run took 11 minutes.

2. Results
----------

The table gives each check's verdict.

============  =======  ==================================================================
Check         Verdict  Cause
============  =======  ==================================================================
placement     PASS
antenna       PASS     pad inputs not checked, their LEF has no ANTENNAGATEAREA
grid          FAIL     503,078 supply pins of late cells on no supply net
parasitics    PASS
electrical    FAIL     output pad pins at 10 pF beyond their Liberty limits, fanout 16
slack         FAIL     ULPI inputs, port_power hold, shift mode release and hold paths
corners       PASS
routing       FAIL     top_layer counts the chip pins on the bond pads in TopMetal2
macros        PASS
clocks        PASS
constrained   PASS
exceptions    PASS
sdc           PASS
power         PASS     52.491 mW on the workload activity at the typical corner
ir            ERROR    needs the supply pins that grid finds open
crossings     FAIL     crossings not listed; two synchronizers fed through logic
============  =======  ==================================================================

The worst slack lines were these:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.91 ns (at least 0), ulpi_d2_data[7] to u_core.u_port_d2.link_rdata[7]_reg/D; 204 of 16327 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -1.0946 ns (at least 0), u_core.u_hub_a.g_port[1].u_port_state.port_power_reg/Q to port_power[2]
   fail hold/func/fast_1p32V_m40C: -0.027075 ns (at least 0), u_core.u_hub_b.u_microframe_timer.cycle_count[5]_reg/Q to u_core.u_descriptor_cache1.token_low_q[4]_reg/SCD
   fail output_setup/shift/slow_1p08V_125C: -8.6219 ns (at least 0), ulpi_d2_dir to ulpi_d2_data[7]
   fail hold/shift/slow_1p08V_125C: -1.4895 ns (at least 0), ulpi_ua_nxt to u_core.u_port_ua.pad_nxt_reg/D

3. Diagnosis and fixes
----------------------

The grid and IR failures come from the stages after the grid, which add hold, clock and antenna
cells without tying their supply pins. ``global_connect`` on the same database left no supply pin
open, and flow/gds.tcl now runs it before the final database is written.

The crossing check found the link's ready decoded from its start-up step, and the port reset chosen
from two hosts by the ownership map, each reaching a synchronizer's first stage through logic. Both
now leave a flop of their own domain first (commit 3b463ca), and the configuration lists the
crossings by scheme.

The ULPI input misses come from the board driver that the sign-off tool asks for on every input.
On the bidirectional data pins it also charges their 10 pF board load, which puts about 5 ns of
driver delay after the 9.0 ns input delay. The port_power hold miss comes from a budget that was
changed after the run's repair. The shift mode paths have no bound on the DIR to data release and
time held functional inputs against the scan clock tree. These stay open in signoff/pending.

4. Not checked
--------------

DRC, LVS, equivalence, gate-level simulation, the database rebuilt with the fixes above, and every
figure that only a complete run gives.
