==========================
Fujisawa-HUB Design Review
==========================

1. Plan review
==============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. Each fault below was shown with its failing case and the plan was corrected. The
table gives the case in the chip's own terms, its severity, the fix, and the bench run or flow run
that covers it. The status column gives the result of those runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 31 14 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Port d1's ULPI domain is reset alone while its TX FIFO holds entries. The core half keeps
       its pointers, the synchronized pointer jumps by several Gray steps, and after the release
       the port sends stale entries with a data byte where the PID belongs. The RX FIFO replays
       stale bytes to the owner the same way.
     - The domain reset also resets the core half of the port's FIFOs and both pointer
       synchronizers. The core half is released after the ULPI release is synchronized back, and
       until the link is ready the crossbar treats the port as absent and aborts a packet in
       progress.
     - test=domain_reset
     - passes (bench, commit 09641fd)
   * - R2
     - high
     - Host B owns port 3 and is unplugged or suspended. Host A's request is acknowledged, and the
       switch waits for an SOF from B that never comes.
     - The boundary comes from the releasing host's microframe timer, which keeps counting
       microframes without SOFs.
     - test=handover_silent
     - passes (bench, commit 09641fd)
   * - R3
     - high
     - Host A gave port 1's device address 3, and host B's device on port 3 also has address 3.
       After port 1 moves to B, B's IN to address 3 reaches both devices and their data collide.
       Recomputing the CRC5 after a rewrite would also turn a token with a CRC5 error into a good
       one.
     - The address map holds the owner's address and the device's own address of each port.
       Other addresses are replaced by one the device does not hold, and the CRC5 is corrected by
       the CRC of the address difference.
     - test=handover (colliding addresses), test=errors (bad CRC5 after rewrite)
     - passes (bench, commit 09641fd)
   * - R4
     - high
     - After a handover B's SET_CONFIGURATION is answered from the cache and never reaches the
       device, which keeps A's data toggles. B's first bulk OUT is acknowledged and discarded, and
       its first IN is dropped as a repeat. Answering and forwarding a request gives two
       handshakes.
     - The hub answers only the port reset, GET_DESCRIPTOR and SET_ADDRESS, and forwards nothing
       it answers. Every other request is forwarded with the address rewritten.
     - test=handover (bulk OUT and IN after handover, toggles and handshakes checked)
     - passes (bench, commit 09641fd)
   * - R5
     - high
     - After port 3 moves to B, the device is swapped or an overcurrent cycles its power. B's reset
       is emulated and GET_DESCRIPTOR returns the old device's descriptors, so the port is dead
       for B.
     - A disconnect, an overcurrent or a power-off invalidates the port's cache and map entries,
       after which the reset is real and the enumeration is captured again.
     - test=handover_reconnect
     - passes (bench, commit 09641fd)
   * - R6
     - high
     - Host A owns a high-speed disk on port 1 and a full-speed keyboard on port 3. A's high-speed
       packets also enter port 3's TX FIFO, which overflows, and a port in reset and chirp
       receives SOFs.
     - Each port has a repeat enable, set by its owner only while the port is enabled at high
       speed and not in reset or suspend. Full- and low-speed ports are reached through their
       translators only.
     - test=translator
     - passes (bench, commit 09641fd)
   * - R7
     - high
     - A releases port 3 while its full-speed IN split runs on the translator. The map switches at
       A's SOF inside the transfer, A's complete split no longer reaches the translator, the data
       is lost and the device's toggle has advanced.
     - From the acknowledgement on, the releasing host's new start splits are refused. The switch
       waits for a boundary with none of its splits held, and after eight boundaries the rest are
       dropped and answered with ERR.
     - ``make model`` (both Murphi models), test=handover_splits
     - passes (bench, commit 09641fd)
   * - R8
     - medium
     - A full-speed keyboard on port 3 is handed to B. B enumerates it through splits, but the cache
       answers as a high-speed function would while the translator also acknowledges the start
       split, so the enumeration fails.
     - On full- and low-speed ports the translator gives the cached answers as complete split
       results and rewrites the addresses of the tokens it issues.
     - test=handover_splits
     - passes (bench, commit 09641fd)
   * - R9
     - medium
     - Three rows of 191.34 um macros between 140 um bands leave 218 um channels. After the 40 um
       halos the channels hold about 590,000 um2 for about 448,000 um2 of logic, 76% local
       density, while the spine stays at 18%.
     - Both hub controllers are placed in the spine, which brings channels and spine to about 50%.
     - placement run (local density of channels and spine, global route overflow)
     - passes (placement run 10, no overflow at global route in run 12)
   * - R10
     - high
     - TXCMD is sent on the first entry. Entries 16.667 ns apart reach the core 17.4 or 8.7 ns
       apart, so byte 2 can be a cycle late at the destination, and two PHYs 500 ppm apart drift a
       byte over a 1,027-byte packet. The packet underruns.
     - TXCMD waits for three entries, the FIFO read is merged into the first crossbar stage, and
       the path's clock gates open from the source's DIR. The latency comes to 183.2 ns. The
       threshold is derived again with bit stuffing in the Fujisawa-HUB Specification, section
       4.3.
     - test=latency (both directions, worst phase, PHY clocks 500 ppm apart, stuffing-heavy data)
     - passes in RTL at 172.9 ns (bench, commit 09641fd), pad delays not included
   * - R11
     - high
     - Units are gated as a whole, but in idle the five PHY clocks run, each link samples DIR and
       each microframe timer counts every cycle, so those gates stay open and idle comes to about
       72% of full load.
     - Pad registers, the DIR and NXT monitor, pointer synchronizers and timers sit on small
       ungated branches, and the rest is gated by direction and activity.
     - test=idle and test=workload (idle ratio), clock report of every gate
     - open: run 24 measures 68.6% with the gates at the leaves. The root gating of the
       Fujisawa-HUB Specification, section 7.2, is in the RTL since commit 5e06d32, and the ratio
       waits for the next power run

The budgets that the review recomputed and found closing were the ULPI output path, ULPI input
setup and hold, the SRAM read path, SRAM hold buffering, core clock insertion, pad pitch and static
IR drop. Their derivations are in the Fujisawa-HUB Specification, section 8, and their figures are
estimates until the flow runs confirm them.

2. Handover review
==================

A second review worked the handover and the cached enumeration through concrete cases after the
plan had been fixed. Its cases and their outcomes are below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 31 14 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - S1
     - high
     - After the switch the device gets no SOFs while the new owner debounces the connect, so a
       high-speed device suspends or resets.
     - From the switch until the new owner enables the port, the new owner's SOFs alone are passed
       to the port (``sof_only``). SOFs timed by the hub for a silent new owner are not provided.
     - test=handover
     - passes (bench, commit 09641fd); hub-timed SOFs not built. Open: the RTL also passes the
       new owner's SOFs during the port's first real reset after the chirp, which the Fujisawa-HUB
       Interface Specification, section 5.3, excludes and section 6.3 allows. The bench counts
       those SOFs apart (two on port 3 in test=idle) and the sections are not yet made to agree.
   * - S2
     - high
     - The crossbar forwards a SETUP before it knows whether the cache answers it, so the device
       would act on a request the hub also answers.
     - The cache aborts the forwarded DATA0 before its end so the device drops it, acknowledges the
       SETUP itself and keeps the transfer's later endpoint 0 tokens from the device.
     - test=handover (no duplicate handshake, device sees no answered request)
     - passes (bench, commit 09641fd)
   * - S3
     - medium
     - With a valid cache entry a host could never really reset a faulty device.
     - A port reset is emulated only from the switch until the new owner's first
       SET_CONFIGURATION completes. Later resets are real and invalidate the entry.
     - test=handover (resets in the window emulated, the first after SET_CONFIGURATION real)
     - passes (bench, commit 09641fd)
   * - S4
     - high
     - A descriptor that the first host never read has no cached answer.
     - The cache answers only when it holds every byte requested. Otherwise the request is
       forwarded to the device's own address, requests to address 0 before SET_ADDRESS included.
     - test=handover (string descriptors the first owner never read, before and after SET_ADDRESS)
     - passes (bench, commit 09641fd)
   * - S5
     - medium
     - A ULPI domain reset during a transmit could leave its PHY transmitting.
     - STP is set to 1 over data 0xFF asynchronously by the reset and stays so for two cycles
       after the release.
     - test=domain_reset
     - passes (bench, commit 09641fd)

The protocol models found eight further cases in the handover and split rules. They and the rules
that fixed them are in the Fujisawa-HUB Specification, section 9.3, and each is a case of
test=handover or test=handover_splits.

3. Implementation findings
==========================

The cases below were found on the built design or by reading its RTL, after both reviews. The
status column gives the fix that followed or what stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 31 14 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - F1
     - medium
     - At ``FIFO_DEPTH`` = 8 a downstream TX FIFO fills while a repeated packet waits for its
       start, the crossbar drops the entries it cannot write, and the device never sees a whole
       packet. The repeat path has no flow control, so the FIFO must hold the entries of the
       pointer crossing, the start threshold, TXCMD and the first NXT (Fujisawa-HUB
       Specification, section 4.4). The requirements accept depths of 8 to 32.
     - ``FIFO_DEPTH`` stays at 16. Flow control from a TX FIFO back to the source's RX FIFO would
       let 8 serve, and is not built.
     - every bench run that enumerates a device through the hub, at depth 8
     - open: 8 fails; 16 and 32 pass every run (bench, commit be389e5)
   * - F2
     - medium
     - A PHY holds NXT off its TXCMD and the crossbar owes the end of an overflowed packet. The
       next repeated packet for that port reaches the crossbar while the end is owed, is never
       started, and its destination sees nothing of it, not even an aborted packet.
     - The PID of a repeated packet that meets no room is held and written once the FIFO has
       room, and the packet ends with an abort (Fujisawa-HUB Specification, section 4.4).
     - directed test in test=errors
     - fixed in commit 439291b, found by reading
   * - F3
     - medium
     - Host A's HANDOVER of port 1 and host B's of port 3 take effect in one cycle. Host A's request
       hides host B's, whose status stage was acknowledged, and port 3 never moves.
     - Both requests are taken, and host A's decides when both name one port.
     - directed test in test=handover
     - fixed in commit 2b6633d, found by reading
   * - F4
     - medium
     - A low-speed split is on the bus when it is dropped at the eighth boundary. Its done arrives
       up to 17.5 us after the switch. The port has come back to the same host, which has started a
       split with the same key, so the done clears that live record, and a later handover
       switches with the split still held.
     - The split tracker counts the dones owed at a drop and discards exactly those
       (Fujisawa-HUB Specification, section 6.4).
     - none. test=handover_splits runs a handover with splits queued, but none on the bus at
       the drop
     - fixed in commit 3d923ea, found by reading. Not reached in simulation, and not reachable
       with a low-speed function that answers within 8 bytes. Every split that the releasing host
       holds was accepted before the acknowledgement, and the four slots run one after another.
       An interrupt IN answered 128 us after its token took 193.0 us from the token's TXCMD to
       the ACK at the ULPI d3 pads, measured once with a probe in test=translator that the bench
       does not keep, and about 4 us more at the edge of the window. The last slot therefore ends
       about 790 us after the acknowledgement, before the eighth boundary at 875 us or later. Only
       a device answer longer than 8 bytes keeps a split on the bus at the drop, and the translator
       cuts an answer off 8,192 core cycles (71.2 us) after its PID. Open, with no directed test
   * - F5
     - medium
     - A low-speed port receives an SOF token at low speed once per millisecond, where USB 2.0
       asks for a low-speed keep-alive and a low-speed device is not required to accept the SOF.
     - The translator sends the keep-alive, TXCMD 0x40 and STP with no byte between them
       (Fujisawa-HUB Interface Specification, section 7.5).
     - directed test in test=translator
     - fixed in commit 91182da, found by reading
   * - F6
     - medium
     - The synthesized netlist of commit 5e06d32 ties the ULPI root gates of ua and ub open, so
       both upstream ULPI domains are clocked in every idle cycle. The link's flops that only a
       downstream port uses, ``chirp_pending`` among them, are never assigned on an upstream
       port. Synthesis takes them as undefined and folds the gate's ``busy`` to 1.
     - The chirp term of the link's ``busy`` is cut off by ``UPSTREAM``, so that synthesis keeps
       the gate's enable flop on the upstream ports.
     - the free-clock sinks of the synthesized netlist against the Fujisawa-HUB Specification,
       section 7.2.3, and the idle power run
     - fixed in commit f22ff88, found in the synthesized netlist

4. Clock gating review
======================

The gating plan for the idle limit was reviewed once more after the first complete sign-off,
against the requirements, the plan and the power figures of that run. Each fault below was shown
with its failing case, and the plan was corrected before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 31 14 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - G1
     - high
     - The first always-on budget left out the root gates' clock pins and the ungated branches to
       the band synchronizers, and priced 200 ungated pointer synchronizer flops at 0.4 mW where
       the measured 34 fJ a cycle gives 0.68 mW. Recomputed, A comes to about 1.5 mW, a ratio of
       21% at T = 5.7 mW.
     - Every item is budgeted. The pointer synchronizers are gated by an activity level that
       leads the pointer, the core-side ungated sinks sit in the spine, and the budget totals
       1.0 mW (Fujisawa-HUB Specification, section 7.3).
     - the idle power breakdown by item against the budget, the ratio from test=workload and
       test=idle
     - open: run 25 measured 0.333 and run 28, with the gate bank, 0.165 at typical and 0.168
       at the slow corner
   * - G2
     - high
     - Enable flops on the root's early clock, about 1.0 ns against leaves at 3.35 ns, put 2.3 ns
       of skew into the core flops against the 0.6 ns limit, and in ``shift`` a scan step from
       such a flop into a leaf flop misses hold by about 1 ns at the fast corner.
     - The enable flops sit on one ungated branch balanced into the leaf window, and each drives
       its gate for the next edge, with about 5.7 ns for the wire.
     - the clock report (enable flops inside the core skew window), shift mode hold at the fast
       corner in the sign-off run
     - open: the bank is built from run 26 on, with the enable flops on the near ungated branch.
       Run 28's routed core skew is 1.330 ns after its repair stage
   * - G3
     - medium
     - A vendor request resets idle port d3 alone. No traffic opens its gates, so a reset or
       release synchronizer below a gate never sees an edge and the port stays in reset.
     - The ungated sinks are listed exactly, every reset and release synchronizer among them, and
       every root gate is open during its domain's reset and for ``RELEASE_CYCLES`` (4) edges
       after the release, a port's core root gate through the port's isolation (Fujisawa-HUB
       Specification, section 7.2).
     - directed test in test=domain_reset (domain reset of an idle port alone, then an access in
       the first cycle after the release)
     - in the RTL since commit c98844b
   * - G4
     - medium
     - The requirements state their targets at the slow corner, and the plan budgeted the ratio at
       typical only. Leakage rises about fourfold at 125 C and adds to both runs, which moved the
       plan's own figure to 15.1%.
     - The ratio is measured at the slow corner and at typical, with slow-corner leakage as its
       own line of the budget.
     - the idle ratio at the slow and typical corners
     - measured: run 25 gives 0.333 at typical and 0.338 at the slow corner

The review recomputed and found closing the bound A <= 0.176 T, the timer and ULPI trunk lines of
the budget, the 183.2 ns stage table and the ULPI output budget with a gate added, which still
leaves about 3 ns.

5. Gating design review
=======================

The detailed gating design of the Fujisawa-HUB Specification, section 7.2, was reviewed after run
25 by a reviewer new to it, with the requirements and the specification only, working concrete
cases through the text. Of 24 cases, one was a fault of the RTL, one a fault of the text, and nine
were gaps, where the text did not settle the case or no run covered it. Those eleven are listed
below, and the other 13 held as written. The check written for gap D11 found a second fault of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 31 14 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - D1
     - medium
     - After ``rst_n`` or a domain reset of ua, every PHY holds DIR low for 20 us. The link's
       start-up writes set ready, but section 7.2.4 gave DIR as the only source of the port
       activity, so by the text the core's gate would not open for the status change and the
       first SETUP would find the port not ready.
     - The RTL also sets the port activity from the link's status work. Section 7.2.4 now says
       so.
     - test=silent_startup
     - gap: the text is corrected and the run passes (bench at commit 3470fb5)
   * - D2
     - low
     - An SOF arrives in the cycle in which the microframe timer wraps, with the timer's high bits
       below a closed gate.
     - None needed. The wrap is a carry, so the enable flop is set at that edge, and the SOF's
       restart and the tick are taken at the same edge as without gating.
     - the SOF jitter case of test=enumerate, test=sof_jitter
     - holds
   * - D3
     - medium
     - A domain reset is asserted asynchronously. Its clear reaches the core half's FIFO pointers,
       pointer synchronizers and status synchronizers, whose outputs feed the crossbar, hub
       controllers, caches and translators, and it opens the port's core gates through their
       enables at any point of the cycle. The timing analysis times no arc from a preset or clear
       pin, so a shared unit could take an entry that never existed, and an enable that changes
       close to an edge can pass a short clock pulse.
     - A core flop per port, the isolation, rises at the edge that sets the domain hold and falls
       at the third core edge after the core half's release. Each port keeps a copy loaded from the
       same input, and its receive pass flop falls at the same edge. The isolation holds every
       output of the port to the core at its idle value and holds the port's core root gate and
       core pointer synchronizer gate open, and those gates take the chip's core reset. The clear
       then changes only values that the isolation masks, and every path from the request to the
       shared units and the gate enables is a timed core path (Fujisawa-HUB Specification, section
       7.4).
     - test=domain_reset, test=reset_cuts, test=chip_reset, and the setup and hold checks, which
       time the isolation's paths as core paths
     - fixed in the RTL, the three runs pass (bench, commit e12b602). In runs 36 and 37 no
       isolation flop starts a failing setup endpoint of the final extraction, whose misses start
       at a descriptor cache's owner flop and the hub controllers' port flops (the records of
       runs 36 and 37). Left untimed because harmless: the clear arcs inside the port, which
       land within the 16-cycle hold while the isolation masks every output that they can change,
       the receive head and register read data, read only with their valid or acknowledge, and
       the ULPI root gate's enable, whose subtree is all in the same reset
   * - D4
     - medium
     - Host A stops sending SOFs with splits of a port held, and hands the port over. At its eighth
       boundary the held splits are dropped, with the split tracker's gate closed and the tracker
       idle.
     - None needed. The drop pulse wakes the tracker (section 7.2.1), and the new owner's first
       control start split is answered with ACK.
     - test=handover_drop
     - gap: no run covered it, the run passes (bench at commit 3470fb5)
   * - D5
     - medium
     - Handover control is idle when a domain reset is requested, when a PHY_READ's data stage
       comes 20 us late, or when a device attaches or detaches with both hub controllers idle.
     - None needed. Each is a wake term of the gates named in section 7.2.1.
     - test=control_events
     - gap: no run covered it, the run passes (bench at commit 3470fb5)
   * - D6
     - medium
     - In ``shift`` a chain loads a 1 into a domain reset hold flop, which would reset a ULPI
       domain in mid-shift and lose that chain's contents.
     - The RTL masks the hold flops with ``test_mode``. Section 7.4 now says so.
     - the scan flush with all ones and with alternating ones and zeros
     - gap: the flush passes on run 25's database and fails with the mask removed (commit 965a3ec)
   * - D7
     - medium
     - A full-speed device answers a 64-byte IN of all ones, whose bit stuffing ends the answer
       52.8 us after its token, past the translator's 35.6 us answer window of 4,096 cycles.
     - None needed. The window bounds only the answer's start. Once the PID is taken the port
       engine stays busy until the answer ends, so the translator's gate stays open.
     - test=split_long_answer
     - gap: no run covered it, the run passes (bench at commit 3470fb5)
   * - D8
     - high
     - A low-speed device's PHY shows each keep-alive EOP as SE0 for 80 cycles. The line count had
       saturated in the K idle, so the first SE0 cycle disconnected the device, and 80 cycles of
       SE0 would have passed the 64-cycle count anyway.
     - A full- or low-speed disconnect takes 128 held cycles of SE0, and attach, detach and the
       chirp filter count only a line state held since the last cycle.
     - test=low_speed_eop
     - fault: fixed in commit 45035bf, which the failing run asked for
   * - D9
     - medium
     - The text hung the leaf gates below their root gates, while the RTL takes them on the free
       clock with the root gate's enable folded into their own. A reader of the text would build
       two gates in series and a nested subtree.
     - Sections 7.2 and 7.2.2 describe the leaf gates as built, and the gate bank holds every core
       gate.
     - the clock report of the tree stage
     - fault of the text: fixed in commits 80448fa and 82158b9
   * - D10
     - low
     - The always-on budget of section 7.3 was set before the tree with the gate bank existed and
       does not say which cells of that tree count as always-on, so a breakdown could not be held
       against it line by line.
     - The breakdown of each later power run reports by the budget's items and fills its column.
     - the power breakdown of run 26
     - gap: answered by run 26
   * - D11
     - medium
     - Nothing bounded the time that the hub takes to start an answer of its own on an upstream
       port, and gating lets such a packet leave up to two ULPI cycles later (section 7.2.4).
     - A bound of 14 ULPI cycles at the pins, derived from the high-speed response time of USB
       2.0 (Fujisawa-HUB Specification, section 4.6), and a bench check of every hub-built answer.
       The check found the answers to host A held 6.7 us behind a repeated packet that a domain
       reset of ua had cut, and the crossbar now frees the path at the cut.
     - the answer time check in every bench run
     - fault: fixed in commit 3ca67e8, which the failing check asked for
