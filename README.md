# Fujisawa-HUB

Fujisawa-HUB is a USB 2.0 high-speed hub for two hosts, built as a full chip in IHP SG13G2. Upstream
ULPI ports A and B each see a three-port hub of their own, and downstream ports 1 to 3 are owned by
one host at a time. A port moves to the other host by an in-band vendor request without a reset of
its device. The hub answers the new owner's enumeration from a descriptor cache and maps the new
owner's address to the device's own one. The chip is one flat level with a pad ring of 82 pads,
11 single-port SRAMs and about 40,000 logic cells, clocked at 115 MHz in the core and at 60 MHz at
each of the five ULPI ports.

![Routed chip, run 31](runs/layout_small.png)

The design is **not signed off**. Release 1.0 (section 6) is the routed, filled chip of run 31,
built from commit 3ce4a1f (tag v1.0). Its sign-off run ends SIGNOFF OPEN with 27 checks passed,
open only on two `tool:` rows, and it misses two own limits, the idle power ratio and utilization.
Main carries repairs of fifteen faults that release 1.0 shows at its pins (Specification, section
11). Run 36 laid main out, and run 37 routed its repair stages again without the detours that
had cost run 36 its timing. Run 37 still misses setup by 0.833 ns at 58 endpoints, the clock slew
limit at seven pins and the shift mode's port skew, and the reset pad's core output exceeds its
slew limit (section 2). Run 39 mapped main's RTL with release 1.0's wire-load model, which took
the netlist from 97,305 back to 60,590 instances, and the routes of its repairs then detoured
nets where the channels cross at the die's center. It was stopped at -6.630 ns of setup ahead of
sign-off. Main now places the other cells after the gate bank, and run 40 took that through the
functional repair on the routed chip. No run of main is adopted, and release 1.0 stays the
delivered database. Main no longer rebuilds it, and tag v1.0 does.

## 1. Targets and results

The table gives each target of the specification against the figures of release 1.0 (run 31,
commit 3ce4a1f, runs/31_clean_rebuild_pad_load.rst) and of main's layout (run 37, commit 623c2da,
runs/37_repair_routes.rst). Run 37 kept run 36's RTL and stages up to the functional repair, so
its bench, coverage and mutant figures are those of run 36's complete sign-off run
(runs/36_repairs_at_the_pins.rst). Run 37 predates the synthesis change of run 39, which reached
no final database (section 2). Bench figures come from the sign-off tool's bench check on the
RTL, and flow figures from the runs recorded in [runs/](runs/), whose table is runs/runs.csv.

| Target | Specification | Release 1.0, run 31 | Main, run 37 |
|---|---|---|---|
| Port throughput, slowest port | at least 480 Mb/s | 480 Mb/s | 480 Mb/s |
| Repeat latency, both ways, worst phase | at most 200 ns | 170.5 ns on the RTL | 170.5 ns on the RTL; 184.2 ns down and 182.0 ns up at the pads, from the source PHY's edge plus 1.0 ns, with the slow-corner delays of the routed chip |
| Answer time of hub-built packets at ua and ub | at most 14 ULPI cycles | 11 (bench check of commit 36b3156) | at most 10 behind a host's PHY_WRITE with the PHY's NXT 10 to 12 cycles late, test=hub_state |
| Handover, owner change to connected | at most 2 microframes | 2 | 2 |
| Bench run time, twelve runs | under 40 s | 43 s together (commit 8fbf92d) | 57 s together, beside run 36's other sign-off checks |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 26 of 30, 18 of 20; 25 of 30 by the twelve runs alone (run 36) |
| Coverage | 90% of lines and branches | 95.7% lines, 93.8% branches | 94.9% lines, 92.9% branches by the twelve runs alone (run 36) |
| Size | about 30,000 cells (corrected plan about 38,000) | 39,466 logic cells at FIFO_DEPTH 16 | 41,364 logic cells |
| Die | at most 6,450,000 um2 | 3194 by 1997 um, 6,378,418 um2 | the same |
| Core utilization | 52%, at most 55% | 56.7% | 58.5% |
| Setup, final, both modes | met | +0.027 ns | -0.833 ns, core clock, 58 endpoints |
| Hold, final, both modes | met | +0.051 ns | +0.051 ns |
| Core clock skew | 0.6 ns or less | 0.571 ns, own clock report at the slow corner | 0.768 ns, own clock report at the slow corner |
| ULPI clock skew | 0.5 ns or less | 0.161 to 0.246 ns | 0.146 to 0.196 ns |
| Clock insertion from the pad | 3.5 ns or less | 3.134 ns core and 1.946 ns ULPI | 3.131 ns core and 2.056 ns ULPI |
| Hold buffers | under 8% of cell area | 3.49% | 4.44% |
| Signal routing layers | Metal1 to Metal5 | Metal1 to Metal5, router violations 0 | Metal1 to Metal5, router violations 0 |
| Idle power, standard cells | at most 15% of full load | 16.6% at typical (2.598 of 15.619 mW) and 16.9% at slow (2.151 of 12.740 mW) | 16.1% at typical (2.641 of 16.430 mW) and 16.3% at slow (2.189 of 13.414 mW) |
| Board load at the bidirectional pads | within the pad tables' 10 pF | 10.000 pF at every corner, own check pad-load | 10.000 pF at every corner, own check pad-load |
| Static IR drop per core rail | 3% or less | 0.86% | 0.90% |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; routing and electrical open on their `tool:` rows | SIGNOFF PARTIAL on the layout's groups, 20 passed; slack and clocks fail, electrical fails at the reset pad beside its `tool:` row, routing open on its `tool:` row |

## 2. Status

Done: the specification, the interface specification, the integration notes, the pad list and
the review table in doc/; the Murphi models of the handover protocol (`make model`); the whole
RTL at full size, with every unit below a root clock gate; the top-level testbench with its
reference model and answer time check, whose twelve runs and eight extra runs all pass on main;
the constraints of both modes; the flow from RTL to a GDS with seal ring and own fill; the
hand-off views (`make views`); complete sign-off runs from an empty build folder (runs 25, 29, 30,
31 and 36) and run 37's sign-off run of the layout's groups; the project's own checks. The
changes of earlier runs and their causes are in the run records under runs/.

Changed on main since release 1.0: fifteen faults of release 1.0 at the pins are repaired, each
with a directed check in test=reset_cuts, test=split_recovery, test=hub_state or test=domain_reset
that fails on release 1.0's RTL and passes on main (runs/36_repairs_at_the_pins.rst). The units and
commits are listed in the Specification, section 11, and the Interface Specification states the
repaired behaviour. The assertion of a domain reset into the shared units and the gate enables is
now an ordinary timed core path through an isolation flop per port (design review, D3). No ECO
script or metal patch of release 1.0 was specific to its netlist, so none is kept apart for it.

Run 36 laid main out with release 1.0's flow. Setup stood at -0.084 ns after the functional repair
on the routed database, and the shift repair's route then took it to -2.686 ns, since it
detoured the repairs' nets around the crossing of the channels at the die's center. The
repairs' routes used the route stage's layer adjustments, and a trial routed those nets through
the crossing with lower ones. Run 37 routes the repairs with lower adjustments and routes the
detoured nets again (commit 623c2da), resumed from run 36's build at the shift repair. On the shift repair's extraction setup read -0.728 ns in place of -2.686 ns.
The functional final repair met setup on its estimates by resizing 28 cells, and its route then
laid the nets of those cells out up to three times longer, which left -0.833 ns at 58
endpoints (runs/37_repair_routes.rst). Four variants of the final repairs on run 37's database
did not do better.

Runs 36 and 37 carried 97,305 instances from synthesis against release 1.0's 57,710. ABC picks
its wire-load model by the mapped area, and main's RTL crossed the slow library's step from the
50k to the 100k model, whose longer wires made ABC's buffering add 36,700 buffers to what the
same RTL takes at 50k. Synthesis now maps with
the 50k model at every size (commit dc766eb), and every global route of the final repairs names
its congestion report, since a stale name stopped one with ODB-0269 (commit 868728b). Run 39 laid
out that flow from an empty build folder. Its cells took 1,097,151 um2 at the functional final
repair, 59.4% of the core with the SRAMs, against run 36's 58.6% at the same stage. Its route
stage ended at -11.839 ns after the global route's diode step, and the shift repair and the
functional final repair on the routed database then counted 1,487 and 2,324 cells new, resized or
moved. Their routes detoured nets where the channels cross, and the functional final repair's
extraction read -6.630 ns. A trial routed its 90 detoured nets again and 70 of them detoured
once more, at -3.865 ns. The run was stopped there, without the
shift final repair or a sign-off run (runs/39_wire_load_rebuild.rst).

Half of the nets that detoured again touch the gate bank, which placement set down after global
placement among cells already there, at 90.6% density on its rows and 81.1% in the band 100 um north
and south of them. A second global placement with the bank fixed (commit a394442) takes the band to
66.5%. Run 40 took that flow through the functional repair on the routed chip. Setup read -0.817 ns
against run 39's -5.678 ns after the global route, with the core clock's skew at 0.722 ns against
1.647 ns, and -1.589 ns against -11.839 ns after the detailed route. The functional repair then met
setup on its estimates with +0.100 ns (runs/40_gate_bank_room.rst).

Open, each with its row in signoff/pending where the sign-off command judges it:

- Main's flow has no final database. Run 39 stopped at the functional final repair with -6.630
  ns of setup and -0.889 ns of hold, since the repairs' routes found no room where the channels
  cross, around the gate bank. Run 40, with room around the bank, stopped after the functional
  repair, and its shift and final repairs, sign-off run and own checks are the next step. The
  global route in the shift repair's diode loop still names no congestion report. It ran in
  runs 37 and 39 and did not stop there.
- Main's last layout through sign-off, run 37 (commit 623c2da), misses setup by 0.833 ns at 58
  endpoints, seven clock pins exceed 150 ps of slew at the typical corner (238.4 ps at most) and
  the shift mode's port skew reads 1.300 ns against 1.2 ns (rows slack and clocks). The reset
  pad's core output reaches 1.268 ns of slew against 1.2 ns in the electrical check, which its
  `tool:` row does not excuse, and the own clock report reads a core skew of 0.768 ns against 0.6
  ns. 53 of the 58 setup misses start at descriptor cache 2's owner flop, whose loads spread over
  the die. Release 1.0 meets all of these but has the faults above.
- The electrical check's range rule counts the bidirectional pad pins' own capacitance into
  their board load (40 pins at 10.36 to 10.39 pF against 10 pF). This is a `tool:` row, and the
  own check pad-load stands in.
- The routing check's top-layer rule counts the chip pins on the bond pads in TopMetal2. This is a
  `tool:` row, and the own check route-layers stands in. Both `tool:` rules were run again on
  run 36's and run 37's databases with signoff 1.6d and read as before.
- Idle power is 16.6% of full load at typical and 16.9% at slow in release 1.0, against 15%, after
  four attempts (runs/32_bank_leaves.rst, runs/35_release_counts_routed_trim.rst).
  Run 36 reads 16.1% and 16.3%, and run 37 the same.
- Utilization is 56.7% in release 1.0 against at most 55% on the fixed die of the freeze, and
  58.5% in run 37. Reaching 55% needs less area in the buffers for the fanout limit, the
  clock trees and hold repair, and no attempt has been made since run 25.
- The size is 41,364 logic cells at FIFO_DEPTH 16 on main, against the corrected plan of about
  38,000.
- The extra bench runs are judged by the coverage and mutant checks only, since the sign-off
  command's bench check takes design.json's twelve runs. The directed checks of the repairs are in
  three of them.
- No bus reset from a host is detected, so remote wakeup and endpoint halt survive one (USB 2.0,
  9.1.1.5). The hub accepts SET_FEATURE ENDPOINT_HALT and GET_STATUS of endpoint 0x81 while it is
  not configured, and RESET_TT does not check that wValue is 0.
- A kept complete-split answer is lost when another endpoint's start split takes its slot first,
  and a repeat 125 to 250 us after the answer gets ERR. A SPLIT dropped without its token gets no
  answer, so the host times out and retries.
- A host's PHY access waits while an answer is owed, for up to 127 ULPI cycles (2.1 us). At high
  speed a packet whose TXCMD DIR cuts is dropped, with no retry.
- The bench checks of repair 6 and of the cache case of repair 1 pass also without the crossbar's
  part of them, since the link's drop of a late packet and the port's presence rule cover the same
  cases. The crossbar's
  receive check and its side-by-side discard were checked only by unit benches outside the
  repository. The d2 transmit that test=domain_reset cuts is made by host A slowing d2's PHY to
  full-speed pacing, and the abort checks see a released bus through bench pull-downs that only
  act while STP is high and DIR low.
- Repair 14, the timing of the domain reset's assertion, has no bench check, since a simulation
  without delays cannot show it. Its check is the timing analysis of the isolation flops' paths.
- No run reaches design review row F4's case, a low-speed split on the bus at the drop.
- Six mutants survive the bench, and the design's own twelve runs alone catch 25 of 30 over all
  modules, under the bar of a release (section 5).
- The bench's twelve runs take 57 s together in run 36's sign-off run, against 40 s.

## 3. Use

The project needs these tools on the path: `signoff` (the sign-off command, which judges the
design), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its Python
module, and the IHP SG13G2 kit in `$PDK_ROOT` with the platform files in `$FLOW_HOME/platforms`.
`make model` also needs the Debian package rumur.

The test command is `make ci`, which `.ci/run` calls after it has installed what it uses. The
other targets are below.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutant checks, flow through global placement, floorplan check, early sign-off run |
| `make bench` | the sign-off tool's design, bench and coverage checks on the RTL |
| `make mutants` | the sign-off tool's mutant check of the bench |
| `make place` | synthesis, floorplan, pads, macros, scan replacement, power grid, placement and repair |
| `make gds` | scan stitching, clock trees with branch balancing, shift mode hold repair, global and detailed route, the functional, shift and two final repairs on the routed database, both modes timed on the last extraction, GDS with seal ring and fill |
| `make signoff` | the complete sign-off run on the GDS, then `make views` and the own checks into build/signoff/full_checks |
| `make views` | the hand-off views into build/views with a manifest of sizes and hashes, each read back once |
| `make pad-list` | doc/pad_list.rst, the 82 pads in bond order, from the final database |
| `make own-checks` | scan flush, four-state reset, clock report, area, signal routing layers, idle power at the typical and slow corners, repeat latency at the pads and the bidirectional pads' board load |
| `make shift-timing` | shift mode timing of the stitched placement, before the clock tree |
| `make check-floorplan` | the floorplan and scan targets held against the repaired placement |
| `make model` | the Murphi models of the handover protocol |
| `make clock-power` | power of the clock cells above the gates on the tree stage's database, typical corner |
| `make pad-latency` | repeat latency at the pads, the bench figure plus the slow-corner pad and crossing delays of the final database |
| `make pad-load` | the board load at each bidirectional pad pin, the timer's load less the pin's own capacitance, against the pad cell's tables at every corner |

All results go to build/. THREADS (default 8) sets the thread count of every OpenROAD and
sign-off call.

Each stage is redone when the contents of its inputs change, through a stamp of input hashes
under build/stamps, so a build folder kept across checkouts resumes at the stage that changed.
Run 37 ran `make signoff THREADS=12` on a fresh clone of commit 623c2da whose build folder was a
copy of run 36's, so the stamps resumed it at the shift repair. Its complete sign-off run was
stopped by hand once setup had failed, and
`signoff run signoff/fujisawa_hub.toml --only <groups> -j 12 --out build/signoff/layout` then
judged the layout's groups, without rtl, bench, coverage and mutants. The own checks ran one by
one on the same folder, idle-power with that run's report and pad-latency with run 36's bench
log of the same RTL. Run 39 ran `make signoff THREADS=12` on a fresh clone of commit dc766eb
with an empty build folder, took commit 868728b after its functional final repair stopped, and
was resumed by make and stopped by hand after that stage. Run 40 ran `make global-route` and
`make eco` at 12 threads with the flow of commit a394442, with the stages up to the power grid
copied from run 39's build (runs/40_gate_bank_room.rst). The commands of earlier runs are in their records.

## 4. Own checks

The sign-off command judges the design. Beside it, the project's own checks cover what the
specification asks and the command does not judge. Each was seen to fail on a damaged input.

| Check | What it judges | Result, run 31 (release 1.0) | Result, run 37 (main) |
|---|---|---|---|
| scan-shift | each of the four chains flushes a pattern, its complement, all ones and alternating ones and zeros from ulpi_d1_data to ulpi_d2_data on the final netlist | pass, 2,046, 2,046, 2,045 and 2,045 flops | pass, 2,091, 2,091, 2,090 and 2,090 flops |
| four-state | no control output of the RTL is unknown after reset, in Icarus | pass | pass, run 36 (the RTL is the same) |
| clock-report | insertion, skew, SRAM clock pins and clock gates of each domain at the slow and fast corners | pass, core insertion 3.134 ns and skew 0.571 ns at the slow corner, ULPI skews 0.161 to 0.246 ns | fail, core insertion 3.131 ns and skew 0.768 ns at the slow corner, ULPI skews 0.146 to 0.196 ns |
| area-report | hold buffer area under 8% of cell area, utilization at most 55% | fail, utilization 56.7%; hold buffers 3.49% | fail, utilization 58.5%; hold buffers 4.44% |
| route-layers | no signal wire or via above Metal5 on the routed database | pass, 438,127 segments and 465,188 vias | pass, 477,905 segments and 499,893 vias |
| idle-power | standard-cell power of test=idle's idle window at most 15% of the workload's, typical and slow corners | fail, 0.166 and 0.169 | fail, 0.161 and 0.163 |
| pad-latency | repeat latency at the pads within 200 ns, the bench figure plus the slow-corner clock, pad and crossing delays of the final database, from the source PHY's edge plus 1.0 ns | pass, 182.1 ns down and 180.1 ns up, from the bench PHY's 2.0 ns | pass, 184.2 ns down and 182.0 ns up, the bench figure of run 36 |
| pad-load | board load at each bidirectional pad pin, the timer's load less the pin's own Liberty capacitance, within the pad cell's tables at the slow, typical and fast corners | pass, 10.000 pF on all 40 pins at every corner | pass, 10.000 pF on all 40 pins at every corner |

Run 31's hand-off views were built and each read back once, and its clock report is
runs/30_clock_report.rpt. The views of runs 36 and 37 were not built, since their sign-off runs
failed.

## 5. Mutant survivors

The mutant check of run 36's sign-off run, on the RTL of main, catches 26 of 30 mutants drawn over all modules and 18
of 20 in control logic, with the extra bench runs counted. The design's own twelve runs alone
catch 25 of 30 over all modules, 83.3% against the 85% that binds at a release, and 18 of 20 in
control logic. The six that survive are below, each with what it changes. None is proved
equivalent, and the effects come from reading the RTL. The design check forbids a bench that
reaches inside the design, and the mutant check simulates a flat netlist, so a mutant that only
adds clock edges cannot be seen from the pads.

| Survivor | Mutant | Effect at the pads |
|---|---|---|
| 2 | tt_answer_sender.sv:182, `reserved_q != 2'd0` stuck at 0 in `busy` | none. Every word fetched for a packet is popped with its last body byte before SEND_END, so `reserved_q` is 0 whenever the sender is idle |
| 11 | ulpi_link.sv:271, on d1, bit 2 of the constant in `state == S_TX_CRC_HIGH` inverted, so `tx_active` holds in S_CHIRP_DATA in place of S_TX_CRC_HIGH | none found. The transmit CRC moves only in the command and data states, so the gate's closing in S_TX_CRC_HIGH changes nothing, and in a chirp the port takes no traffic. Not confirmed by a run |
| 14 | xbar_down_path.sv:270, `tt_entry[9:8] == TAG_DATA` stuck at 1 in `inject_address` | none. The port engine follows every token PID with its two token bytes, so the entry after an accepted token PID is always its address byte |
| 16 | root_clock_gate.sv:44, bit 2 of the release count of ub's crossbar up path root gate stuck at 0 | none. The count wraps from 3 to 0 and never reaches 4, so the gate stays open and only adds edges |
| 94 | tt_slot_table.sv:421, in port 2's translator, bit 1 of the state a completed transaction takes stuck at 0, so SLOT_DONE becomes SLOT_QUEUED | a completed split of port 2 would run on the bus again. No run completes a split on port 2 whose repeat its checks would see, so this needs a directed check, not yet written |
| 96 | ulpi_port.sv:304, `~ulpi_rst_n` stuck at 1 in the ULPI synchronizer gate's enable | none that the specification rules out. The gate follows the ULPI root gate, and a hub-built packet can leave up to two ULPI cycles sooner, which the Specification, section 7.2.4, allows |

Survivor 12 of the same draw, a split done of port 2's slot 0 sent to the host recorded in slot 1,
survived the CI rehearsal of commit 285a0f8. test=split_recovery now hands port 2 back after host
A's only split on slots that last held host B's, and that mutant fails it. No run reaches design
review row F4's case, a low-speed split on the bus at the drop, which needs a device answer longer
than 8 bytes.

## 6. Release 1.0

Release 1.0 is the database of run 31, built from commit 3ce4a1f, which carries the tag v1.0.
`make signoff` on a clean checkout of the tag rebuilds it. Its sign-off verdict is SIGNOFF OPEN
with 27 checks passed, with routing and electrical open on their `tool:` rows (section 2). The
chip is not signed off. `make views` writes its hand-off views into build/views with a manifest:
the GDS with seal ring and fill, a LEF abstract, Liberty models at the slow, typical and fast
corners, the netlist with and without supply pins, SPEF at the three RC corners and the SDC of
both modes. The pad list is doc/pad_list.rst, and the clock report is runs/30_clock_report.rpt,
which run 31 repeats. Runs 25, 29 and 30, the earlier complete runs, and runs 36 and 37, main's
layouts, are recorded in runs/ and are not released. Main's RTL carries the repairs of section
2, and `make signoff` on main runs the flow of run 40, which has not yet reached a final
database. Run 37's flow is that of commit 623c2da, and a clean checkout of the tag v1.0
rebuilds the release.
