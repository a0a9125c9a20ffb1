Run 17: bench time, FIFO depth and shift mode at placement
=========================================================

1. Bench time
-------------

The bench check noted 65 s for the twelve runs. Run 16's notes had put most of the time in
simulated microframes, but the profile showed the cost per time step as well. Each PHY model's
rising edge was a time step of its own, which evaluates the whole chip, and the five PHYs added
300 time steps per microsecond to the 230 of the core clock.

The PHY models now place their rising edges on the nearest core clock edge, as their falling
edges already were. Each PHY keeps its mean rate and offset, so its phase to the core walks
through the four half-period positions. test=latency keeps free edges for the phase sweep of the
latency figure, and test=domain_reset keeps them for its check that STP rises at a core edge. The
bench's clock check reads 16.67 ns in those runs and 17.39 ns, one edge interval of the grid, in
the others, and passes.

The table gives each run's wall time from the bench binary of the sign-off tool's build, the runs
one at a time while an OpenROAD stage ran on 8 threads beside them.

====================  ===========  ===========  ==============
Run                   Before, s    After, s     Simulated, us
====================  ===========  ===========  ==============
enumerate             1.66         1.25         281
workload              3.96         3.54         612
idle                  4.10         4.08         831
latency               1.72         1.04         254
handover              10.23        5.80         1,545
handover_silent       4.26         2.36         649
handover_splits       11.41        6.36         1,791
handover_reconnect    5.20         3.15         983
translator            4.64         2.74         784
domain_reset          3.81         3.62         794
chip_reset            2.98         1.34         462
errors                2.86         1.89         451
Total                 56.8         37.2
====================  ===========  ===========  ==============

test=workload and test=idle went back to free edges after this run (run 18), since the power
analysis takes each ULPI clock's period from them, and the bench check then noted 44 s again.
The bench check itself, run alone with 8 jobs, noted 44 s (``signoff run ... --only
design,bench``), against 40 s. It runs eight runs at once, and each then takes longer than alone.
Every run passes and prints the same figures as before, bar the times of its windows: port_mbps
480, repeat_latency_ns 170.5, handover_microframes 1. The mutant check caught 27 of 30 and 14 of
20 with the same survivors as in run 16, in 669 s against 1,963 s, with test=domain_reset still on
the grid. Coverage stays at 95.2% of lines and 92.5% of branches.

2. FIFO depth
-------------

At ``FIFO_DEPTH`` = 8 the bench fails every run that enumerates a device through the hub. A
bench build with probes that is not kept showed the cause. The core half of port d1's TX FIFO
reports it full while host A's SETUP is repeated, the crossbar drops the entries it cannot
write, and the link of port d1 later runs out of entries with NXT high and aborts. With the same
probes at depth 16 the core halves of the downstream TX FIFOs counted at most 10 entries in
test=workload and test=latency, and the RX FIFOs at most 3. The upstream TX FIFOs filled to 16,
which is flow control of the hub's own packets and loses nothing.

The repeat path has no flow control, so the destination's TX FIFO must hold every entry of the
pointer crossing, the start threshold, TXCMD and the first NXT. A trial build at depth 32 passed
every run with the same figures. The depth stays at 16. The
specification, section 4.4, derives the count, and the design review lists the case as F1.

3. Shift mode at placement
--------------------------

Shift mode had not been timed before the clock tree. The chains exist from the stitch stage on,
so flow/shift_timing.tcl (``make shift-timing``) reads the shift constraints on the stitched
placement with ideal clocks and placement parasitics. It ran on run 15's stitched database.

::

    clk_scan   setup WNS     7.18  TNS      0.000  endpoints  24293  hold WNS   -0.078

The worst setup path is the held input ulpi_d1_data[3] into port d1's register read flop, with
the board driver's 5.09 ns into 10 pF and the pad's 5.63 ns after the 20 ns input delay. The
worst hold paths run from the split tracker address flops into the SRAM address pins, whose
hold time is 0.269 ns, with ideal clocks. The shift hold stage after the tree repairs them (run 15
read +0.025 ns there).

4. What was not run
-------------------

The layout was not built again. Run 16's power and idle power figures used the activity of the
bench before this change. The gate-level bench check (gatesim) was not run on the new bench.
