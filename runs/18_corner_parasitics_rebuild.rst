Run 18: back end rebuilt at sign-off's RC corners
=================================================

1. Causes and fixes
-------------------

Run 16 left three sign-off items that the back end could reach. Two lockup latches of chain 3
took their data from a synchronizer's first stage, since the stitch kept first stages off the
chain ends only. flow/stitch.tcl now moves the last plain flop to the end of every domain's slice.
On the new stitched database no lockup latch takes its data from a flop named as a synchronizer
stage.

Core setup read -0.140 ns on the flow's extraction and -0.745 ns at sign-off, and 34 pins broke
the slew limit there. Sign-off extracts once with the kit's rules and scales every capacitance by
1.12 at the slow corner and 0.88 at the fast one (its corners check says so). The flow had read the
unscaled extraction at every corner. Read with the scaled capacitance, run 16's database gave
-0.745 ns, sign-off's figure to the picosecond. The stages from the tree on now scale their layer
and wire estimates by corner (set_corner_rc in flow/timing.tcl) and read each extraction as three
scaled copies (read_corner_spef), so tree repair, global route repair and the repair on the routed
database all work at the corners that sign-off times.

The shift constraints had changed after run 16's shift hold stage, so this run is also the first
make-driven build of every stage from the stitch on with the committed constraints. It used the
placement of run 15, from the frozen RTL.

2. Results by stage
-------------------

The table gives each stage's figures at the slow corner for setup and the fast corner for hold,
both with the scaled capacitance. The tree uses placement estimates, global route its own, and
route and repair the extraction.

=============================  ===========  ===========  ===========  ===========
Item                           Tree         Global       Route        Repaired
=============================  ===========  ===========  ===========  ===========
clk_core setup WNS             -0.505 ns    -0.420 ns    -0.579 ns    -0.446 ns
clk_core setup TNS             -0.751 ns    -28.664 ns   -10.910 ns   -1.090 ns
clk_core hold WNS              +0.026 ns    -0.108 ns    -0.019 ns    +0.042 ns
Core skew                      0.474 ns     0.649 ns     0.631 ns     0.672 ns
Core insertion, latest         4.232 ns     3.849 ns     3.668 ns     3.711 ns
=============================  ===========  ===========  ===========  ===========

The tree stage inserted 740 hold buffers and the shift hold stage 119, with +0.029 ns of shift
hold after it. The shift hold stage strung no buffers after the DIR pads, so the repair stage found
none to take out. Global route ended with no overflow at 14.82% of the routing resource. The repair
stage resized 38 cells, inserted 140 hold buffers and rerouted the nets of 927 cells, and the
router ended with 0 violations.

The two worst core paths start at the RX FIFO read pointers of ports ua and ub, whose branch the
balancing delays by about 1.5 ns, and end at flops clocked early in the tree. Each drives a 187 fF
net from an ``sg13g2_nand3_1`` with a 2.5 ns slew, which needs a buffer that the sizing-only
repair on the routed database cannot place.

::

    Startpoint: u_core.u_port_ub.u_rx_fifo.read_binary[1]_reg
    Endpoint: u_core.cache_answer_length[32]_reg
         1    0.187    2.526    1.983   11.192 v _91164_/Y (sg13g2_nand3_1)
                                       -0.446   slack (VIOLATED)

3. Sign-off
-----------

The first complete run on this database ended SIGNOFF FAIL with 25 checks passed. Its crossings
check passed every crossing and failed only on the pending row for the lockup latches, under
which nothing failed any more. The row was removed, and the slack and electrical rows were given
this run's figures.

The second complete run, ``signoff run signoff/fujisawa_hub.toml -j 12 --record``, read the
same database and GDS with the bench of commit 220099e and ended SIGNOFF OPEN in 68 minutes, with
26 checks passed. It wrote runs/signoff.csv. The table compares it with run 16.

=============  ============================  ============================
Check          Run 16                        Run 18
=============  ============================  ============================
crossings      OPEN, two lockup latches      PASS
slack          ULPI -2.921 ns, core -0.745   ULPI -2.922 ns, core -0.446
               ns, hold -0.032 ns in shift   ns, hold met in both modes
electrical     ULPI ports, 34 slew pins up   ULPI ports, 14 slew pins up
               to 3.33 ns                    to 3.04 ns
routing        OPEN, tool row                OPEN, tool row
power          60.738 mW                     60.988 mW, 35.032 mW in pads
ir             1.38%                         1.40%
Checks passed  25                            26
=============  ============================  ============================

The own checks on the final database gave the results below.

::

    pass  chains hold all 7905 scan flops
    four-state: no control output unknown after reset
    FAIL  clk_core insertion 3.711 ns at most, limit 3.5 (slow corner)
    FAIL  clk_core skew 0.672 ns over flops and SRAM clock pins, limit 0.6 (slow corner)
    FAIL  utilization 56.7 % of the core, target 52 %, at most 55 %
    pass ulpi_inputs setup slow: worst 6.331 ns from ulpi_ub_data[7] over 84 paths
    FAIL idle_power_ratio 0.304 (at most 0.15): idle 18.544 mW, full load 60.988 mW

runs/18_clock_report.rpt is the clock report of this database.

4. What failed or was not checked
---------------------------------

The core skew rose from 0.511 ns to 0.672 ns and the latest insertion from 3.500 ns to 3.711 ns,
with both read at the scaled slow corner now. The branch balancing set its target on placement
estimates, and the routed clock wires moved the late branches further out. The tree was not built
again.
