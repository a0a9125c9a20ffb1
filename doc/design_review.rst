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
     - open: run 22 measures 68.3% on standard-cell power. The tree's power fell by half in both
       runs, but the flops' own clock power in idle (5.1 mW) is already 28% of full load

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
     - STP is set to 1 asynchronously by the reset and stays high for two cycles after the
       release.
     - test=domain_reset
     - passes (bench, commit 09641fd)

The protocol models found eight further cases in the handover and split rules. They and the rules
that fixed them are in the Fujisawa-HUB Specification, section 9.3, and each is a case of
test=handover or test=handover_splits.

3. Implementation findings
==========================

The cases below were found on the built design, after both reviews. Each is open in the sense
given in its status column.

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
