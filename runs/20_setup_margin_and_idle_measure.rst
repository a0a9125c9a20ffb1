Run 20: setup margin on the routed database, idle power of the standard cells
==============================================================================

1. Causes and fixes
-------------------

Run 19 left one core path at -0.021 ns. The repair on the routed database sized cells against
placement estimates for the nets it changed and had no margin, and the extraction after the
incremental route took the last 0.021 ns. The sizing repair now works to a setup margin of
0.05 ns. Nothing else in the flow changed, and every stage up to the route repeated run 19.

The idle power check divided the idle run's total power by the workload's. The interface
specification's performance figures define the ratio on standard-cell power, so the check now
subtracts sign-off's macro and pad power from both runs. It fails on a report that lacks any of
the three figures, and was seen to do so on a report with the total alone.

The run is ``make gds THREADS=8`` from an empty build folder at commit 580a486, followed by
``make signoff THREADS=8``, which now records its figures with ``--record``.

2. Results
----------

The repair stage buffered the same 77 weak drivers, trimmed the same 190 clock delay cells and
inserted 229 hold buffers. The core clock reads positive slack at the end of the stage and at
sign-off.

::

    clk_core   setup WNS    0.091  TNS      0.000  endpoints  20699  hold WNS    0.045
    OPEN  slack        38 of 39 items passed, 160 s
        fail setup/func/slow_1p08V_125C: -2.9225 ns (at least 0), ulpi_ub_data[7] to
             u_core.u_port_ub.link_rdata[7]_reg/D; 84 of 16349 endpoints miss
    SIGNOFF OPEN fujisawa_hub (not signed off): 26 passed; open: routing, slack, electrical

All 84 missing endpoints are ULPI data inputs. The table compares the final database with run 19.

=============================  ===========  ===========
Item                           Run 19       Run 20
=============================  ===========  ===========
clk_core setup WNS             -0.021 ns    +0.091 ns
Failing endpoints              85           84
Hold WNS, both modes           +0.032 ns    +0.032 ns
Core clock insertion, skew     3.437, 0.388 3.437, 0.388
Cell area                      1,011,786    1,011,787 um2
Power, workload                60.720 mW    60.719 mW
Utilization                    56.7%        56.7%
=============================  ===========  ===========

The power breakdown of the two runs, taken from sign-off's instance table by instance name, is
below in mW. The standard cells burn 25.685 mW at full load and 18.112 mW in idle, a ratio of
0.705. The pads take 35.0 of the workload's 60.7 mW and almost nothing in idle, which made the
old ratio of total power read 0.301.

=================================  ==========  ==========
Group                              Workload    Idle
=================================  ==========  ==========
Pads                               35.032      0.159
Core clock tree ahead of the gates 6.596       6.596
Branch balancing cells             2.986       2.986
Flops                              8.258       5.055
Clock trees behind gates, ULPI     6.166       2.669
Logic                              0.892       0.147
=================================  ==========  ==========

3. What failed or was not checked
---------------------------------

The idle ratio fails by a wide margin. Logic takes under 1 mW even in the workload, so both runs
are ruled by the clock network, and the core trunk and the balancing cells ahead of the 104 gates
switch at 115 MHz in both. Only gates at the root of the tree, each with its own trunk, could take
those 9.6 mW out of the idle figure. That is a change of the clock plan, and was not tried.

Utilization stays at 56.7% against 55%. The ULPI data inputs, their capacitance and the routing
tool row are open as in run 19.
