Run 19: clean rebuild, weak drivers and clock branch trim
=========================================================

1. Causes and fixes
-------------------

Run 18 left core setup at -0.446 ns and 14 slew misses on nets driven by one-drive gates, and its
routed clock tree read 3.711 ns of insertion and 0.672 ns of skew. The repair on the routed
database could only size cells, and rebuffering there stops the session.

The repair stage (flow/eco.tcl) now inserts an ``sg13g2_buf_8`` at the driver of every net whose
single driver has a slew of 0.9 ns or more with 0.2 ns of slack or less, or a slew of 2.0 ns or
more, and ahead of every SRAM input pin with a slew of 0.5 ns or more against the macro's 0.595 ns
limit. It inserts the buffers before any cell is resized, since a buffer insertion after a resize
in the same session stops with an estimator error. The stage then trims the branch delay cells
that the tree stage added. Each branch whose mean arrival lies outside 3.30 ns, from 0.20 ns
below to 0.08 ns above, has its delay cells moved one size at a time along ``sg13g2_buf_1``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` until it lies
inside. The routed wires stay, and the router repairs the changed cells.

This run is also the first ``make gds`` from an empty build folder, at commit 62e11a8, followed by
``signoff run signoff/fujisawa_hub.toml -j 12 --record`` and ``make own-checks``.

2. Results
----------

Synthesis counted 37,861 logic cells and 7,905 flops, and the repaired placement read -0.062 ns
core setup, both as in run 15. The tree, global route and route stages read -0.505, -0.420 and
-0.579 ns, as in run 18. The repair stage inserted 77 buffers and resized 190 clock delay cells,
then 229 hold buffers, and the router ended with 0 violations.

::

    long_net_3       _53911_       sg13g2_o21ai_1       slew  3.034 slack -0.579226
    long_net_75      _88302_       sg13g2_nor2_1        slew  0.671 slack 1.901638
    eco: 190 clock delay cells resized
    [INFO RSZ-0032] Inserted 229 hold buffers.
    clk_core   setup WNS   -0.021  TNS     -0.021  endpoints  20699  hold WNS    0.045

The table compares the final database with run 18's, read by sign-off and by the own checks at
the slow corner with sign-off's capacitance scaling.

=============================  ===========  ===========
Item                           Run 18       Run 19
=============================  ===========  ===========
clk_core setup WNS             -0.446 ns    -0.021 ns
clk_core failing endpoints     2            1
Signal pins over slew limit    14           0
Core clock insertion           3.711 ns     3.437 ns
Core clock skew                0.672 ns     0.388 ns
Hold WNS, both modes           +0.0001 ns   +0.032 ns
Cell area                      1,010,652    1,011,786 um2
Power, workload                60.988 mW    60.720 mW
IR drop, worse rail            1.40%        1.38%
Checks passed                  26           26
=============================  ===========  ===========

The complete run ended SIGNOFF OPEN with slack, electrical and routing open on the pending list.

::

    fail setup/func/slow_1p08V_125C: -2.9225 ns (at least 0), ulpi_ub_data[7] to
         u_core.u_port_ub.link_rdata[7]_reg/D; 85 of 16349 endpoints miss
    -0.0214 u_core.u_transaction_translator2.u_slot_table.state_q[8]_reg to _94501_
    SIGNOFF OPEN fujisawa_hub (not signed off): 26 passed; open: routing, slack, electrical

The own checks gave the results below. runs/19_clock_report.rpt is the clock report.

::

    pass  chains hold all 7905 scan flops
    four-state: 88 control outputs sampled 472 times from 200 ns, reset released at 300 ns
    clock_report: all limits met at the slow corner
    clock_report: all limits met at the fast corner
    FAIL  utilization 56.7 % of the core, target 52 %, at most 55 %
    pass ulpi_inputs setup slow: worst 6.331 ns from ulpi_ub_data[7] over 84 paths
    FAIL idle_power_ratio 0.301 (at most 0.15): idle 18.274 mW, full load 60.720 mW

3. What failed or was not checked
---------------------------------

One core path misses by 0.021 ns. It starts at a slot table flop of translator 2, whose clock
passes the translator's activity gate and one balancing delay cell, and ends at a flop that the
netlist names ``_94501_``. No further repair was run on this database.

The ULPI data inputs, their board load, utilization, idle power and the routing tool row stay open
for the reasons given in signoff/pending. The routing tool row was tried again and fails as in
run 18 on the 70 chip pins on the bond pads.

The twelve bench runs, run one after another from the simulator that the bench check built, took
35.1 s together. The bench check took 48 s alone at four jobs, including about 24 s to build the
simulator. Both were measured on this machine at commit 62e11a8.
