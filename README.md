# Fujisawa-HUB

Fujisawa-HUB is a USB 2.0 high-speed hub for two hosts, built as a full chip in IHP SG13G2. Upstream
ULPI ports A and B each see a three-port hub of their own, and downstream ports 1 to 3 are owned by
one host at a time. A port moves to the other host by an in-band vendor request without a reset of
its device. The hub answers the new owner's enumeration from a descriptor cache and maps the new
owner's address to the device's own one. The chip is one flat level with a pad ring of 82 pads,
11 single-port SRAMs and about 40,000 logic cells, clocked at 115 MHz in the core and at 60 MHz at
each of the five ULPI ports.

![Routed chip, run 40](runs/layout_small.png)

The design is **not signed off**. Main's layout is run 40, whose stages ran the flow of commit
c3de380 on main's RTL. Its sign-off run ends SIGNOFF OPEN with 27 checks passed, open only on two
`tool:` rows, and it misses two own limits, the idle power ratio and utilization. Main carries
repairs of fifteen faults that release 1.0 shows at its pins (Specification, section 11). Release
1.0 (section 6) is the routed, filled chip of run 31, built from commit 3ce4a1f (tag v1.0), whose
sign-off run ended SIGNOFF OPEN with 27 checks passed on the same two `tool:` rows.

## 1. Targets and results

The table gives each target of the specification against the figures of release 1.0 (run 31,
commit 3ce4a1f, runs/31_clean_rebuild_pad_load.rst) and of main's layout (run 40,
runs/40_gate_bank_room.rst). Bench figures come from the sign-off tool's bench check on the RTL,
and flow figures from the runs recorded in [runs/](runs/), whose table is runs/runs.csv.

| Target | Specification | Release 1.0, run 31 | Main, run 40 |
|---|---|---|---|
| Port throughput, slowest port | at least 480 Mb/s | 480 Mb/s | 480 Mb/s |
| Repeat latency, both ways, worst phase | at most 200 ns | 170.5 ns on the RTL | 170.5 ns on the RTL; 184.4 ns down and 182.0 ns up at the pads, from the source PHY's edge plus 1.0 ns, with the slow-corner delays of the routed chip |
| Answer time of hub-built packets at ua and ub | at most 14 ULPI cycles | 11 (bench check of commit 36b3156) | at most 10 behind a host's PHY_WRITE with the PHY's NXT 10 to 12 cycles late, test=hub_state |
| Handover, owner change to connected | at most 2 microframes | 2 | 2 |
| Bench run time, twelve runs | under 40 s | 43 s together (commit 8fbf92d) | 60.7 s together, beside run 40's other sign-off checks |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 26 of 30, 18 of 20; 25 of 30 by the twelve runs alone |
| Coverage | 90% of lines and branches | 95.7% lines, 93.8% branches | 96.1% lines, 94.1% branches; 94.9% and 92.9% by the twelve runs alone |
| Size | about 30,000 cells (corrected plan about 38,000) | 39,466 logic cells at FIFO_DEPTH 16 | 41,364 logic cells at FIFO_DEPTH 16 |
| Die | at most 6,450,000 um2 | 3194 by 1997 um, 6,378,418 um2 | the same |
| Core utilization | 52%, at most 55% | 56.7% | 57.8% |
| Setup, final, both modes | met | +0.027 ns | +0.081 ns |
| Hold, final, both modes | met | +0.051 ns | +0.053 ns |
| Core clock skew | 0.6 ns or less | 0.571 ns, own clock report at the slow corner | 0.553 ns, own clock report at the slow corner |
| ULPI clock skew | 0.5 ns or less | 0.161 to 0.246 ns | 0.130 to 0.190 ns |
| Clock insertion from the pad | 3.5 ns or less | 3.134 ns core and 1.946 ns ULPI | 3.019 ns core and 2.132 ns ULPI |
| Hold buffers | under 8% of cell area | 3.49% | 3.51% |
| Signal routing layers | Metal1 to Metal5 | Metal1 to Metal5, router violations 0 | Metal1 to Metal5, router violations 0 |
| Idle power, standard cells | at most 15% of full load | 16.6% at typical (2.598 of 15.619 mW) and 16.9% at slow (2.151 of 12.740 mW) | 15.6% at typical (2.476 of 15.891 mW) and 15.8% at slow (2.043 of 12.954 mW) |
| Board load at the bidirectional pads | within the pad tables' 10 pF | 10.000 pF at every corner, own check pad-load | 10.000 pF at every corner, own check pad-load |
| Static IR drop per core rail | 3% or less | 0.86% | 0.90% |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; routing and electrical open on their `tool:` rows | SIGNOFF OPEN, 27 passed; routing and electrical open on their `tool:` rows |

## 2. Status

Done: the specification, the interface specification, the integration notes, the pad list and
the review table in doc/; the Murphi models of the handover protocol (`make model`); the whole
RTL at full size, with every unit below a root clock gate; the top-level testbench with its
reference model and answer time check, whose twelve runs and eight extra runs all pass on main;
the constraints of both modes; the flow from RTL to a GDS with seal ring and own fill; the
hand-off views (`make views`); complete sign-off runs (runs 25, 29, 30, 31, 36 and 40); the
project's own checks. The changes of earlier runs and their causes are in the run records under
runs/.

Changed on main since release 1.0: fifteen faults of release 1.0 at the pins are repaired, each
with a directed check in test=reset_cuts, test=split_recovery, test=hub_state or test=domain_reset
that fails on release 1.0's RTL and passes on main (runs/36_repairs_at_the_pins.rst). The units and
commits are listed in the Specification, section 11, and the Interface Specification states the
repaired behaviour. The assertion of a domain reset into the shared units and the gate enables is
now an ordinary timed core path through an isolation flop per port (design review, D3). No ECO
script or metal patch of release 1.0 was specific to its netlist, so none is kept apart for it.

Main's flow differs from release 1.0's in four places, each found on a layout of main's RTL.

| Commit | Stage | Change | Record |
|---|---|---|---|
| 623c2da | shift repair | the repairs' routes use lower layer adjustments and route the detoured nets again | runs/37_repair_routes.rst |
| dc766eb | synthesis | ABC maps with the 50k wire-load model at every size, where main's mapped area had crossed to 100k | runs/39_wire_load_rebuild.rst |
| a394442 | placement | a second global placement with the clock gate bank fixed, so other cells leave its rows | runs/40_gate_bank_room.rst |
| 39314d1, c3de380 | shift final repair | a buffer at a slow pad input, and clock leaves: far copies on full nets get a feed of their own, leaves far from slow sinks move to them, and a far copy beside a moved leaf hands it its sinks | runs/40_gate_bank_room.rst |

Run 40 is main's layout. Its stages up to the power grid come from run 39's build, whose inputs
are the same, and its later stages ran in one clone as the commits above landed. Each stage's
inputs in its build folder hash to those of commit 4958e3d, so `make signoff` on that commit
resumes that folder at the sign-off run. Main has not been rebuilt from an empty folder since
these commits.

Open, each with its row in signoff/pending where the sign-off command judges it:

- The electrical check's range rule counts the bidirectional pad pins' own capacitance into
  their board load (40 pins at 10.36 to 10.39 pF against 10 pF). This is a `tool:` row, and the
  own check pad-load stands in.
- The routing check's top-layer rule counts the chip pins on the bond pads in TopMetal2. This is a
  `tool:` row, and the own check route-layers stands in. Both `tool:` rules were run again with
  signoff 1.6d on run 37's database and in run 40's sign-off run, and read as before.
- Idle power is 15.6% of full load at typical and 15.8% at slow in run 40, against 15%, after four attempts (runs/32_bank_leaves.rst,
  runs/35_release_counts_routed_trim.rst). Release 1.0 reads 16.6% and 16.9%.
- Utilization is 57.8% in run 40 against at most 55% on the fixed die of the freeze, and 56.7% in
  release 1.0. Reaching 55% needs less area in the buffers for the fanout limit, the clock trees
  and hold repair, and no attempt has been made since run 25.
- The size is 41,364 logic cells at FIFO_DEPTH 16 on main, against the corrected plan of about
  38,000.
- The clock leaf section of the shift final repair acts on the routed chip. The tree stage still
  leaves leaf buffers 300 to 560 um from all of their sinks in ub's tx storage tree, and the
  section moves only those whose sinks pass 0.20 ns of slew at the slow corner.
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
- The bench's twelve runs take 60.7 s together in run 40's sign-off run, against 40 s.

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
Run 40 ran in one clone with its build folder under /var/cache. `make global-route` and `make
eco` at 12 threads ran the flow of commit a394442, with the stages up to the power grid copied
from run 39's build. `make signoff THREADS=12` then ran the shift and functional final repairs
with commit 5c92f05, and was stopped at the shift final repair to take commit 39314d1. `make gds
final-timing THREADS=12` ran the rest. The clock leaf section came after a sign-off run of the
layout's groups (`signoff run signoff/fujisawa_hub.toml --only <groups> -j 10 --out
build/signoff/layout`), and the shift final repair of commit c3de380 ran on a copy of the build
folder with BUILD_DIR set, whose results were copied into the clone's build before `make gds
final-timing`. `make signoff THREADS=12` on commit 4958e3d then made the complete sign-off run,
the views and the own checks, and ended with an error since area-report and idle-power fail. The commands of earlier runs are in their records.

## 4. Own checks

The sign-off command judges the design. Beside it, the project's own checks cover what the
specification asks and the command does not judge. Each was seen to fail on a damaged input.

| Check | What it judges | Result, run 31 (release 1.0) | Result, run 40 (main) |
|---|---|---|---|
| scan-shift | each of the four chains flushes a pattern, its complement, all ones and alternating ones and zeros from ulpi_d1_data to ulpi_d2_data on the final netlist | pass, 2,046, 2,046, 2,045 and 2,045 flops | pass, 2,091, 2,091, 2,090 and 2,090 flops |
| four-state | no control output of the RTL is unknown after reset, in Icarus | pass | pass |
| clock-report | insertion, skew, SRAM clock pins and clock gates of each domain at the slow and fast corners | pass, core insertion 3.134 ns and skew 0.571 ns at the slow corner, ULPI skews 0.161 to 0.246 ns | pass, core insertion 3.019 ns and skew 0.553 ns at the slow corner, ULPI skews 0.130 to 0.190 ns |
| area-report | hold buffer area under 8% of cell area, utilization at most 55% | fail, utilization 56.7%; hold buffers 3.49% | fail, utilization 57.8%; hold buffers 3.51% |
| route-layers | no signal wire or via above Metal5 on the routed database | pass, 438,127 segments and 465,188 vias | pass, 445,293 segments and 476,497 vias |
| idle-power | standard-cell power of test=idle's idle window at most 15% of the workload's, typical and slow corners | fail, 0.166 and 0.169 | fail, 0.156 and 0.158 |
| pad-latency | repeat latency at the pads within 200 ns, the bench figure plus the slow-corner clock, pad and crossing delays of the final database, from the source PHY's edge plus 1.0 ns | pass, 182.1 ns down and 180.1 ns up, from the bench PHY's 2.0 ns | pass, 184.4 ns down and 182.0 ns up |
| pad-load | board load at each bidirectional pad pin, the timer's load less the pin's own Liberty capacitance, within the pad cell's tables at the slow, typical and fast corners | pass, 10.000 pF on all 40 pins at every corner | pass, 10.000 pF on all 40 pins at every corner |

Run 31's clock report is runs/30_clock_report.rpt, which run 31 repeats, and run 40's is
runs/40_clock_report.rpt. Run 40's hand-off views were built by `make signoff` and each read back once.

## 5. Mutant survivors

The mutant check of run 40's sign-off run, on the RTL of main, catches 26 of 30 mutants drawn over all modules and 18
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
with 27 checks passed, with routing and electrical open on their `tool:` rows. `make views`
writes its hand-off views into build/views with a manifest: the GDS with seal ring and fill, a
LEF abstract, Liberty models at the slow, typical and fast corners, the netlist with and without
supply pins, SPEF at the three RC corners and the SDC of both modes. Its pad list is
doc/pad_list.rst. Runs 25, 29 and 30, the earlier complete runs, and runs 36, 37 and 39, main's
earlier layouts, are recorded in runs/. Main's RTL carries the repairs of section 2, and `make
signoff` on main runs the flow of run 40.
