# Fujisawa-HUB

Fujisawa-HUB is a USB 2.0 high-speed hub for two hosts, built as a full chip in IHP SG13G2. Upstream
ULPI ports A and B each see a three-port hub of their own, and downstream ports 1 to 3 are owned by
one host at a time. A port moves to the other host by an in-band vendor request without a reset of
its device. The hub answers the new owner's enumeration from a descriptor cache and maps the new
owner's address to the device's own one. The chip is one flat level with a pad ring of 82 pads,
11 single-port SRAMs and about 40,000 logic cells, clocked at 115 MHz in the core and at 60 MHz at
each of the five ULPI ports.

![Routed chip, run 41](runs/layout_small.png)

The design is **not signed off**. Main's layout is run 41, whose stages ran the flow of commit
c221278 on main's RTL. Its sign-off run ends SIGNOFF OPEN with 27 checks passed, open only on two
`tool:` rows, and it misses two own limits, the idle power ratio and utilization. Main carries
repairs of seventeen faults found after release 1.0 (Specification, section 11). Release
1.0 (section 6) is the routed, filled chip of run 31, built from commit 3ce4a1f (tag v1.0), whose
sign-off run ended SIGNOFF OPEN with 27 checks passed on the same two `tool:` rows.

## 1. Targets and results

The table gives each target of the specification against the figures of release 1.0 (run 31,
commit 3ce4a1f, runs/31_clean_rebuild_pad_load.rst) and of main's layout (run 41,
runs/41_kept_answer_chirp_window.rst). Bench figures come from the sign-off tool's bench check on the RTL,
and flow figures from the runs recorded in [runs/](runs/), whose table is runs/runs.csv.

| Target | Specification | Release 1.0, run 31 | Main, run 41 |
|---|---|---|---|
| Port throughput, slowest port | at least 480 Mb/s | 480 Mb/s | 480 Mb/s |
| Repeat latency, both ways, worst phase | at most 200 ns | 170.5 ns on the RTL | 170.5 ns on the RTL; 183.4 ns down and 181.7 ns up at the pads, from the source PHY's edge plus 1.0 ns, with the slow-corner delays of the routed chip |
| Answer time of hub-built packets at ua and ub | at most 14 ULPI cycles | 11 (bench check of commit 36b3156) | at most 10 behind a host's PHY_WRITE with the PHY's NXT 10 to 12 cycles late, test=hub_state |
| Handover, owner change to connected | at most 2 microframes | 2 | 2 |
| Bench run time, twelve runs | under 40 s | 43 s together (commit 8fbf92d) | 67 s for the bench check's runs, beside run 41's other sign-off checks |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 26 of 30, 18 of 20; 25 of 30 by the twelve runs alone |
| Coverage | 90% of lines and branches | 95.7% lines, 93.8% branches | 96.1% lines, 94.1% branches; 94.9% and 92.9% by the twelve runs alone |
| Size | about 30,000 cells (corrected plan about 38,000) | 39,466 logic cells at FIFO_DEPTH 16 | 41,182 logic cells at FIFO_DEPTH 16 |
| Die | at most 6,450,000 um2 | 3194 by 1997 um, 6,378,418 um2 | the same |
| Core utilization | 52%, at most 55% | 56.7% | 57.6% |
| Setup, final, both modes | met | +0.027 ns | +0.071 ns |
| Hold, final, both modes | met | +0.051 ns | +0.050 ns |
| Core clock skew | 0.6 ns or less | 0.571 ns, own clock report at the slow corner | 0.578 ns, own clock report at the slow corner |
| ULPI clock skew | 0.5 ns or less | 0.161 to 0.246 ns | 0.155 to 0.217 ns |
| Clock insertion from the pad | 3.5 ns or less | 3.134 ns core and 1.946 ns ULPI | 3.040 ns core and 2.060 ns ULPI |
| Hold buffers | under 8% of cell area | 3.49% | 3.26% |
| Signal routing layers | Metal1 to Metal5 | Metal1 to Metal5, router violations 0 | Metal1 to Metal5, router violations 0 |
| Idle power, standard cells | at most 15% of full load | 16.6% at typical (2.598 of 15.619 mW) and 16.9% at slow (2.151 of 12.740 mW) | 16.7% at typical (2.628 of 15.751 mW) and 16.9% at slow (2.174 of 12.834 mW); run 40 read 15.6% and 15.8% |
| Board load at the bidirectional pads | within the pad tables' 10 pF | 10.000 pF at every corner, own check pad-load | 10.000 pF at every corner, own check pad-load |
| Static IR drop per core rail | 3% or less | 0.86% | 0.87% |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; routing and electrical open on their `tool:` rows | SIGNOFF OPEN, 27 passed; routing and electrical open on their `tool:` rows |

## 2. Status

Done: the specification, the interface specification, the integration notes, the pad list and
the review table in doc/; the Murphi models of the handover protocol (`make model`); the whole
RTL at full size, with every unit below a root clock gate; the top-level testbench with its
reference model and answer time check, whose twelve runs and eight extra runs all pass on main;
the constraints of both modes; the flow from RTL to a GDS with seal ring and own fill; the
hand-off views (`make views`); complete sign-off runs (runs 25, 29, 30, 31, 36, 40 and 41); the
project's own checks. The changes of earlier runs and their causes are in the run records under
runs/.

Changed on main since release 1.0: fifteen faults of release 1.0 at the pins are repaired, each
with a directed check in test=reset_cuts, test=split_recovery, test=hub_state or test=domain_reset
that fails on release 1.0's RTL and passes on main (runs/36_repairs_at_the_pins.rst). Two more
followed: a kept complete-split answer is no longer freed at the owner's second microframe
boundary, and a low-speed port's reset counts LineState for a chirp only after the write of 0x50.
Their directed checks, in test=split_recovery and test=hub_state, fail on the RTL before each
change and pass after it (runs/41_kept_answer_chirp_window.rst). The units and
commits are listed in the Specification, section 11, and the Interface Specification states the
repaired behaviour. The assertion of a domain reset into the shared units and the gate enables is
now an ordinary timed core path through an isolation flop per port (design review, D3). No ECO
script or metal patch of release 1.0 was specific to its netlist, so none is kept apart for it.

Main's flow differs from release 1.0's in five places, each found on a layout of main's RTL.

| Commit | Stage | Change | Record |
|---|---|---|---|
| 623c2da | shift repair | the repairs' routes use lower layer adjustments and route the detoured nets again | runs/37_repair_routes.rst |
| dc766eb | synthesis | ABC maps with the 50k wire-load model at every size, where main's mapped area had crossed to 100k | runs/39_wire_load_rebuild.rst |
| a394442 | placement | a second global placement with the clock gate bank fixed, so other cells leave its rows | runs/40_gate_bank_room.rst |
| 39314d1, c3de380 | shift final repair | a buffer at a slow pad input, and clock leaves: far copies on full nets get a feed of their own, leaves far from slow sinks move to them, and a far copy beside a moved leaf hands it its sinks | runs/40_gate_bank_room.rst |
| 0fff65d, ee47e61, c221278 | clock window repair, a new stage after the shift final repair | slow register clock pins get a buffer on their own net, the core's sinks are held within 0.27 ns of their mean, and hold and the window are repaired again on the stage's own extraction | runs/41_kept_answer_chirp_window.rst |

Run 41 is main's layout. It began from an empty build folder in main's checkout, and every stage
up to the shift final repair ran once with the flow of run 40. The clock window repair was
added after them, and its last version ran on a copy of the build folder and was copied in
(section 3). Each stage's inputs in its build folder hash to those of commit c221278, where
`make -n gds` finds nothing to do. The scripts of run 40's stages are all still in the flow,
so no ECO script is kept apart.

Open, each with its row in signoff/pending where the sign-off command judges it:

- The electrical check's range rule counts the bidirectional pad pins' own capacitance into
  their board load (40 pins at 10.36 to 10.39 pF against 10 pF). This is a `tool:` row, and the
  own check pad-load stands in.
- The routing check's top-layer rule counts the chip pins on the bond pads in TopMetal2. This is a
  `tool:` row, and the own check route-layers stands in. Both `tool:` rules were run again with
  signoff 1.6d on run 37's database and in the sign-off runs of runs 40 and 41, and read as before.
- Idle power is 16.7% of full load at typical and 16.9% at slow in run 41, against 15%, after
  four attempts (runs/32_bank_leaves.rst, runs/35_release_counts_routed_trim.rst). Release 1.0
  reads 16.6% and 16.9%, and run 40 15.6% and 15.8%. Why run 41 reads 1.1 points above run 40
  was not traced.
- Utilization is 57.6% in run 41 against at most 55% on the fixed die of the freeze, and 56.7% in
  release 1.0. Reaching 55% needs less area in the buffers for the fanout limit, the clock trees
  and hold repair, and no attempt has been made since run 25.
- The size is 41,182 logic cells at FIFO_DEPTH 16 on main, against the corrected plan of about
  38,000.
- The clock leaf section of the shift final repair moves a leaf to the centroid of its sinks even
  where they lie far apart. In run 41 it put the far group's leaf between five flops and a lockup
  latch 1,461 um apart, and the clock window repair after it buffered those pins and repaired the
  hold that the move left. The tree stage still leaves leaf buffers hundreds of um from all of
  their sinks.
- The clock window repair was judged on run 41 alone. Its window is set from the sinks' own mean,
  and a late sink whose nearest delay cell cannot step down stays late, as the three release count
  flops of u_hub_b's timer gate do at 3.040 ns. Its extraction loop stops after two rounds whatever
  it reads, and the final timing and the own clock report judge the result.
- `duplicates` pairs the clock window repair's session set-up, repair and route steps with those of
  the functional and shift final repairs, and its mean with the tree stage's branch mean, as the
  earlier repair stages pair with each other. Sharing them would change the inputs of those stages
  and rerun the layout from the first of them.
- The extra bench runs are judged by the coverage and mutant checks only, since the sign-off
  command's bench check takes design.json's twelve runs. The directed checks of the repairs are in
  three of them.
- No bus reset from a host is detected, so remote wakeup and endpoint halt survive one (USB 2.0,
  9.1.1.5). The hub accepts SET_FEATURE ENDPOINT_HALT and GET_STATUS of endpoint 0x81 while it is
  not configured, and RESET_TT does not check that wValue is 0.
- A kept complete-split answer is lost when another endpoint's start split takes its slot first.
  A SPLIT dropped without its token gets no answer, so the host times out and retries.
- The chirp count of a port reset starts when the write of 0x50 ends. A PHY that reports the
  reset's SE0 more than 30 ULPI cycles after that write would still have a low-speed device's
  idle K taken for a chirp.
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
- The bench's runs take 67 s together in run 41's sign-off run, against 40 s.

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
| `make gds` | scan stitching, clock trees with branch balancing, shift mode hold repair, global and detailed route, the functional, shift and two final repairs and the clock window repair on the routed database, both modes timed on the last extraction, GDS with seal ring and fill |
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
Run 41 ran in main's checkout with an empty build folder under /var/cache. `make gds THREADS=12`
ran every stage up to the shift final repair, the first clock window repair of commit 0fff65d,
the final timing and the GDS. The stage of commit ee47e61 then ran with `make eco-skew` and `make
gds`, after a sign-off run whose clocks check failed. The stage of commit c221278 ran on a copy of
the build folder with BUILD_DIR set, its folder was copied into the build, and `make gds
THREADS=12` and `make signoff THREADS=12` on that commit made the final timing, the GDS, the
complete sign-off run, the views and the own checks. The commands of earlier runs are in their records.

## 4. Own checks

The sign-off command judges the design. Beside it, the project's own checks cover what the
specification asks and the command does not judge. Each was seen to fail on a damaged input.

| Check | What it judges | Result, run 31 (release 1.0) | Result, run 41 (main) |
|---|---|---|---|
| scan-shift | each of the four chains flushes a pattern, its complement, all ones and alternating ones and zeros from ulpi_d1_data to ulpi_d2_data on the final netlist | pass, 2,046, 2,046, 2,045 and 2,045 flops | pass, 2,088, 2,088, 2,087 and 2,087 flops |
| four-state | no control output of the RTL is unknown after reset, in Icarus | pass | pass |
| clock-report | insertion, skew, SRAM clock pins and clock gates of each domain at the slow and fast corners | pass, core insertion 3.134 ns and skew 0.571 ns at the slow corner, ULPI skews 0.161 to 0.246 ns | pass, core insertion 3.040 ns and skew 0.578 ns at the slow corner, ULPI skews 0.155 to 0.217 ns |
| area-report | hold buffer area under 8% of cell area, utilization at most 55% | fail, utilization 56.7%; hold buffers 3.49% | fail, utilization 57.6%; hold buffers 3.26% |
| route-layers | no signal wire or via above Metal5 on the routed database | pass, 438,127 segments and 465,188 vias | pass, 444,245 segments and 473,695 vias |
| idle-power | standard-cell power of test=idle's idle window at most 15% of the workload's, typical and slow corners | fail, 0.166 and 0.169 | fail, 0.167 and 0.169 |
| pad-latency | repeat latency at the pads within 200 ns, the bench figure plus the slow-corner clock, pad and crossing delays of the final database, from the source PHY's edge plus 1.0 ns | pass, 182.1 ns down and 180.1 ns up, from the bench PHY's 2.0 ns | pass, 183.4 ns down and 181.7 ns up |
| pad-load | board load at each bidirectional pad pin, the timer's load less the pin's own Liberty capacitance, within the pad cell's tables at the slow, typical and fast corners | pass, 10.000 pF on all 40 pins at every corner | pass, 10.000 pF on all 40 pins at every corner |

Run 31's clock report is runs/30_clock_report.rpt, which run 31 repeats, and run 41's is
runs/41_clock_report.rpt. Run 41's hand-off views were built by `make signoff` and each read back once.

## 5. Mutant survivors

The mutant check of run 41's sign-off run, on the RTL of main, catches 26 of 30 mutants drawn over all modules and 18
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
| 94 | tt_slot_table.sv:412, in port 2's translator, bit 1 of the state a completed transaction takes stuck at 0, so SLOT_DONE becomes SLOT_QUEUED | a completed split of port 2 would run on the bus again. No run completes a split on port 2 whose repeat its checks would see, so this needs a directed check, not yet written |
| 96 | ulpi_port.sv:304, `~ulpi_rst_n` stuck at 1 in the ULPI synchronizer gate's enable | none that the specification rules out. The gate follows the ULPI root gate, and a hub-built packet can leave up to two ULPI cycles sooner, which the Specification, section 7.2.4, allows |

Survivor 12 of the same draw, a split done of port 2's slot 0 sent to the host recorded in slot 1,
survived the CI rehearsal of commit 285a0f8. test=split_recovery now hands port 2 back after host
A's only split on slots that last held host B's, and that mutant fails it. No run reaches design
review row F4's case, a low-speed split on the bus at the drop, which needs a device answer longer
than 8 bytes.

## 6. Release 1.0

Release 1.0 is the database of run 31, built from commit 3ce4a1f, which carries the tag v1.0.
`make signoff` on a clean checkout of the tag rebuilds it. Its sign-off verdict is SIGNOFF OPEN
with 27 checks passed, with routing and electrical open on their `tool:` rows. `make views`
writes its hand-off views into build/views with a manifest: the GDS with seal ring and fill, a
LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without
supply pins, SPEF at the three RC corners and the SDC of both modes. Its pad list is
doc/pad_list.rst. Runs 25, 29 and 30, the earlier complete runs, and runs 36, 37 and 39, main's
earlier layouts, are recorded in runs/. Main's RTL carries the repairs of section 2, and `make
signoff` on main runs the flow of run 41.
