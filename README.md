# Fujisawa-HUB

Fujisawa-HUB is a USB 2.0 high-speed hub for two hosts, built as a full chip in IHP SG13G2. Upstream
ULPI ports A and B each see a three-port hub of their own, and downstream ports 1 to 3 are owned by
one host at a time. A port moves to the other host by an in-band vendor request without a reset of
its device. The hub answers the new owner's enumeration from a descriptor cache and maps the new
owner's address to the device's own one. The chip is one flat level with a pad ring of 82 pads,
11 single-port SRAMs and about 38,000 logic cells, clocked at 115 MHz in the core and at 60 MHz at
each of the five ULPI ports.

![Routed chip, run 13](runs/layout_small.png)

The design is **not signed off**. It is routed at full size with a GDS, seal ring and fill, but
timing is not closed and the complete sign-off run has not been made. Section 2 lists what is open.

## 1. Targets and results

The table gives each target of the specification against the latest measured figure and the run
that made it. Bench figures come from the sign-off tool's bench check on the RTL (`make bench`).
Flow figures come from the runs recorded in [runs/](runs/), whose table is runs/runs.csv. Runs 11
to 13 were built from commit adff11d and runs 08 to 10 from the RTL before it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Port throughput, slowest port | at least 480 Mb/s | 480 Mb/s | bench test=workload, commit 09641fd |
| Repeat latency, both ways, worst phase | at most 200 ns | 172.9 ns in RTL, pad delays not included | bench test=latency, commit 09641fd |
| Handover, owner change to connected | at most 2 microframes | 1 | bench handover runs, commit 09641fd |
| Size | about 30,000 cells | 37,861 logic cells at FIFO_DEPTH 16 (33,470 at 8, which fails the bench) | synthesis, commit 3b463ca |
| Core utilization | 52% | 52.3% placed, 56.3% routed | runs 10 and 13 |
| Setup, clk_core, slow corner, placed | within 0.43 ns | -0.074 ns | run 10 |
| Setup, ULPI clocks, slow corner, placed | within 0.83 ns | +0.069 ns (clk_ub) | run 10 |
| Setup, clk_core, extracted | met | -0.316 ns | run 13 |
| Hold, extracted, fast corner | met | -0.030 ns on registers, -1.069 ns on port_power | run 13 |
| Core clock skew | 0.6 ns or less | 1.21 ns | run 13 |
| ULPI clock skew | 0.5 ns or less | 0.24 to 0.39 ns | run 13 |
| Core clock insertion from the pad | 3.5 ns or less | 1.75 to 2.97 ns | run 13 |
| Hold buffers | under 8% of cell area | 0.8% placed | run 08 |
| Signal routing layers | Metal1 to Metal5 | Metal1 to Metal5, router violations 0 | run 13 |
| Full-load power, workload activity, typical corner | (figure for the idle ratio) | 52.5 mW | partial sign-off run on the run 13 database |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop per core rail | 3% or less | not measured | |
| Sign-off | SIGNOFF PASS | not run in full; timing, layout and crossings run on the run 13 database, misses in signoff/pending | |

## 2. Status

Done: the specification, the interface specification and the review table in doc/; the
Murphi models of the handover protocol (`make model`); the whole RTL at full size; the top-level
testbench with its reference model, whose twelve runs all pass; the constraints of both modes,
which the early sign-off run accepts; the flow from RTL through scan stitching, clock trees and
routing to a GDS with seal ring and fill; the floorplan check.

Open: the items in signoff/pending, each with its figure. The mutant check catches 20 of 30 mutants
and 7 of 20 in control logic (commit eaaee79), below its bars, and the twelve bench runs take about 110 s against the
40 s that keeps mutant and gate-level runs short. The other main items are the core clock skew
(the tree builder balances the clock gates and SRAMs on a tree of their own), the setup misses on
extracted parasitics, the ULPI input budget at the 10 pF board load, the idle power ratio, the
static IR drop, the clock report, the scan shift simulation, the four-state simulation after reset
and the complete sign-off run.

## 3. Use

The project needs these tools on the path: `signoff` (the sign-off command, which judges the
design), Yosys with read_slang, OpenROAD, Verilator 5, KLayout with its Python module, and the IHP
SG13G2 kit in `$PDK_ROOT` with the platform files in `$FLOW_HOME/platforms`. `make model` also
needs the Debian package rumur.

The test command is `make ci`, which `.ci/run` calls after it has installed what it uses. The
other targets are below.

| Command | What it does |
|---|---|
| `make ci` | bench and mutant checks, flow through global placement, floorplan check, early sign-off run |
| `make bench` | the sign-off tool's design and bench checks on the RTL |
| `make mutants` | the sign-off tool's mutant check of the bench |
| `make place` | synthesis, floorplan, pads, macros, scan replacement, power grid, placement and repair |
| `make gds` | scan stitching, clock trees, global and detailed route, GDS with seal ring and fill |
| `make check-floorplan` | the floorplan and scan targets held against the repaired placement |
| `make model` | the Murphi models of the handover protocol |

All results go to build/. THREADS (default 8) sets the thread count of every OpenROAD and
sign-off call.
