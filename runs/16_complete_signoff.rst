Run 16: repair on the routed database and the complete sign-off run
====================================================================

1. Repair on the routed database
--------------------------------

The route stage of run 15 read -0.596 ns of core setup and -0.032 ns of hold on its extraction,
and -2.054 ns on the DIR to data release of port d2. The release had lost 2.5 ns to about 25
buffers after each DIR pad, which the shift mode hold repair had strung while the shift
constraints gave held pins only 1.0 ns after the edge. The shift constraints now give held pins
half the shift period (commit 838619a), and the new stage flow/eco.tcl takes the 55 buffers out.

The stage reads the route stage's extraction, sizes cells for setup and inserts buffers for hold,
and routes again the nets of every new, resized or moved cell. Rebuffering and buffer removal
stopped the session on the routed database (RSZ-0074 and a crash in makeBufferedNetGroute), so
setup repair sizes only. It resized 30 cells and inserted 202 hold buffers, and the router ended
with 0 violations after two antenna rounds. The stage ran as a plain OpenROAD session, since make
would have rebuilt from the shift hold stage, whose constraints changed after it ran. The GDS
stage and the fill ran the same way, with the recipe of the Makefile.

The table compares the two extractions of the flow, one set of rules for all corners.

==========================  ==============  ==============
Item                        Route           Repaired
==========================  ==============  ==============
clk_core setup WNS          -0.596 ns       -0.140 ns
clk_core setup TNS          -6.256 ns       -0.225 ns
clk_core hold WNS           -0.032 ns       +0.012 ns
Core skew                   0.509 ns        0.511 ns
Core insertion, latest      3.483 ns        3.500 ns
==========================  ==============  ==============

2. Complete sign-off run
------------------------

``signoff run signoff/fujisawa_hub.toml -j 12 --record`` read the final database and the filled
GDS of commit 0018b8c's flow, both modes at every corner, and ended SIGNOFF OPEN in 63 minutes, the rtl check taking the longest.
It wrote runs/signoff.csv. The table gives each check's verdict.

=============  =======  ====================================================================
Check          Verdict  Figure or cause
=============  =======  ====================================================================
lock           PASS
design         PASS
bench          PASS     twelve runs, 67 s of simulation under the run's load
coverage       PASS     95.2% lines, 92.5% branches
mutants        PASS     27 of 30 and 14 of 20 caught
gatesim        PASS     24 items, synthesized and final netlists
size           PASS     42,704 logic cells by the check's count
equiv          PASS     scan_en and test_mode held at 0
rtl            PASS     61 minutes
structure      PASS     lockup latches listed
crossings      OPEN     two lockup latches fed from a synchronizer's first stage
placement      PASS     57,338 placed cells, utilization 56.7%
macros         PASS
grid           PASS
routing        OPEN     top-layer rule counts the chip pins on the bond pads (tool row)
antenna        PASS
power          PASS     60.738 mW, 35.039 mW of it in the pads
ir             PASS     1.38% on VDD, 0.81% on VSS
drc            PASS     density included, 1,085 bond pad markers not counted, extra rules left out
lvs            PASS
corners        PASS
parasitics     PASS
slack          OPEN     ULPI inputs, core setup at maximum RC, DIR release, small hold misses
clocks         PASS
electrical     OPEN     ULPI port load on the board driver, 34 signal slews
sdc            PASS
constrained    PASS
exceptions     PASS
goals          PASS     port_mbps 480, repeat_latency_ns 170.5, handover_microframes 1
=============  =======  ====================================================================

The frozen, rebuilt, levels, faults and record checks had nothing to judge. The record check
wrote its 21 figures to runs/signoff.csv.

The lines below are the worst of each open item.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.9211 ns (at least 0), ulpi_ub_data[7] to u_core.u_port_ub.link_rdata[7]_reg/D; 236 of 16349 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.029194 ns (at least 0), ulpi_d2_dir to ulpi_d2_data[0]; 4 of 48 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.000321 ns (at least 0), u_core.u_descriptor_cache1.write_address_q[5]_reg/Q to u_core.u_cache1.u_macro/A_ADDR[5]
   fail hold/shift/fast_1p32V_m40C: -0.031665 ns (at least 0), u_core.u_port_d1.u_tx_fifo.g_read_sync[0].u_sync.async_in_reg/Q to ...g_read_sync[0].u_sync.stage1_reg/D; 8 of 16344 endpoints miss
   fail setup/func/slow_1p08V_125C, clock group clk_core: -0.7451 ns, u_core.u_hub_a.u_control_endpoint.up_present_reg to u_core.tx_entry[44]_reg/D
   fail slew/func/slow_1p08V_125C: 34 pins over; worst _90803_/A 3.326 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 98 pins over; worst ulpi_d1_data[0] 1.039e+04 fF (at most 2400)
   fail top_layer: 70 nets above Metal5: clk on TopMetal2 at 105.000 369.000 um and 69 more
   fail synchroniser/...: stage 1 of 2 (u_core.u_port_d3.u_rx_fifo.g_write_sync[4].u_sync.stage1_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_chain3_lockup3

3. Own checks
-------------

``make -k scan-shift four-state clock-report area-report ulpi-inputs`` ran on the same database,
and the idle power came from ``signoff run signoff/fujisawa_hub_idle.toml --only power``. The table
gives their results.

================  ========  ===============================================================
Check             Verdict   Figure
================  ========  ===============================================================
scan-shift        pass      chains of 1,977, 1,976, 1,976 and 1,976 flops, 7,905 in all
four-state        pass      88 control outputs known from 200 ns on
clock-report      fail      core insertion 3.500 ns against 3.5, skew 0.511 ns against 0.6
area-report       fail      utilization 56.7% against 55%, hold buffers 1.99% of cell area
ulpi-inputs       pass      +6.333 ns setup, +0.426 ns hold with the 1 ns board edge
idle-power        fail      18.3 mW idle against 60.738 mW full load, 0.301 against 0.15
================  ========  ===============================================================

Each own check was seen to fail once on a damaged input, as the table below gives. The damaged
inputs were made outside the repository from the run 13 database, except where noted.

===============  =====================================================  ======================================================
Check            Damage                                                 Line seen
===============  =====================================================  ======================================================
scan-shift       scan input of chain 1's 1000th flop cut                FAIL chain 1: the pattern never reached ulpi_d2_data[1]
scan-shift       chain 2's 501st flop bypassed                          FAIL chains hold 5919 flops of the 7894
scan-shift       scan outs of chains 2 and 3 crossed                    FAIL chain 2: 2104 of 6435 bits wrong
four-state       STP reset removed from an RTL copy                     FAIL ulpi_ua_stp unknown, first at 200.0 ns
clock-report     a clk_d1 flop on its mux output, core tree on buf_1    FAIL clk_d1 skew 1.157, FAIL clk_core insertion 5.951
area-report      4,000 unconnected hold buffers added                   FAIL hold buffers 16.90%, FAIL utilization 61.8%
ulpi-inputs      constraints copy with a 16 ns input delay (run 13)     FAIL ulpi_inputs setup slow: worst -0.651 ns
idle-power       made-up reports of 9 and 50 mW, and one without power  FAIL idle_power_ratio 0.180, FAIL no power_mw figure
===============  =====================================================  ======================================================

4. Causes and fixes still open
------------------------------

The ULPI input setup and the port capacitance come from the board driver on the bidirectional
pins, as section 8.4 of the specification gives, and stay open. Core setup reads -0.745 ns at the
sign-off's maximum RC against -0.140 ns on the flow's nominal extraction. Its worst path runs
through a flop output with 256 fF and an ``sg13g2_o21ai_1`` with 214 fF and a 3.2 ns slew, which
only a buffer can mend. The DIR to data release misses by 29 ps there too. The 34
signal pins over the slew limit lie on nets that the repair stage resized around but did not
buffer, since it can size only. Two lockup latches of chain 3 take their data from a synchronizer's
first stage: flow/stitch.tcl moves first stages off the chain ends only, and the fix rebuilds from
the stitch stage. The shift hold misses of 32 ps are on the same synchronizer stages of port d1.

5. Not checked
--------------

The extra rules of the DRC deck were left out (``[decks] extra_rules = false``). The own fill was
checked by the sign-off DRC on this GDS only.
