==========================
Fujisawa-HUB Specification
==========================

1. Design
=========

Fujisawa-HUB is a USB 2.0 high-speed hub for two hosts. Upstream ULPI ports A and B each see a
three-port hub of their own, and downstream ports 1 to 3 are owned by one host at a time. An
ownership map steers a byte-wide repeat crossbar between the five ports. A port changes owner by an
in-band vendor request, without a reset of its device, because the hub answers the new owner's
enumeration from a descriptor cache and maps the new owner's address to the device's own address.

The chip is one flat level in IHP SG13G2 with a pad ring. The core holds about 30,000 standard
cells and 11 single-port SRAMs. It runs at 115 MHz, and each ULPI port runs at 60 MHz on the clock
of its own PHY. What the chip shows at its pads and in its registers is given in the Fujisawa-HUB
Interface Specification, and this document refers to it for every externally visible rule.

1.1 Names and modes
-------------------

The level, clock, mode and pin names below are fixed, because the sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Chip top, sign-off level
     - ``fujisawa_hub`` (core module ``hub_core``)
   * - Modes
     - ``func`` (test_mode 0, scan_en 0), ``shift`` (test_mode 1, scan_en 1)
   * - Clocks in ``func``
     - ``clk_core`` on pin ``clk``, 8.696 ns. ``clk_ua``, ``clk_ub``, ``clk_d1``, ``clk_d2``,
       ``clk_d3`` on ``ulpi_X_clk``, 16.667 ns
   * - Clock in ``shift``
     - ``clk_scan`` on pin ``clk``, 40 ns (25 MHz)
   * - ULPI port X (ua, ub, d1, d2, d3)
     - ``ulpi_X_clk``, ``ulpi_X_data[7:0]``, ``ulpi_X_dir``, ``ulpi_X_nxt``, ``ulpi_X_stp``
   * - Chip control
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``overcurrent_n[3:1]``, ``port_power[3:1]``
   * - Scan chains 0 to 3
     - scan in on ``ulpi_d1_data[k]``, scan out on ``ulpi_d2_data[k]``
   * - Sizing parameter
     - ``FIFO_DEPTH``, elasticity FIFO entries per port and direction, 16 (16 and 32 pass the
       bench, 8 fails it, section 4.4)

2. Units
========

The core is built from the units below, one module per file. The table gives the planning estimate
at ``FIFO_DEPTH`` = 16 beside the count of a synthesis of each unit alone (Yosys with ABC, typical
corner Liberty, buffers included).

.. list-table::
   :header-rows: 1
   :widths: 18 7 20 35 10 10

   * - Unit
     - Copies
     - Clock
     - Contents
     - Cells (estimate)
     - Cells (synthesis)
   * - ``ulpi_port``
     - 5
     - own ULPI clock, FIFO core side in ``clk_core``
     - link state, DIR, NXT and STP handling, RXCMD decode, TXCMD, PHY register access, PID, CRC5
       and CRC16 checks and CRC16 generation, RX and TX elasticity FIFOs
     - 2,400 each
     - 2,269 each
   * - ``repeat_xbar``
     - 1
     - core
     - 2 x 3 byte paths, repeat enables, token address rewrite with CRC5 correction, injection of
       hub controller, translator and cache packets at packet boundaries
     - 2,500
     - 1,572
   * - ``hub_controller``
     - 2
     - core
     - endpoint 0 engine, standard, hub-class and vendor requests, descriptor ROM, status change
       endpoint, port status and change bits, microframe timer
     - 3,000 each
     - 1,964 each
   * - ``transaction_translator``
     - 3
     - core
     - start and complete splits, full- and low-speed scheduler, periodic and non-periodic buffers
     - 2,500 each
     - 3,161 each
   * - ``descriptor_cache``
     - 3
     - core
     - capture of the first owner's enumeration, answers to a new owner's enumeration
     - 800 each
     - 2,664 each
   * - ``address_map``
     - 1
     - core
     - owner's address and device's own address of each port
     - 300
     - 213
   * - ``split_tracker``
     - 2
     - core
     - outstanding splits of one host, for handover
     - 500 each
     - 638 each
   * - ``handover_control``
     - 1
     - core
     - request arbitration, boundary wait, split drop, map switch, attach and detach, PHY register
       arbitration, domain reset requests
     - 400
     - 333
   * - ``clock_reset``
     - 1
     - all
     - test clock muxes, reset synchronizers, overcurrent synchronizers
     - 300
     - not counted alone

The estimate totals about 32,400 cells. The frozen RTL synthesizes to 37,861 cells as the sign-off
size check counts them (buffers, inverters and ties aside) at ``FIFO_DEPTH`` = 16 in run 15, and
to 33,470 at 8 in a trial synthesis.
A FIFO entry costs about 84 cells per port, both directions together, against the plan's 20 cells an
entry. The depth stays at 16, the smallest power of two that holds a repeated packet's start
(section 4.4), since the Gray pointers need a power of two.

3. Memories
===========

Eleven kit macros are used, each behind a wrapper that ties ``A_DLY`` to 1 and holds the BIST inputs
inactive. All are clocked by ``clk_core`` through the root gate of their unit (section 7.2.7), and
none is on the repeat path.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Instances
     - Macro
     - Contents
   * - ``u_tt1_periodic``, ``u_tt2_periodic``, ``u_tt3_periodic``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - interrupt split data of one port
   * - ``u_tt1_bulk``, ``u_tt2_bulk``, ``u_tt3_bulk``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - control and bulk split data of one port
   * - ``u_cache1``, ``u_cache2``, ``u_cache3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - captured descriptors of one port's device
   * - ``u_split_a``, ``u_split_b``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - split keys of one host

The macro outline is 416.64 by 191.34 um for the 512-word macro and 416.64 by 118.78 um for the
256-word macro. The pending flags that ``handover_control`` reads are kept in flops beside the split
memories (section 6.3).

4. Repeat path
==============

4.1 Routing
-----------

Every entry from a host goes to each downstream port that the host owns and whose repeat enable is
set. The owning hub controller sets a port's repeat enable while the port is enabled at high speed
and is not in reset or suspend. A full- or low-speed port is reached only through its translator.
Entries from a downstream port go to its owner alone. The crossbar reads the map once per packet,
at the packet's first entry, and keeps that route to the packet's end. The answer of a device to a
forwarded token is sent to the host whose token was forwarded.

Addresses are unique only on one host's bus. For every port the address map holds the owner's
address for the device and the device's own address, which differ only after a handover. A token
that carries the owner's address for the port's device is passed with the device's own address.
Any other address is replaced by the complement of the device's own address, an address that the
device does not hold. The CRC5 of a rewritten token is corrected by the CRC of the address
difference, so a token received with a bad CRC5 still has a bad one. A port with a hub behind it is
passed without rewrite and is never handed over.

The hub controller, the cache and the translator insert their packets only at packet boundaries,
behind a repeated packet and in that order of priority. A repeated packet that arrives while its
destination is sending an inserted packet is dropped.

4.2 Stage budget
----------------

The repeat latency is measured from the first byte at an upstream pad to the same byte at a
downstream pad, with the TXCMD at the destination taken as that byte, and back. The stages are
listed below. The same count holds in both directions.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12

   * - Stage
     - Clock
     - Cycles
     - ns
   * - Input register at the pads
     - ULPI
     - 1
     - 16.7
   * - RX framing, PID check, FIFO write
     - ULPI
     - 1
     - 16.7
   * - Write pointer synchronizer into the core
     - core
     - 2
     - 17.4
   * - FIFO read with crossbar select, address rewrite
     - core
     - 2
     - 17.4
   * - Write pointer synchronizer into the destination
     - ULPI
     - 2
     - 33.3
   * - Start threshold, two more entries after the PID
     - ULPI
     - 2
     - 33.3
   * - TXCMD output register
     - ULPI
     - 1
     - 16.7
   * - Phase of the two asynchronous crossings, worst case
     -
     -
     - 25.4
   * - Clock pad to data pad at the destination, derated (section 8.3)
     -
     -
     - 6.3

The total is 183.2 ns, which leaves 16.8 ns against the bound of the Interface Specification,
section 10. The clock gates of an idle path add no cycle. The pointer synchronizers are opened by
activity levels from the source port's DIR, which rises before the PID, and the crossbar's gates by
the entry itself in the cycle that it is presented (section 7.2.4). No stage may be added to this
path.

4.3 Start threshold
-------------------

The destination link sends TXCMD once its TX FIFO holds three entries (the PID and two more) or
the packet's end. The threshold is derived here in destination ULPI cycles T = 16.667 ns.

Let the entry that completes the threshold become readable in cycle 0. TXCMD is on the pads in
cycle 1. The PHY samples it at the end of cycle 1 and can raise NXT at the earliest in cycle 2, so
data byte k is presented in cycle 2 + k and must be readable in cycle 1 + k. This is the fastest
demand that the ULPI rules allow. A byte k that keeps its nominal spacing behind the threshold
entry is readable in cycle k - 2. The threshold therefore holds against a lateness of up to three
cycles, and the sources of lateness are these.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Source of lateness of one byte against the threshold entry
     - Cycles
   * - Phase of the core crossing (one core cycle, 8.7 ns) and the destination crossing
     - 0.52 before rounding
   * - Bit stuffing. Source and destination stuff the same data bits, but the source PHY's receive
       buffer and the destination PHY's transmit buffer each lose a cycle for every eight stuff
       bits at their own phase, so the two can differ by one cycle
     - 1
   * - Rate difference of the host's transmitter and the destination PHY, 500 ppm each, over the
       longest packet (1,027 bytes, all ones, 1,198 byte times with stuffing)
     - 1.20
   * - Sum, rounded up to the destination cycle
     - 3

The three-entry threshold closes with no cycle to spare only in the corner where all three terms
peak together, a 1,024-byte high-bandwidth packet of all ones at the worst crossing phase with
the clocks 1,000 ppm apart. A PHY that raises NXT for the first data byte only after its 32-bit
SYNC adds four cycles of margin. Bulk packets of 512 bytes see a drift of 0.6 cycles. A fourth
entry would cost 16.7 ns and bring the latency to 199.9 ns, so the threshold stays at three. The
bench checks the corner with stuffing-heavy data (section 10).

4.4 Throughput
--------------

Each path moves one entry per core cycle against one byte per ULPI cycle, so the crossbar runs at
0.52 of its rate at line rate and never backs up. The repeat path has no flow control, so a
destination TX FIFO must hold every entry that arrives before the PHY takes the first one. That
entry waits for the write pointer crossing, the two further entries of the start threshold, the
TXCMD cycle and the PHY's first NXT, while the source writes one entry in each of its cycles. The
core half sees the read pointer two core cycles late, and a PHY that raises NXT only after its
SYNC adds four cycles. The table below gives the entries held, as the core half counts them.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Case
     - Entries held
   * - PHY raising NXT one cycle after TXCMD, at most, seen in test=workload and test=latency
     - 10
   * - PHY raising NXT after a 32-bit SYNC, derived
     - 14

The first figure was read at ``FIFO_DEPTH`` = 16 with a probe on the FIFO's write side count,
in a bench build of the frozen RTL that is not kept in the repository. Throughput therefore does
not depend on ``FIFO_DEPTH`` from 16 up. At 8 a downstream TX FIFO fills while a repeated packet
starts, the crossbar drops the entries it cannot write, and every run that enumerates a device
through the hub fails. The requirements accept 8 to 32, which this design meets from 16 to 32
only (Fujisawa-HUB Design Review, F1). A TX FIFO also overflows when a host sends high-speed
packets to a port that is not enabled at high speed, which the repeat enable prevents.

A TX FIFO, upstream or downstream, overflows when its PHY holds NXT off the TXCMD for many
cycles, 80 in the bench. The crossbar then drops the packet's remaining data entries, and the link
aborts the packet when its FIFO runs dry, as the Interface Specification, section 2.3, requires.
The link discards what is left of an aborted packet up to its end entry. The crossbar therefore
never drops an end entry. One that meets a full FIFO is owed, with its abort status, and is written
as soon as the FIFO has room, before any other packet may start on that port.

A repeated packet whose PID meets a full FIFO or an owed end starts all the same, since the repeat
path has no flow control. Its PID is held in the path and written as soon as the owed end is placed
and the FIFO has room. Each later entry of the packet that meets no room is dropped, and the packet
then ends with an abort, whose end is owed behind the PID when it too finds no room. A packet whose
PID is written before its next entry arrives goes out whole, as does a handshake held as PID and
end. Owed entries are written in the order owed end, held PID, end behind it, and a port that goes
absent clears all three. One PID is held at a time. A packet that arrives while a held PID still
waits, which takes two packets inside one NXT hold, is not started, so the aborted packet stands
for both. Injected packets keep waiting for room as before.

The whole packet cannot be held, since that needs a buffer of a full packet in each path and the
receive FIFOs cannot be stalled, because the caches, translators and controllers read them in the
same cycle. A packet that meets a FIFO still full from an earlier packet therefore overflows
itself and reaches its destination aborted, as the Interface Specification, section 2.3, gives.
The earlier overflow leaves nothing behind that costs the later packet more than its own entries
that met the full FIFO, and the first packet that finds room goes out whole.

4.5 Latency at the pads
-----------------------

test=latency measures the repeat latency on the RTL, where pads, clock trees and wires take no
time. The bench's PHY drives 2.0 ns after its clock edge, and the bench takes the first byte there
and the TXCMD at the destination PHY's edge at which the link launches it. Every whole cycle of the
stage table of section 4.2 is therefore in the bench figure, and the PHY clocks, 500 ppm apart,
take both pointer crossings through every phase. At the pads the first byte is taken at the source
PHY's clock edge plus 1.0 ns, the least PHY output delay of the Fujisawa-HUB Integration Notes,
section 6, since an earlier byte makes the latency from the pads longer. The delays below one cycle
that the routed chip adds are timed on the final database at the slow corner, with the sign-off
run's slow extraction and the functional constraints, and added to the bench figure by the own
check pad-latency. No gate-level simulation with delays is run.

The delays added are these.

- At the source, the bench PHY's output delay less the least, 1.0 ns. The check reads the bench
  PHY's figure from its model and fails without it.
- The data pad's delay to its first register lies inside the capture cycle and only has to meet
  setup. The byte waits beyond the PHY's edge for the source clock's arrival at the registers, up
  to the RX FIFO's write pointer register.
- Each pointer crossing adds the pointer's path to the first synchronizer stage and that stage's
  setup, since the bench reaches the worst phase with a path of no delay.
- In the core, the clock arrival at the TX FIFO's write pointer register less that at the first
  synchronizer stage of the RX FIFO is added. The destination clock's own insertion is taken up by
  the phase of the crossing into it.
- At the destination, clock pad to data pad into the 10 pF board load, less the clock arrival at
  the first synchronizer stage.

Each timed term is the latest arrival with the 5% derate of the constraints, and the earliest for
a receiving synchronizer stage. The terms are summed for every pair of ports, and the worst pair of
each direction is added to the bench figure of that direction. The bench measures host A with
port 1 only. Every pair passes the same stages, so its figure stands for each pair. The table
below, in ns, is run 37's, on main's layout at commit 623c2da.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Segment
     - Down
     - Up
   * - Worst pair
     - ub to d2
     - d3 to ua
   * - Source PHY output delay, bench 2.0 ns less the least 1.0 ns
     - 1.000
     - 1.000
   * - Source clock to the RX write pointer register
     - 1.862
     - 2.055
   * - Pointer crossing into the core, with setup
     - 0.888
     - 0.858
   * - Core, first synchronizer stage to the TX write pointer register
     - 0.012
     - 0.201
   * - Pointer crossing into the destination, with setup
     - 2.233
     - 2.490
   * - Destination, first synchronizer stage to the data pad
     - 7.712
     - 7.320
   * - Added
     - 13.708
     - 13.924
   * - test=latency on the RTL
     - 170.5
     - 168.1
   * - At the pads
     - 184.2
     - 182.0

The plain sum of the PHY output delay term, the capture clock at the source and clock pad to data
pad at the destination gives 182.8 ns down and 180.3 ns up. The check holds both sums to
the bound of the Interface Specification, section 10, and fails when a segment cannot be found or
is not timed. Clock pad to data pad measured 8.50 to 9.06 ns in run 25, against the estimate of
6.3 ns in section 8.3, because the link's drive register reaches each data pad through a fanout
buffer and two gates, about 2.3 ns.
The gates of the pointer synchronizers open at least 7.2 ns before the pointer moves (section
7.2.4). That margin is counted in cycles and is not timed here.

4.6 Answer time
---------------

Some packets on ua and ub are built by the hub rather than repeated: the hub controller's data
packets and handshakes, the cache's answers, and the answers to start and complete splits, which
come from the translator or, for a port that the host does not own, from its hub controller. USB 2.0
gives a high-speed function 192 bit times from the end of a packet to the start of its answer at the
connector, and the host waits at least 736 bit times before a timeout (Universal Serial Bus
Specification, Revision 2.0, sections 7.1.18 and 7.1.19). The bound at the ULPI pins is that time
less the PHY's largest high-speed delays (UTMI+ Low Pin Interface Specification, Revision 1.1, tables
of PHY pipeline delays and link decision times), in upstream ULPI cycles of 8 bit times, as below.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Term
     - ULPI cycles
   * - Answer of a high-speed function at its connector, 192 bit times
     - 24
   * - PHY receive end delay, end of packet on the bus to RxActive low at the pins
     - -8
   * - PHY transmit start delay, TXCMD at the pins to SYNC on the bus
     - -2
   * - Bound at the ULPI pins
     - 14

The bound equals the largest high-speed receive to transmit link decision time of the ULPI
specification. It is counted from the clock edge at which the link samples the end of the host's
packet, an RXCMD with RxActive low or DIR low, to the edge at which the PHY samples the answer's
TXCMD, so a TXCMD at the next edge counts 1.

The bench's answer time check counts every hub-built packet at ua and ub in every run and fails a
run in which one passes the bound, naming the port, the packet and the count. A packet whose PID a
downstream PHY presented after the end of the host's packet, and at least 100 ns before the TXCMD,
is repeated and left out, since no repeat takes less. The largest counts of the twelve runs of the
bench and the five of the extra bench are given below, with the check of commit 36b3156 on the RTL
of commit 3470fb5.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Answer
     - Packets
     - Largest, cycles
     - Runs at the largest
   * - Hub controller, data
     - 2,376
     - 10
     - every run
   * - Hub controller, handshake
     - 4,383
     - 10, and 173 once
     - every run, test=domain_reset
   * - Cache, data
     - 19
     - 9
     - test=idle, test=handover, test=handover_reconnect
   * - Cache, handshake
     - 29
     - 8
     - test=idle, test=handover, test=handover_reconnect
   * - Split, data
     - 83
     - 11
     - test=translator, test=handover_silent, test=handover_splits, test=low_speed_eop,
       test=split_long_answer, test=handover_drop
   * - Split, handshake
     - 1,180
     - 10
     - the same six runs

A bench build with every root gate and the pointer synchronizer gates held open gave the same
counts. None of these answers therefore took the two cycles that section 7.2.4 allows a packet
built after its request's activity has fallen. With them the largest count would be 13.

The check found one fault. In test=domain_reset host B resets ULPI domain ua while ua repeats a
512-byte DATA0 of device 1 to host A. The up path of ua kept its grant on the cut packet until the
packet's end had come from d1, 6.7 us after the reset, and held the hub's own answers behind it.
Host A's first SETUP after the start-up write got no answer, which the Interface Specification,
section 9.2, does not allow, and its retry 3 us later got ACK 173 cycles after its DATA0, past the
timeout of a USB 2.0 host. Since commit 3ca67e8 a repeated packet that a reset of its upstream port
cuts frees the path at once. Its source issues without a handshake and nothing loads the rest of
the packet without the grant, so the rest is dropped as section 9.2 of the Interface
Specification asks. With the fix the largest count of test=domain_reset is 10 cycles.

5. Transaction translator and cache
===================================

Each downstream port has a translator with two non-periodic buffer slots in its bulk memory and a
periodic buffer in its periodic memory. It answers the splits of its port's owner only. Interrupt
transactions are issued before control and bulk ones, once per microframe opportunity. Isochronous
splits are not handled in this revision. The split rules at the pads are in the Interface
Specification, section 7.

Once per millisecond, at microframe 0 of its owner's timer, the translator starts a frame on an
enabled full- or low-speed port. The frame start goes ahead of the next held transaction and waits
only for a transaction already on the port to end. On a full-speed port it is an SOF with the
owner's frame number. On a low-speed port it is a low-speed keep-alive, which the translator hands
to the crossbar as a zero PID and an end entry, so that the link sends TXCMD 0x40 (NOPID) and STP
with no byte between them and only the end of packet reaches the line. The keep-alive takes the
same path as the SOF, through the crossbar's insertion at a packet boundary and the port's TX FIFO,
and needs no register write, since Function Control holds 0x46 on a low-speed port throughout. The
pins are given in the Interface Specification, section 7.5.

Each downstream port has a descriptor cache. After a real port reset it snoops the owner's
enumeration of the device, stores the requested descriptors with their type, index, language and
length in a directory of flops and the bytes in its memory, and passes the snooped SET_ADDRESS to
the address map. The entry becomes valid with the owner's first nonzero SET_CONFIGURATION and is
invalidated by a disconnect, an overcurrent or a port power-off. The cache answers the new owner's
requests only from the attach until the new owner's first SET_CONFIGURATION completes, and only
where it holds every byte requested. The rules at the pads are in the Interface Specification,
section 8.

6. Handover
===========

6.1 Sequence
------------

A handover is requested with the vendor request HANDOVER on endpoint 0 by the port's owner, or by
host A, which has priority. Host B cannot take a port. The hub controller fixes the target of the
request, the host that is to own the port, when it answers the status stage, and the request takes
effect when the host acknowledges the status stage. ``handover_control`` ignores a request whose
target already owns the port or whose port has a handover pending. Requests of both hosts that
arrive in one cycle are both taken. For one port both name host A as the target, host A's decides
and the port moves once. For two ports each handover becomes pending and runs on its own.

From the acknowledgement on, the translator refuses the releasing host's new start splits on the
port. Non-periodic start splits get NAK, periodic ones are neither issued nor recorded.
``handover_control`` then waits for a microframe boundary of the releasing host at which
``split_tracker`` holds none of that host's splits on the port and ``port_busy`` is low. The
boundary comes from the releasing host's microframe timer, which restarts on each good SOF and
otherwise wraps every 14,375 core cycles (125 us), so a silent or suspended host does not hold the
switch.

At the eighth boundary still waiting, the releasing host's splits on the port are dropped from the
translator and from ``split_tracker``. The switch is made at the first later boundary at which
``port_busy`` is low, never at the boundary that drops. ``port_busy`` covers a translator's bus
transaction only until the device's answer, or for 16 us after its token, and from the drop on no
split of the releasing host is issued on the port, so the switch comes at the ninth boundary at
the latest.

A low-speed transaction itself can span two boundaries. Its answer window is 16,384 core cycles
(142.5 us) from the last entry handed to the port, longer than the 125 us microframe, and a
dropped slot that is on the bus at the drop stays occupied until its transaction ends (rule H6).
Its done can therefore reach ``split_tracker`` up to 17.5 us after the switch at the ninth
boundary, which section 6.4 covers.

6.2 Switch
----------

At the switch the map names the new owner, the releasing host's controller shows a disconnect
(CONNECTION 0, C_CONNECTION 1) and the new owner's controller shows a connect. From the switch
until the new owner enables the port, the crossbar passes only the new owner's SOFs to the port
(``sof_only``), so a high-speed device keeps its microframe timing and neither resets nor suspends
while the new owner debounces and resets the port. SOFs built by the hub for a silent new owner are
not provided in this revision.

When the port's cache entry is valid at the switch, every port reset of the new owner is emulated
until the new owner's first SET_CONFIGURATION completes. An emulated reset keeps the device's
address and state, shows the reset's status bits for the programmed duration and clears the owner's
address in the map. After that window every reset is real and invalidates the port's cache and map entries, so a host can
always reset a faulty device. Without a valid cache entry every reset is real and the enumeration
is forwarded and captured again.

6.3 Rules from the protocol models
----------------------------------

The models of section 9 fixed the rules below. They bind the units named.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Rule
     - Statement
     - Units
   * - H1
     - A request carries its target, fixed when the status stage is answered. A request whose
       target already owns the port, or that arrives while the port's handover is pending, is
       ignored.
     - ``hub_controller``, ``handover_control``
   * - H2
     - A complete split from a host that does not own the port is answered with ERR by that host's
       controller. The owner's translator answers ERR to a complete split that matches none of
       that host's held splits. A complete split matches a slot by host and key.
     - ``hub_controller``, ``transaction_translator``
   * - H3
     - The translator and both controllers decide who answers a split from the ownership register
       itself, at the end of the SPLIT token, in the same cycle.
     - ``hub_controller``, ``transaction_translator``
   * - H4
     - The switch is made at a later boundary than the drop, never at the same one.
     - ``handover_control``
   * - H5
     - ``splits_pending`` follows ``split_start`` within two core cycles. A drop clears the port's
       entries and wins over a start or done in the same cycle. A done for a split no longer held
       is ignored, and a done owed for a dropped split is discarded before it reaches a record
       (section 6.4).
     - ``split_tracker``
   * - H6
     - A dropped slot on the bus stays occupied until its bus transaction ends, and the device's
       late answer is discarded. A dropped slot is never issued.
     - ``transaction_translator``
   * - H7
     - ``port_busy`` covers the translator's own bus transaction, and a device's answer goes to the
       host whose token was forwarded.
     - ``repeat_xbar``

6.4 Dones owed after a drop
---------------------------

A drop clears the port's counts in ``split_tracker`` and sweeps the port's 64 records. A done that
the translator reports later for a dropped split must not reach a record. If the releasing host
has the port back by then and has started a split with the same record (device address, endpoint
bits 2 to 0, transfer type bit 1 and periodic slot), the done would match the new record, clear it
and take the port's count to zero while the split is still held. A handover of the port away from
that host would then switch without waiting for the split.

The tracker therefore counts, for each port, the splits that the translator has started and not
yet reported done. At a drop this count, including a start or done in the same cycle, becomes the
number of dones owed for the dropped splits. Each later done of the port is discarded while any is
owed, and takes one off. The translator holds at most four slots on a port and reports every
slot's done exactly once, so both counts have three bits. A port's bus engine ends one transaction
before it starts the next, and a split started after the drop is released early only by a further
handover, which its own record holds back for eight boundaries. The owed dones therefore arrive
before the done of any split started after the drop. This keeps rule H5, that a done for a split
no longer held is ignored, for any delay of the translator's report.

7. Clocks, resets and test
==========================

7.1 Clocks
----------

The core clock enters on the west side and is balanced from one root in the spine, through the
bank of root gates beside it, to every flop and the 11 SRAM clock pins. Each ULPI clock enters in
the middle of its pad group and passes a test mux (``sg13g2_mux2`` behind the clock mux wrapper,
selecting ``clk`` when ``test_mode`` is 1) and its port's root gate before a small tree of its
own. The core clock reaches the five test muxes through ``u_clock_reset.u_test_clock_gate``, a
clock gate in the bank whose enable is ``test_mode``, so that the feed to the ports is still in
functional mode. The five ULPI clocks are asynchronous to the core and to each other, and every
crossing goes through a Gray-coded pointer and a two-stage synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind the clock gate wrapper, with ``scan_en`` on their test
input, so that every gate is open in ``shift`` and the chains see a plain tree. Section 7.2 places
them for the idle limit and section 7.3 gives its budget.

7.2 Clock gating for the idle limit
-----------------------------------

The core tree is a short trunk from the clock pad to a bank of clock gates in the middle of the
spine. The bank holds all 113 core gate cells, the 30 root gates with their enable flops, the 82
leaf gates, each of which takes the free clock with its root gate's enable, where it has one, folded
into its own (section 7.2.2), and the test clock gate. The core-side synchronizers on the free clock
stand beside the gates (section 7.2.3). Every other core sink hangs below a gate, and the 11 SRAM
clock pins hang below the root gates of their units. Each ULPI tree has its root gates right after
its test mux. Each subtree is built and balanced below its gate, so that a closed gate stops its
whole subtree (section 8.7).

A root gate (``root_clock_gate``, instance names beginning with ``u_root_gate``) is a clock gate
wrapper with an enable flop on the free clock. The gate passes an edge when the enable flop or the
unit's ``wake`` input is 1. The enable flop takes ``busy | wake`` at every edge. It is stored
inverted (``closed_q``), so that every flop of the gate resets to 0 and keeps its name through
synthesis for the flow and the crossing list. ``wake`` opens the coming edge for an input that
another unit presents in this cycle. It is an OR of a few flop outputs or valid signals, because it
reaches the gate bank within the cycle. ``busy`` keeps edges coming for the unit's own state from
the next edge on.

One rule binds every unit. Whenever a flop below a gate would change at an edge, ``wake`` in that
cycle or the enable flop must be 1. Each unit meets it in the same way. Its ``busy`` is formed from
its own flops and covers every state from which a flop changes without a new input, and from any
other state a flop changes only in a cycle with ``wake`` high. A flop that becomes busy at an edge
was changed by that edge, so ``wake`` or ``busy`` was high in the cycle before, and the enable flop
covers the edge after it. With ``wake`` and ``busy`` both low, no flop below a gate has a next
state other than its present one, and no SRAM below it is accessed.

Every root gate is open while the reset that it takes is asserted and for ``RELEASE_CYCLES`` edges
after its release, 4 in every instance, counted by a three-bit release count (rule G3 of the
Fujisawa-HUB Design Review). The count runs on the gate's own output. It moves at an edge only while
it is below 4, and the enable flop is then open, since it was reset or was loaded at the edge before
with the count still below 4. The gate therefore passes every edge that moves the count. Each gate
takes the synchronized reset of the domain that it clocks, except the core root gates of a port,
which take the chip's core reset. Through a domain reset the port's isolation (section 7.4) holds
``u_root_gate_core`` open, so that its enable changes only at timed edges. A reset of one idle ULPI
domain therefore clocks its link and both halves of its FIFOs although no traffic opens their gates,
and the first access after the release is taken. ``scan_en`` on the test input of every gate, root
and leaf, holds it open in ``shift``, so the chains see a plain tree.

The gate enable flops are ordinary core flops on one ungated branch balanced into the leaf window,
not on the root's early clock, because they count in the core skew and an early flop breaks hold
in ``shift``. A flop at about 3.3 ns drives its gate for the next edge at about 9.7 ns, which leaves
about 5.7 ns for the wire to the gate bank. A ``wake`` term from a leaf flop has the same time less
its few gates of logic.

7.2.1 Root gates
~~~~~~~~~~~~~~~~

The root gates are listed below with their wake and busy terms. The ULPI root gate takes the port's
ULPI domain reset, and every core root gate, the two of each port included, takes the chip's core
reset.

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Root gate
     - Copies
     - Wake
     - Busy
   * - ``u_port_X.u_root_gate_ulpi``, ULPI clock after the test mux
     - 5
     - port activity, transmit activity as synchronized, DIR pad register, synchronized register
       request unlike the done level, edge of the synchronized port reset
     - the link's pending work (section 7.2.5), an open receive packet
   * - ``u_port_X.u_root_gate_core``
     - 5
     - the port's isolation and its next value, register request, transmit entry, transmit wake,
       receive activity as synchronized, change of the port reset request
     - request level, its acknowledge or done level, transmit activity, TX FIFO entries not yet
       seen read, link ready while receive entries do not yet pass
   * - ``u_port_X.u_root_gate_tx_storage``
     - 5
     - transmit entry
     - none
   * - ``u_repeat_xbar.g_up_path[h].u_root_gate``, host side of ua or ub
     - 2
     - ``rx_valid`` of the host's port, a staged entry of any downstream receive stage,
       ``hc_valid`` of the host's controller, ``cache_valid`` and ``tt_up_valid`` of the ports that
       the host owns
     - receive stage packet open or entry staged, path granted, injected packet being
       discarded, end or PID owed, output entry valid
   * - ``u_repeat_xbar.g_down_path[p].u_root_gate``, port side of d1, d2 or d3
     - 3
     - ``rx_valid`` of the port, a staged entry of either host receive stage, ``tt_down_valid`` of
       the port
     - receive stage packet open or entry staged, path open, translator packet being discarded,
       end or PID owed, output entry valid, transaction with the device open
   * - ``u_address_map.u_root_gate``
     - 1
     - ``real_reset``, ``emulated_reset``, ``invalidate``, ``attach``, ``set_address`` or
       ``set_transparent`` of any port
     - none
   * - ``u_handover_control.u_root_gate``
     - 1
     - ``handover_request`` or ``host_reg_req`` of either host
     - a handover pending, a PHY register access open, any ``drop_splits``, ``attach``,
       ``detach`` or ``host_reg_ack`` pulse
   * - ``u_hub_a.u_root_gate``, ``u_hub_b.u_root_gate``
     - 2
     - host entry ``rx_valid``, an event of any port
     - busy of the packet decoder, request decoder, control endpoint or packet sender
   * - ``u_hub_X.u_microframe_timer.u_root_gate_timer``
     - 2
     - ``rx_valid``, ``sof_good`` or ``microframe_tick``
     - low bits of the cycle count equal to 14 (section 7.2.6)
   * - ``u_transaction_translatorN.u_root_gate``
     - 3
     - the owner's entry ``up_rx_valid[owner]``, the owner's tick ``microframe_tick[owner]``,
       ``clear_buffer`` or ``reset_translator`` of either host
     - busy of the split receiver, slot table, answer sender, port engine or buffer arbiter
   * - ``u_descriptor_cacheN.u_root_gate``
     - 3
     - a byte from the port's owner (``up_rx_valid[owner]``) or from the port's device,
       ``attach``, ``invalidate``, the translator's ``read_req``
     - an abort, address or transparent pulse, a pending memory write, the two steps of the
       directory update, a memory read and its acknowledge, the emitter sending, a SPLIT pairing
       held while the owner's upstream port is absent
   * - ``u_split_tracker_a.u_root_gate``, ``u_split_tracker_b.u_root_gate``
     - 2
     - ``split_start``, ``split_done`` or ``drop_splits`` of any port
     - a held start or done, an event in service, a sweep, a memory access
   * - ``u_clock_reset.u_root_gate_hold``
     - 1
     - a domain reset request of any domain
     - a domain reset hold running, a port isolated

The deepest wake term is a hub controller's port event, an XOR of a synchronized link input with a
status flop for each port, or a port reset in progress at a microframe tick. Every crossbar wake
term is a flop output of the unit that drives it or, for ``rx_valid``, the count compare of the RX
FIFO's core half, at most 15 terms in front of the gate.

Where a unit's state needs edges without traffic, a term above holds the gate open for it. The
crossbar's transaction timer runs under ``busy`` for its 16 us. A host entry reaches a down path one
cycle after it is staged, so the staged flag opens the edge that takes the PID, and the crossbar
adds no cycle to the repeat path. The translator wakes on its owner's microframe tick for the frame
start of section 5 and stays busy through its answer window (4,096 or 16,384 cycles) and the
16-cycle control settle. A kept complete-split answer needs no busy term. It is given or freed at a
split or at a translator request, each of which wakes the gate. A hub
controller's port reset is counted in microframes by the port event at each tick. Suspend and resume
of a port are taken at the request's status stage, since there is no timer for them in this
revision. The split trackers count no microframes. The drop at the eighth boundary is counted in
``handover_control``, and the drop pulse wakes the tracker itself.

A translator and a hub controller each have a single root gate, with the leaf gates below for
their parts. A translator's buffer arbiter holds 7 flops and its 64 capture flops sit below capture
gates that open only for a read, so a root of their own would add an always-on enable flop and gate
pin for no saving in idle. The same holds for a hub controller's port states, below its
``u_ports_gate``.

7.2.2 Leaf gates
~~~~~~~~~~~~~~~~

The leaf gates that belong to the root gates are listed below. Each is a clock gate wrapper with
``scan_en`` on its test input. A leaf gate takes the free clock, not its root gate's output, and its
enable is its own request and the root gate's enable together. Its branch then equals one below the
root gate, while the clock passes a single gate on its way to a flop. Two gates in series put a
second subtree behind the first and brought the nested branches to 4.2 to 5.0 ns of insertion at
the clock tree stage, against the 3.5 ns limit.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Leaf gate
     - Enable, and what it clocks
   * - ``ulpi_port``, ULPI side
     - ``u_link.u_data_gate``
     - DIR pad register, the input data register
   * - ``ulpi_port``, ULPI side
     - ``u_framer.u_framer_gate``
     - DIR pad register, an open receive packet or the line state load of the start-up read, the
       receive framer
   * - ``ulpi_port``, ULPI side
     - ``u_rx_storage_gate``
     - RX FIFO write, the RX FIFO storage
   * - ``ulpi_port``, ULPI side
     - ``u_link.u_tx_gate``
     - TX FIFO not empty or a transmit in progress, the transmit CRC16
   * - ``ulpi_port``, ULPI side
     - ``u_ulpi_sync_gate``
     - port activity or synchronized transmit activity, the RX read pointer and TX write pointer
       synchronizers
   * - ``ulpi_port``, core side
     - ``u_core_sync_gate``
     - receive activity as synchronized, transmit activity or the port's isolation, the RX write
       pointer and TX read pointer synchronizers
   * - ``repeat_xbar``
     - ``u_stage_gate`` of each receive stage, ``u_out_gate`` of each path, ``u_timer_gate`` of
       each down path
     - a next entry, an output load, an open transaction or a token
   * - ``hub_controller``
     - ``u_control_gate``, ``u_ports_gate``
     - host entry or busy, the decoders, control endpoint, sender and descriptor ROM. A port event,
       the three port states
   * - ``hub_microframe_timer``
     - ``u_sof_gate``
     - ``rx_valid`` or ``sof_good``, the SOF detector
   * - ``transaction_translator``
     - ``u_activity_gate``, ``u_periodic_capture_gate``, ``u_bulk_capture_gate``
     - wake or busy, every part. A read of the memory in the cycle before, its capture register
   * - ``descriptor_cache``
     - ``u_active_gate``, ``u_read_gate``, ``u_directory.g_entry[i].u_gate`` (8)
     - wake or busy, the cache and its emitter. A read in the cycle before, the read data
       register. A clear or store of entry i
   * - ``split_tracker``
     - ``g_hold[p].u_start_gate``, ``g_hold[p].u_done_gate``, ``u_event_gate``,
       ``u_capture_gate``, ``u_mem_gate``
     - ``split_start[p]``, ``split_done[p]``, an event selected, the capture phase, a memory load
   * - ``hub_core``
     - ``u_power_gate``
     - a change of an owner's POWER bit outside an attach cycle, the three ``port_power`` flops

The leaf gates of each port are also open while the port's domain is in reset, the core pointer
synchronizer gate through the port's isolation. ``u_power_gate`` has no root gate, so its enable
is its request alone.

7.2.3 Ungated sinks
~~~~~~~~~~~~~~~~~~~

The sinks in the table below stay on a free clock, and no other sink does. A gate above a reset or
release synchronizer is a fault, since a domain reset of an idle port would then never be released.
The core-side synchronizers stand in the gate bank, placed there with the gates after global
placement, so that no ungated branch runs to the bands. Their inputs are asynchronous and bounded
at 8 ns, which the longer wire to the bank meets.
Counts are those of a synthesis of the chip, per instance.

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 36

   * - Ungated sink
     - Clock
     - Flops
     - Reason
   * - ``u_clock_reset.u_core_reset``
     - core
     - 2
     - reset synchronizer of the chip
   * - ``u_clock_reset.g_domain[k].u_ulpi_reset``, each ULPI domain
     - ULPI
     - 2
     - reset synchronizer, clocked through a reset with every gate closed
   * - ``u_clock_reset.g_domain[k].u_port_core_reset``, each port's core half
     - core
     - 2
     - release synchronizer
   * - ``u_port_X.u_activity_sync``
     - core
     - 2
     - activity synchronizer, opens the core root gate and the core pointer synchronizers
   * - ``u_port_X.u_tx_activity_sync``
     - ULPI
     - 2
     - activity synchronizer, opens the ULPI root gate and the ULPI pointer synchronizers
   * - ``u_port_X.u_request_sync``, and ``u_port_X.u_port_reset_sync`` on d1 to d3
     - ULPI
     - 2 each
     - synchronizers of the register request and port reset levels, whose changes wake the ULPI
       root gate. They open a gate as the activity synchronizers do
   * - ``u_port_X.u_link.pad_dir``, ``u_port_X.u_link.pad_nxt``
     - ULPI
     - 2
     - DIR and NXT pad registers, which see the PHY take the bus in every cycle
   * - ``u_port_X.port_activity``
     - ULPI
     - 1
     - source of the port activity level. It must rise in the edge that loads the DIR pad register,
       from DIR at the pad through one OR gate, so it cannot wait for a gate that it opens itself
   * - ``u_clock_reset.g_overcurrent[n].u_sync``
     - core
     - 2
     - synchronizer of an asynchronous pin, which nothing in the chip can announce. Its output is
       a port event that wakes the owner's hub controller
   * - ``u_hub_X.u_microframe_timer.count_low``
     - core
     - 4
     - low bits of the microframe timer, which count every cycle (section 7.2.6)
   * - Enable flop of each root gate, and the gate cell itself
     - core (30), ULPI (5)
     - 1
     - open the gates

The overcurrent synchronizers, the register request and port reset synchronizers and each port's
``port_activity`` flop are the deviations from the plan's list of ungated sinks, each for the
reason given. The domain reset hold counters, the isolation flops and their release flops of
``clock_reset`` are not synchronizers. They sit below ``u_root_gate_hold``, which any domain reset
request wakes and a running hold or an isolated port keeps busy. The
upstream ports' port reset synchronizers have their input tied to 0 and are removed by synthesis.

A downstream port thus keeps 12 ULPI and 6 core flops on free clocks, and an upstream port 10
and 6. In all, a synthesis of commit 8351066 leaves 66 core and 56 ULPI flops on free clocks, with
112 core and 30 ULPI gate cells. The lockup latches of the scan chains are added to the free clocks
after placement. No SRAM clock pin and no other flop is on a free clock. The release counts of the
root gates ran on the free clock up to run 26 and went below their gates for the third idle power
attempt (section 7.3).

7.2.4 Gated pointer synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port drives one activity level in each direction across its FIFOs. Each is a single register,
synchronized by two stages on the free clock of the capturing side. The pointer synchronizers of
each FIFO are clocked on their capturing side only while the FIFO's activity level is high. The RX
FIFO follows the port activity and the TX FIFO the transmit activity, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 34 38

   * - Level
     - Source
     - Set by
     - Held until
   * - Port activity, ``port_activity``, seen in the core as ``rx_active``
     - ULPI
     - DIR at the pad, in the same edge that loads the DIR pad register, or the link's status
       work (section 7.2.5)
     - DIR has been low for one edge, the receive packet is closed, every RX FIFO entry has been
       seen read through the read pointer synchronizer, and the link's status work
       (section 7.2.5) ended one cycle before
   * - Transmit activity, ``tx_activity``
     - core
     - the transmit wake, or a transmit entry
     - every TX FIFO entry has been seen read through the read pointer synchronizer

The transmit wake of a port is the ``rx_active`` of every port whose packets can reach it. A
downstream port takes those of ua and ub, and an upstream port those of d1 to d3 and its own, since
the hub's answers on an upstream port follow the requests that arrive there. A packet that the hub
builds after the request's activity has fallen opens the transmit side with its first entry and
can leave up to two ULPI cycles later than without gating. The repeat path does not depend on this.

A gated synchronizer adds latency but no error, for the reasons below.

* Each Gray pointer moves one bit per write or read, whether or not any gate is open. When a
  closed synchronizer is clocked again, its first stage samples the pointer stable or with one bit
  in change and resolves to the old or the new code, as an ungated stage does at any edge.
* The count that the capturing side derives from a stale pointer can only be too low. The reader
  sees fewer entries and the writer fewer free entries, never more.
* The level falls only after the source has seen the far pointer equal to its own. By then the
  capturing side has read or written every entry, which it could do only after its synchronizer
  had captured the source's last pointer. The stages therefore hold the current pointer when the
  gate closes, and it stays current while the level is low, since no entry moves without the level.
* A level that falls and rises again within a few cycles leaves the capturing gate closed for a
  short while or not at all. Either way the captured pointer is a valid code and at most late.

The register and status synchronizers into the core sit below ``u_root_gate_core``. The done
synchronizer is clocked from the request until the done level is seen low again. Ready, connect and
speed change only while the link's status work is pending, and the port activity stays high for two
ULPI cycles after each change, so the core's gate stays open for at least two edges after the new
value has reached the first stage.

The stage table of section 4.2 stands, because each gate on the repeat path is open before the
pointer that it must carry moves. Let the source PHY raise DIR in the cycle before edge 1 of the
source port, so that the DIR pad register and the port activity are set at edge 1. The PID is
written into the RX FIFO at edge 3 at the earliest, 33.3 ns later.

* Receive side. The core samples the port activity at the first core edge after edge 1, at most
  8.7 ns later, and ``rx_active`` is high one core cycle after that. The core-side synchronizer is
  clocked from the next core edge on, at most 26.1 ns after edge 1. The first edge at which an
  ungated synchronizer could take the PID's pointer comes after 33.3 ns, so it is clocked in every
  case, with 7.2 ns to spare.
* Transmit side. The destination's transmit activity is set one core cycle after the source's
  ``rx_active``, at most 26.1 ns after edge 1. The first transmit entry is written four core cycles
  after the first core edge that follows edge 3 (synchronizer stage 2, crossbar receive stage,
  crossbar output register, write), which is at least three core cycles after the first sample of
  the port activity. The write therefore comes at least 43.5 ns after the transmit activity rises.
  The destination samples the activity within one ULPI cycle and opens its synchronizer two ULPI
  cycles later, while the first ULPI edge that could take the written pointer comes more than
  43.5 - 16.7 = 26.8 ns after that sample. Both are ULPI edges, so that edge lies at least two
  cycles after the sample, where the gate is open. The threshold entry of section 4.3 is written
  later still.

test=latency checks the stage table at every clock phase.

7.2.5 ULPI side of a port
~~~~~~~~~~~~~~~~~~~~~~~~~

The DIR and NXT pad registers run on the free ULPI clock. The input data register is clocked only
in the edges that follow a cycle with the registered DIR high. The cycle after DIR rises is a
turnaround cycle whose data is ignored, so the first edge that the register misses carries no data,
and the first RXCMD or PID after the turnaround is taken. The output data and STP registers are
link state, clocked while a transmit or register access is in progress. The turnaround after DIR
falls is decoded from the DIR pad register and the bus-seen flag, so the data pads need no further
DIR register.

The link's own registers see an edge whenever one of them can change. The root gate's enable
covers each case as listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Covered by
   * - First RXCMD or RX byte after DIR rises
     - port activity and the DIR pad register, both loaded in the edge that registers DIR
   * - Packet end, line state, host disconnect
     - the DIR pad register and the framer's open packet, and for the line state of the start-up
       read of Debug the cycle after that read
   * - Register access requested by the core
     - wake while the synchronized request differs from the done level, so that the access starts
       and the done level falls again
   * - Transmit requested by the TX FIFO
     - transmit activity as synchronized, and busy while the link sees the FIFO not empty
   * - Turnaround, TXCMD, register access, chirp and STP states
     - busy in every state but idle, and in the cycle after a register read
   * - Start-up accesses, port reset writes, chirp pending
     - busy while the write or the chirp is pending
   * - Port reset and its release
     - wake on each edge of the synchronized port reset, busy through the reset
   * - Line count, attach and detach on a downstream port
     - busy while the line count has not reached 127, while the line state or the reset state
       differs from its last value, and in the cycle that connects or disconnects
   * - Ready after start-up
     - busy until ready is set
   * - Bus seen free after a reset, DIR history
     - busy until DIR has been seen low, and while the DIR history register is high

The link's status work is the part of this list that can change ready, connect or speed. It is
start-up until ready, the port reset, the line watch and its attach and detach, and it sets and
holds the port activity as section 7.2.4 gives.

7.2.6 Microframe timer
~~~~~~~~~~~~~~~~~~~~~~

The cycle count of each microframe timer is split into 4 low bits on the free clock and 10 high
bits below ``u_root_gate_timer``. The count restarts at 9 at a SOF and at the wrap, and the wrap
falls at 14,383, whose low bits are all set. A microframe is therefore 14,375 cycles (125 us), and
the wrap is always a carry into the high bits. The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Low bits, on the free clock (``count_low``)
     - 4
   * - Start value at a SOF and at the wrap
     - 9
   * - Last count of a microframe
     - 14,383
   * - Late window after a wrap, in which a SOF restarts the count without a tick
     - counts 9 to 72 (64 cycles)
   * - Busy of the timer gate
     - ``count_low`` = 14, so that the enable flop is set at the carry edge
   * - Wake of the timer gate
     - ``rx_valid`` for SOF detection, ``sof_good`` for the restart, ``microframe_tick`` for its
       clear
   * - Leaf gate of the SOF detector
     - ``u_sof_gate``, enable ``rx_valid | sof_good``

The low bits count up by one at every edge, so 15 always follows 14, and the enable flop is set
exactly at each carry edge. Between carries the high bits get no edge. When SOFs stop, the timer
keeps its 125 us period on the carries alone, so the handover boundary of a silent host (section 6)
still comes from it.

7.2.7 Memories below the root gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM clock pin is driven by its unit's root gate, through the unit's ``mem_clk`` output, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Memories
     - Clock
   * - ``u_ttN_periodic``, ``u_ttN_bulk``
     - ``u_transaction_translatorN.u_root_gate``, the root clock ahead of ``u_activity_gate``
   * - ``u_cacheN``
     - ``u_descriptor_cacheN.u_root_gate``
   * - ``u_split_a``, ``u_split_b``
     - ``u_split_tracker_a.u_root_gate``, ``u_split_tracker_b.u_root_gate``

The kit's model of the macro reads or writes only at a rising edge of ``A_CLK`` with ``A_MEN``
high, keeps its contents while the clock is stopped, and holds the last read word at ``A_DOUT``
until the next read. The design does not rely on that output holding. Every access is made with
``A_MEN`` high from a busy term of its unit or, for a cache, from the translator's ``read_req``,
which wakes it. A cache read is taken into the read data register at the edge after the read, a
tracker read into its capture register in the capture phase and a translator read into its capture
register at the edge after the read, and the gate is open at both edges. The SRAM clock pins are
balanced with the flops below their gates (section 8.7).

7.2.8 Gate activity in idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The share of cycles in which the root gates were open in the idle window of test=idle is given
below, as the bench measured it on the RTL of the commit named. The next power run (section 7.3)
gives the figures of the whole chip.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Root gate
     - Open in the idle window
     - Commit
   * - ``u_root_gate_ulpi`` of ua and ub, of d1 to d3
     - 0.17%, 0.33 to 0.34%
     - 61731d4
   * - ``u_root_gate_core`` of ua and ub, of d1 to d3
     - 0.13%, 0.33 to 0.34%
     - 61731d4
   * - ``u_root_gate_tx_storage`` of ua and ub, of d1 to d3
     - 0%, 0.05%
     - 61731d4
   * - Crossbar, host side and port side
     - 17 and 32 of 30,000 cycles
     - 45e42fb
   * - Address map and handover control
     - 0 of 30,000 cycles
     - 45e42fb
   * - Hub controllers
     - 17 of 30,000 cycles
     - 6a74b3d
   * - Microframe timers
     - 1,893 of 30,000 cycles
     - 6a74b3d
   * - Translators 1, 2 and 3
     - 21, 20 and 20 of 30,000 cycles
     - 6a74b3d

At each of these commits, a bench build with the unit's root gates held open gave the same trace
at the pins, or at the unit's core outputs, in every run as the gated build.

7.3 Idle power budget
---------------------

Standard-cell power splits into an always-on part A (trunks, ungated sinks, gate clock pins and
leakage) and a part T that traffic adds. The limit of the Interface Specification, section 10, is
A <= 0.15 (A + T), which is A <= 0.15 / 0.85 T = 0.176 T. T does not fall with better gating,
since power taken out of A either switches in the workload too or leaves both runs. Run 24 measures
T = 18.199 - 12.485 = 5.714 mW at the typical corner, which allows A 1.006 mW, so A is budgeted at
1.0 mW at typical.

The requirements state their targets at the slow corner (1.08 V, 125 C), so the ratio is measured
there as well as at typical. At the slow corner dynamic power scales alike in both runs, while
leakage rises about fourfold and adds to both, which is why leakage has a line of its own at the
slow corner. Run 24 was measured at typical only.

The budget of each always-on item is given below with what the same cells drew in the idle window
of run 24, as section 7 of the power breakdown of run 24 reports it. Run 24 was built with leaf gates
next to the units and no root gates, so its trunk runs to the leaf buffers, its clock pins are
those of the 104 leaf gates and its timers are ungated in every bit. The lines below the total of
A are power that the root gates remove from A. Figures are dynamic power of the cells named, at the
typical corner, and leakage has its own line.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Always-on item
     - Budget at typical, mW
     - Run 24 idle, typical, mW
     - Run 28 tree stage, estimate, mW
     - Run 30 idle, typical, mW
   * - Core trunk, pad to the root gate bank, about 30 buffers
     - 0.22
     - 2.165 (108 trunk cells, pad to the leaf buffers)
     - 0.594, with the 5 cells shared with the ungated branches
     - 0.432 (12 trunk cells, pad to the leaf buffers)
   * - Clock pins of the 30 core root gates
     - 0.07
     - 0.163 (104 leaf gates)
     - 0.383, the 112 gate cells of the bank
     - 0.222 (142 gate cells of every domain)
   * - Five ULPI trunks, pad and test mux to their root gates
     - 0.11
     - 0.545 (5 test muxes, 63 trunk cells)
     - not estimated
     - 0.131 (20 cells, pad and test mux to the leaf buffers)
   * - Microframe timers, low bits every cycle, high bits enabled by the carry
     - 0.05
     - 0.430 (88 flops, all ungated)
     - in the line below
     - 0.039 (6 ungated flops)
   * - Reset and release synchronizers, activity synchronizers, DIR and NXT pad registers, the
       other ungated flops of section 7.2.3
     - 0.15
     - 0.125 (22 synchronizer and 15 pad register flops, no activity synchronizers)
     - 0.395, 40 flops and latches and their 8 branch cells
     - 0.112 (32 synchronizer and pad register flops)
   * - Gate enable flops and their balanced branch
     - 0.20
     - none in run 24
     - 0.410, 30 enable flops and their 18 branch cells
     - 0.402 (104 other ungated flops and latches, the enable flops among them)
   * - Leakage (slow corner) and margin
     - 0.20
     - 0.012 (leakage at typical, slow corner not measured)
     - not estimated
     - 0.013 (leakage at typical)
   * - Total A
     - 1.0
     - 3.440
     - 1.781 of the core clock cells above the gates
     - 1.351
   * - FIFO pointer synchronizers, gated by their activity level
     - 0
     - 0.712 (200 flops)
     - 0, below their gates
     - 0, below their gates
   * - Other flops and latches on ungated branches
     - 0
     - 3.854 (982 flops and lockup latches)
     - 0
     - in the enable flop line
   * - Branch balancing cells ahead of the gates
     - 0
     - 2.043 (509 cells)
     - 0, below the gates
     - 0.075 (34 cells, 32 of them on the ULPI trees)
   * - Leaf buffers ahead of the gates
     - 0
     - 2.409 (276 cells)
     - 0, below the gates
     - 1.047 (79 cells driving the gates and the ungated sinks)
   * - Cells below the gates and logic, in idle
     - 0
     - 0.025
     - not estimated
     - 0.124
   * - Idle standard-cell power
     - 1.0
     - 12.485, a ratio of 0.686
     - not measured
     - 2.598, a ratio of 0.166

The run 28 column gives ``make clock-power`` on run 28's tree stage database, the clock cells that
the core clock reaches before a gate at typical with placement parasitics and still data. Run 28
measures 2.594 mW of idle standard-cell power against 15.701 mW at full load at typical, a ratio
of 0.165, and 0.168 at the slow corner. Run 29 repeats run 28's tree stage and measures 0.163 at
typical and 0.166 at the slow corner.

The run 30 column is section 7 of the power breakdown of run 30, which classes cells by what they
drive rather than by the budget's items, so the enable flops are not split from the other ungated
flops, and the leaf buffers that drive the gate bank stand on a line of their own rather than in
the trunk. Run 30 draws 15.619 mW at full load, so T is 13.021 mW and allows A 2.292 mW, against
2.598 mW of idle power. At the slow corner it measures 2.151 mW against 12.740 mW, a ratio of
0.169. The leaf buffers above the gates are the largest item, at 40% of the idle figure. Run 31
repeats every figure of run 30. Run 32 merges and sizes down those leaves (section 8.7), and its
tree stage measures 1.257 mW in the clock cells above the gates against 1.781 mW for run 28's tree.
Complete, run 32 draws 1.990 mW in idle against 14.930 mW at full load, a ratio of 0.133 at
typical, and 1.654 mW against 12.181 mW at the slow corner, 0.136. Section 7 of its power
breakdown puts 0.650 mW in the 54 leaf buffers above the gates and 0.221 mW in the core trunk.
Run 32's tree misses the core skew and clock slew limits, and the routed balancing of run 35 did not bring it within them (section 8.7), so the fourth attempt is not adopted and the flow builds run 31's tree.

In run 24's idle window every gate was closed but while an SOF passed, at most 0.115% of its
edges, so almost all of the idle figure is always-on. The largest items are the ungated flops
outside the plan's list (3.854 mW), the leaf buffers, core trunk and balancing cells ahead of the
gates (6.617 mW together), and the pointer synchronizers (0.712 mW).

7.4 Resets
----------

Every domain has a reset synchronizer with asynchronous assertion and synchronous release from
``rst_n``. Each ULPI domain can also be reset alone by the vendor request DOMAIN_RESET. That reset
is asserted asynchronously on the ULPI domain, on the core half of the port's FIFOs and on both
pointer synchronizers. The core half is released only after the ULPI release has been synchronized
back, and the port counts as absent until its link has made its start-up accesses again. Until then
the crossbar ends a packet in progress to the port with a ULPI abort and cuts a packet from the port
with a receive error, and it takes and discards the hub's own packets for the port. Receive entries
pass to the core only from the cycle after the port is present and outside a packet that began
before, and every other entry is read and dropped. The sequence and its cycle counts are in the
Interface Specification, section 9.

No timing check covers the asynchronous clear, so the port is isolated from the core while it
acts. The isolation is a core flop per port in ``clock_reset`` (``g_domain[k].isolate``), with a
copy in ``ulpi_port`` beside the outputs that it masks, loaded from the same input. It rises at the
edge that sets the domain hold, before the clear can reach the core half, and falls at the third
core edge after the core half's release. The port's receive pass flop falls at the same rising
edge. While isolated, the port shows the core no receive entry, no transmit room, no receive
activity and no register acknowledge, and reads as absent, disconnected and at full speed. The
isolation also holds the port's core root gate and its core pointer synchronizer gate open, and
those gates take the chip's core reset. The clear therefore changes only values that the isolation
masks, and every path from a domain reset request to the shared units and the gate enables is an
ordinary timed core path. The receive head and the register read data are not masked, since every
reader takes them only with ``rx_valid`` or the register acknowledge.

The hold of a domain reset is counted in ``clock_reset`` on the core clock, below the root gate
``u_root_gate_hold``. Any domain reset request wakes that gate and a running hold or an isolated
port keeps it busy, so the counters and the isolation run only from a request to the end of its
isolation. The synchronizers that the hold releases stay ungated (section 7.2.3). The ULPI root gate
of the domain is open through its reset and for four edges after it, and the port's core root gate
through its isolation. The hold flops are on the scan chains, so ``test_mode`` masks them from the
domain resets. A shift that loads a 1 into a hold flop then resets no domain, and a chain that
passes through the ULPI domains keeps its contents.

STP is set to 1 over data 0xFF asynchronously by every reset of its ULPI domain and stays so for two
ULPI cycles after the release. A PHY that was transmitting when the domain was reset therefore
aborts its packet at once. The data pads are driven in reset only after DIR has been low at a ULPI
edge and is still low, so the abort never falls in the turnaround cycle after DIR falls. The DIR pad
register has no reset for this reason.

7.5 Scan
--------

In ``shift`` the reset synchronizers are bypassed and the four chains run on ``clk`` through every
domain, with lockup latches where a chain changes clock tree. The directions of the scan pads are
forced by ``test_mode`` in the RTL, so the low nibble of ``ulpi_d1_data`` is an input and the low
nibble of ``ulpi_d2_data`` an output. The scan pins have half the 40 ns shift period each way. The
tester holds every other pin steady while it shifts and changes it no sooner than half the shift
period after an edge, so that held pins such as DIR need no hold buffers, which would lengthen their
functional paths.

The chains are stitched by location after placement, one slice of each domain to each chain. A
slice never ends on a synchronizer stage, whose output would then also feed the next domain's
lockup latch or a scan-out pad, so the last plain flop of such a slice is moved to its end.

8. Floorplan and budgets
========================

8.1 Pad ring and die
--------------------

The die is rectangular with the long sides north and south. Pads are placed by side as listed in
the Interface Specification, section 1, each ULPI group contiguous with its clock pad in the
middle. From the die edge inward the ring holds a 70 um seal ring offset, a 70 um bond pad, the
180 um pad cell and a 30 um margin, 350 um per side.

The core size follows from the utilization target of 52%, counting standard cells and macros over
the core area, as shown below. All cell figures are estimates to be replaced by the synthesis and
placement runs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Nine 512-word macros, 79,720 um2 each
     - 0.717 mm2
   * - Two 256-word macros, 49,488 um2 each
     - 0.099 mm2
   * - Standard cells, about 32,400 at about 26 um2 each (FIFOs in flops)
     - 0.85 mm2
   * - Total at 52%
     - 3.20 mm2 of core
   * - Core, width by height
     - 2.48 by 1.29 mm
   * - Die, width by height (core plus 0.70 mm)
     - 3.18 by 1.99 mm, 1.60 to 1

The flow computes the die from the synthesized cell area, with an allowance for scan and repair.
Placement run 10 came to a die of 3193 by 1996 um and a core of 2492.16 by 1292.76 um, with 869,566
um2 of standard cells and 816,456 um2 of SRAM at 52.3% utilization.

Each north and south pad row spans 3.18 - 2 x 0.32 = 2.54 mm for 26 pads, a pitch of 97.7 um for
80 um pad cells. Each east and west row spans 1.35 mm for 15 pads, a pitch of 90 um.

8.2 Core layout
---------------

The core is laid out from the data flow.

* A band about 140 um deep behind each ULPI pad group holds that port's ``ulpi_port``, so that its
  I/O registers and clock tree stay close to its pads.
* The SRAMs stand in three rows running east and west, in a west and an east wing of two columns
  each, with a spine of about 590 um between the wings kept free of macros.
* The spine holds ``repeat_xbar``, both ``hub_controller`` units, ``handover_control``,
  ``address_map`` and the core clock root. The crossbar joins the south band to the north and east
  bands through it.
* The north row holds the translator memories of ports 1 (west) and 2 (east), pins facing south.
  The middle row holds ``u_cache1`` and ``u_split_a`` (west), ``u_split_b`` and ``u_cache2``
  (east). The south row holds ``u_cache3`` in the west wing next to the spine and
  ``u_tt3_periodic`` and ``u_tt3_bulk`` in the east wing, pins facing north.
* The 218 um channels between the rows hold the translator, cache and split tracker logic next to
  their memories. With both hub controllers in the spine, channels and spine come to about 50%
  local density.
* Macros sit on the grid in orientation R0 or MX, with halos of at least 40 um.

Signals route on Metal1 to Metal5. Metal5 straps cross the SRAM rows to reach their Metal4 supply
pins, and TopMetal1 and TopMetal2 carry the grid and the core ring.

8.3 ULPI output budget
----------------------

The PHY needs data 6.5 ns before its clock edge, including the board, and the setup uncertainty is
3% of the period. Clock pad to data pad therefore has 16.667 - 6.5 - 0.5 = 9.667 ns. The path at
the slow corner, from the kit's tables, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Element (slow corner, 10 pF board load)
     - ns (estimate)
   * - Clock input pad, rising edge
     - 0.2
   * - Test clock mux
     - 0.3
   * - ULPI clock tree
     - 0.6
   * - Output register, clock to Q with the route to the pad
     - 0.5
   * - ``sg13g2_IOPadInOut30mA``, core to pad at 10 pF
     - 4.4
   * - Sum, with 5% derate
     - 6.3

This leaves about 3.4 ns. The output enable of the data pads, which the link switches on in the
cycle after the turnaround, has the same path with 4.4 ns in the pad.

8.4 ULPI input budget
---------------------

The PHY's data reaches the pads at most 9.0 ns and at least 1.0 ns after its clock edge at the
clock pad. For setup the capture edge comes 16.667 ns later plus the ULPI clock latency of about
1.1 ns, less 0.5 ns of uncertainty. Input pad (about 1.0 ns at a 1 ns board edge), route and setup
(0.25 ns) leave about 7.0 ns of slack at the slow corner.

For hold at the fast corner the data changes 1.0 ns after the edge and reaches the register about
0.1 ns later through the input pad. The capture clock arrives after the clock pad, the mux and the
tree, about 0.4 ns at the fast corner. With 50 ps of hold uncertainty the slack is about 0.6 ns.
The ULPI clock latency at the fast corner must therefore stay below about 0.95 ns, or the input
registers need hold buffers. The ULPI trees are kept short for this reason.

The ULPI data pins are bidirectional, and the 10 pF board load hangs on them in both directions.
The input delay of 9.0 ns maximum and 1.0 ns minimum is given at the pad and already holds the
PHY's drive into that load. The constraints therefore give these pins the PHY's edge with
``set_input_transition`` and no driving cell, which would charge the board load a second time.
Every other input keeps the ``sg13g2_buf_8`` board driver. The PHY's output stage is taken to be as
strong as the chip's own ULPI data pad, the kit's ``sg13g2_IOPadInOut30mA``, since a 60 MHz ULPI
PHY settles the same 10 pF within its output delay. Its Liberty gives the edges below at the pad
into 10 pF, from 10% to 90%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Corner of the pad model
     - Rising (ns)
     - Falling (ns)
   * - Slow, 3.0 V, 125 C
     - 2.44
     - 2.50
   * - Fast, 3.6 V, -40 C
     - 1.18
     - 1.19

Setup is timed with the slower edge, 2.5 ns, and hold with the faster one, 1.2 ns, at every corner
of the chip, since the PHY's corner does not follow the chip's. The slower edge costs about 1.1 ns
in the input pad at the slow corner against the 1 ns edge of the estimate above. On the routed chip
of run 24 these constraints give a setup slack of 5.097 ns on these inputs, where the board driver
gave -3.029 ns, and a hold slack of 0.511 ns at the fast corner. Hold no longer has the board
driver's delay behind it, so the input registers of the data pins can need hold buffers where the
capture clock comes latest, in ``shift`` most, where the core clock reaches them through the test
muxes.

8.5 DIR to data release
-----------------------

The link releases its data pads combinationally (``ulpi_X_data`` enable = driving register and not
``ulpi_X_dir``), so that it never drives against the PHY. DIR rises at most 9.0 ns after a PHY
clock edge. The PHY drives data from the next edge after the turnaround cycle, at the earliest
1.0 ns after that edge at the pads. The path from the DIR pad to the released data pads must
therefore be shorter than 16.667 + 1.0 - 9.0 - 0.5 = 8.167 ns. It runs through the input pad
(0.3 ns), one gate with the fanout to eight pads (0.3 ns) and the pad's output disable (3.8 ns at
the slow corner), about 4.6 ns with derate. The bound is written as a maximum delay from each
``ulpi_X_dir`` to its ``ulpi_X_data`` pins in the constraints, and the bench asserts at the pads
that the data pins are never driven by the chip later than this bound after DIR rises.

8.6 SRAM read path
------------------

The macro's clock to output is 6.4 to 6.7 ns at the slow corner. With 5% derate (7.04 ns), 0.261 ns
of setup uncertainty and the setup of the capturing register (0.15 ns), 1.25 ns remain of the
8.696 ns period. Read data therefore goes straight into a register placed at the macro's pin edge,
with no logic in between. The clock tree must not make an SRAM clock pin later than its capture
registers by more than about 1.2 ns, which the skew limit of section 8.7 covers with 0.6 ns to
spare. Hold into the SRAM inputs at the fast corner is met with delay cells on the address and
data pins, estimated under 4% of cell area.

8.7 Clock insertion and skew
----------------------------

The limits are 3.5 ns of insertion from the pad for every domain, 0.6 ns of skew over the core
flops and the 11 SRAM clock pins, and 0.5 ns within each ULPI domain. The estimate for the core
tree is below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Element of the core tree (slow corner)
     - ns (estimate)
   * - Clock input pad
     - 0.2
   * - Route from the west pad to the root in the spine, two buffers
     - 0.8
   * - Root clock gates, high in the tree
     - 0.3
   * - Four buffer levels to the farthest sink, about 1.9 mm from the root
     - 1.2
   * - Insertion (3.1 with a slow board edge at the clock pad)
     - 2.5

The SRAM clock pins carry a larger load than a flop and sit at the ends of the channels, so they
are balanced as their own group of leaves. Each ULPI tree (pad, mux and two or three levels) comes
to about 1.1 ns, well inside the insertion limit and within the hold bound of section 8.4.

The tree is built from ``sg13g2_buf_8`` wire segments every 200 um and an ``sg13g2_buf_4`` at
each cluster of eight sinks, without dummy loads. Left to choose, the builder had taken
``sg13g2_buf_16`` throughout, for 3% of the core area and 16.4 of the 25.7 mW of standard-cell
power at full load (run 20).

The tree builder balances each clock gate's subtree alone and takes the gate as one sink of the
root tree, which left the branches of run 13 1.2 ns apart. The flow therefore delays every early
branch, a gate's subtree or the sinks of one leaf buffer, with delay cells ahead of its root until
its mean arrival meets the latest branch's. This brings the core skew inside its limit and puts the
insertion at the latest branch's. The balancing sets its target on placement estimates, and the
routed clock wires move the late branches further out. The repair on the routed database
therefore first sizes up each clock buffer whose output slew passes 0.15 ns, since the leaf
buffers of the clusters of clock gates and SRAMs drive wires hundreds of um long. It then trims the
branch delay cells again on the extracted tree. Each branch whose mean arrival lies outside
3.30 ns, from 0.20 ns below to 0.08 ns above, or whose latest sink passes 3.45 ns, has its delay
cells changed one size at a time until it lies inside. Read at the slow corner with sign-off's
capacitance scaling (section 8.10), run 24 gives 3.350 ns of insertion and 0.582 ns of skew. The
clock gates keep their early clock, so their enable paths lose the branch delay that their
subtrees gain, about 1.3 ns.

The balancing above is that of run 24 and run 25, whose gates stood at the leaves next to their
units and whose delay cells stood ahead of the gates, where they run in idle. From run 26 on, the
tree is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Step
   * - Placement
     - After global placement, every clock gate on the core clock, with the enable flops and
       release count of each root gate, moves into one bank 200 um wide in the middle of the
       spine, in order from west to east, with 8 free sites after each cell, and the core-side
       synchronizers of section 7.2.3 follow the gates from run 27 on. Detailed placement
       legalizes the rest around the fixed bank.
   * - Tree
     - The core clock's flops and latches outside every gate move onto two drivers beside the
       bank, one for the sinks within 200 um of it and one for the far ones, 114 and 46 in run 26
       and 58 and 12 in run 27. In run 26 the five ULPI test muxes moved onto a third, and from
       run 27 on they hang below the test clock gate. The builder then runs from the pad to the bank and gives
       each gate and each driver a tree of its own.
   * - Gate drivers
     - Each gate in the bank gets an ``sg13g2_buf_8`` beside it, which drives the subtree's root
       across the die in place of the gate cell.
   * - Balancing
     - Each branch, a gate's subtree, an ungated driver's tree or a ULPI leaf, is delayed until
       its mean arrival meets the latest branch's. A gate's delay cells stand between the gate
       and its driver, so that they stop with it. The ULPI trees are balanced alike. Cells are
       legalized after each round, since a chain inserted at one spot spreads out in the crowded
       bank. An SRAM clock pin more than 0.35 ns ahead of the target gets delay cells of its own.
   * - Routed trim
     - As above, with the target lowered to the latest branch that has no delay cells where that
       lies under 3.30 ns.

Five repair stages follow the route, and the table gives their order. None of them moves a cell
that it did not change, since each legalizes its new and resized cells with every other cell
locked. In run 28 the shift repair legalized with every cell free and moved 2,676 cells to place 10
buffers. Its reroute followed, no later stage timed the functional constraints, and sign-off read
-15.056 ns of setup where the functional repair had left -1.681 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Step
   * - Functional repair
     - On the route stage's extraction, buffers the weak drivers of long nets and the SRAM outputs,
       moves a delay cell ahead of each gate whose enable is far late, gives far clock sinks a
       copy of their driver, sizes the clock buffers, trims the branch delay cells, repairs setup
       by sizing and hold by buffers, and takes the wires off every net of a changed cell. It does
       not route.
   * - Shift repair
     - In a session of its own with the shift constraints, repairs hold with a margin of 0.10 ns
       on that placement, then routes the nets of both repairs in one pass.
   * - Functional final repair
     - On the shift repair's extraction, repairs the functional setup by sizing and hold by
       buffers once more and routes the nets that it changed.
   * - Shift final repair
     - On the functional final repair's extraction, in a session with the shift constraints,
       gives far clock copies on full nets a feed of their own, moves leaf buffers far from slow
       sinks to them, buffers slow pad inputs, repairs hold once more with a margin of 0.05 ns
       and routes the nets that it changed.
   * - Clock window repair
     - On the shift final repair's extraction, in a session with the functional constraints,
       buffers slow register clock pins on their own nets, brings the core clock's sinks within
       0.27 ns of their mean arrival at the slow corner, repairs setup by sizing and hold by
       buffers with a margin of 0.05 ns and routes the nets that it changed. Where its own
       extraction reads a hold miss or a sink outside the window, it takes both again.

The shift repair's route is a full global route with the layer adjustments of the global route
stage, which goes on with a few overflowing edges, and a detailed route of only the nets without
wires. The incremental global route that the repairs used up to run 25 spent 80 minutes around
the dense bank in runs 26 and 27 and stopped with GRT-0232 in run 26, so only the two final
repairs and the clock window repair, with their few changed nets, route incrementally. A last
step times both modes, one session each, on the clock window repair's extraction.

The clock window repair first gives every register clock pin past 0.19 ns of slew at the slow
corner, 136 ps at the typical corner, an sg13g2_buf_4 beside it on its own net, shared with the
slow pins within 300 um, so that a long clock wire ends at a buffer's input. The window then
takes the core's flops and SRAM clock pins, as the clock report does (section 8.8). An early sink
gets a delay cell of its own ahead of its clock pin, the smallest that brings it into the window.
A late sink's nearest delay cell of the tree stage steps down one size at a time, and a step that
takes any sink below the window is taken back. The window of 0.54 ns leaves 0.06 ns of the 0.6 ns
limit to the extraction after its route. The buffered pins' nets are timed on placement
estimates until then, and in run 41 their route put those pins 0.1 to 0.2 ns later, so the stage
takes the window and the hold repair again on its own extraction, at most twice.

In run 41 the shift final repair left a flop of ``u_descriptor_cache3`` on a mid-level buffer of
its gate's tree at 2.307 ns and a trimmed directory entry of ``u_descriptor_cache2`` at 3.046 ns,
a core skew of 0.740 ns. It had moved the far group's leaf 652 um to the centroid of five flops
and a lockup latch 1,461 um apart, which left -0.079 ns of hold into that latch and 262.1 ps of
slew on its clock pin at the typical corner. The clock window repair buffered 15 slow pins in 5
groups, padded four early flops, stepped down three delay cells, and the clock report read a core
skew of 0.578 ns. The record is runs/41_kept_answer_chirp_window.rst.

The trim walks down the chain of delay cells below each gate and passes over the diodes that
the route stage hangs on those nets. Up to run 28 a diode ended the walk, so the branch below
``u_split_tracker_a.u_mem_gate`` read as one without delay cells and stayed at 3.895 ns.

The always-on tree is then the trunk to the bank, the bank's own fanout and the two ungated
trees. The gate clock arrives about 1.5 ns before the sinks below it, so the enable paths to the
bank lose that much, and timing repair holds them.

Sizing cannot hold every such enable. The crossbar's upstream output gates decode theirs through
over 6 ns of logic, and run 29 signed off one of them at -0.291 ns. The functional repair
therefore reads each gate's enable slack on the route stage's extraction, and where it is below
-0.5 ns, moves the largest delay cell below the gate ahead of its clock pin and leaves an
``sg13g2_buf_1`` in its place. The gate takes its clock later by that cell's delay, its branch
keeps its arrival but for the small buffer, and the trim takes up the rest. The moved cell runs in
idle.

The far ungated driver and the release counts of several root gates have sinks up to 1.3 mm from
their driver, and run 29 signed off nine such clock pins at up to 186.9 ps of slew at the typical
corner, against 150 ps. The functional repair gives each sink whose edge passes 0.20 ns at the
slow corner and that lies over 600 um from its driver a copy of that driver beside it, fed from
the driver's own input. Sinks within 300 um of each other share a copy, and the diodes beside them
move with them. The sinks keep their depth in the tree, and the long wire now ends at the copy's
input.

A hold buffer goes in beside its driver, so one ahead of an SRAM input drives the whole route to
the macro. Run 29's final repair left ``u_split_a``'s A_REN at 0.791 ns of slew behind such a
buffer 230 um away. Each repair stage moves a new hold buffer that drives an SRAM input to 30 um
from the pin, on its driver's side, before it legalizes.

The sized buffers also carry the core clock to the test muxes, which moves the ULPI domains'
launch in shift mode, and the shift repair above answers that.

The fourth idle attempt changed this tree and was not adopted. It merged the leaves above the
gates to the fanout limit and sized them down (run 32), and in run 35 it also gave the release
counts beside their gates a driver of their own and balanced the routed tree in both functional
repairs, adding, removing and resizing delay cells and routing again the clock nets that a
repair's route had detoured. It meets the idle limit, but every routed change to the delay cells
in the crowded bank is routed after the rest, and those routes came back many times longer than
the route stage's. In run 35 the 105 um output net of ``u_split_tracker_a.u_mem_gate`` extracted
at 0.021 pF after the route stage and at 0.388 and 0.390 pF after the shift repair's and the
final repair's routes, and its branch arrived at 5.67 ns. The record is
runs/35_release_counts_routed_trim.rst. Balancing the tree before the detailed route, on the
global route's parasitics, would leave no such change to the routed bank, and is the next step.

8.8 Clock report
----------------

The clock report gives, for each domain at the slow corner with maximum RC and at the fast corner
with minimum RC, the arrival at every SRAM clock pin and clock gate, the insertion over the flops
and the skew over the flops and, in the core, the 11 SRAM clock pins. These are the sinks that the
requirements bound. It reads the final database with the extraction of the last repair stage,
scaled as sign-off scales it (section 8.10), and takes the late arrival with the 5% derate of the
constraints at every edge-triggered register clock pin, from the chip's clock pin. It fails when a
limit is missed or when an SRAM clock pin or gate has no clock arrival. Run 24 gives a core
insertion of 3.350 ns and a core skew of 0.582 ns at the slow corner, and run 30 gives 3.134 ns and
0.571 ns, with the ULPI skews at 0.161 to 0.246 ns, and passes every limit at both corners. Run
31 repeats run 30's figures.

The sign-off command records a figure ``clock_skew_ns`` of its own, 1.147 ns in run 24, which it
does not hold to a limit. It is the spread of the clock arrivals over every register clock pin of
one clock, the largest of any clock and mode, and it counts a different set of sinks. The
table below compares the two for ``clk_core`` in run 24 at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Clock report
     - Sign-off ``clock_skew_ns``
   * - Sinks
     - 6,267 flops and 11 SRAM clock pins
     - 6,267 flops and the four lockup latches on the core tree (``scan_chain0_lockup3`` to
       ``scan_chain3_lockup3``, pin GATE_N), no SRAM clock pin
   * - Arrival
     - late, with the 5% derate
     - without the derate, as the 5% ratio of the two spans shows
   * - Earliest sink
     - 2.768 ns, a flop
     - 2.623 ns, ``u_core.u_descriptor_cache2.u_emitter.lane_q[0]_reg``
   * - Latest sink
     - 3.350 ns, a flop
     - 3.770 ns, ``scan_chain0_lockup3``
   * - Skew
     - 0.582 ns
     - 1.147 ns

The four lockup latches arrive at 3.563 to 3.770 ns. Without them the sign-off's core sinks span
2.623 to 3.177 ns, 0.554 ns, which the 5% derate brings to 0.582 ns, the clock report's figure. The
earliest and latest flop arrivals of the two agree within 0.014 ns once the derate is applied. The
lockup latches are scan cells outside the function and are left out of the core skew. In ``func``
their output reaches only the scan input of the next chain segment, which ``scan_en`` deselects,
and in ``shift`` the sign-off times them with the shift constraints. In ``shift`` the sign-off
counts ``clk_scan`` over all 7,935 register clock pins and reads the same 1.147 ns, since the shift
arrivals of the ULPI domains fall inside the core's span.

Run 30's sign-off run records 2.024 ns for ``clock_skew_ns``, and its sink arrivals at the slow
corner, read from the sign-off run's timing tables, give the comparison below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Sinks, run 30, slow corner
     - Span, ns
     - Earliest and latest
   * - ``clk_scan`` in ``shift``, every register clock pin
     - 2.024
     - ``u_descriptor_cache3.answer_offset_q[10]_reg`` at 2.427 ns, ``scan_chain3_lockup4`` at
       4.451 ns
   * - ``clk_scan`` in ``shift``, lockup latches left out
     - 1.533
     - the same flop, ``u_port_ub.bus_synced_reg`` at 3.960 ns
   * - ``clk_core`` in ``func``, every register clock pin
     - 1.034
     - the same flop, ``scan_chain0_lockup3`` at 3.462 ns
   * - ``clk_core`` in ``func``, lockup latches left out
     - 0.544
     - the same flop, ``u_descriptor_cache3.u_root_gate.release_count[0]_reg`` at 2.971 ns

The sign-off figure is therefore the shift mode span, where the ULPI flops and the lockup latches
take the core clock through the test muxes and arrive late. The core's functional span without
the lockup latches, 0.544 ns, is the clock report's 0.571 ns less its 5% derate.

8.9 Power grid and IR drop
--------------------------

The static drop limit is 3% of 1.2 V, 36 mV per core rail, and the chip is one level, so the whole
limit belongs to its own grid. The full-load core power is estimated at about 50 mW, 42 mA, to be
replaced by the power run. The core ring is fed from three vdd and three vss pads. The terms of
the drop are estimated below for a ring 30 um wide on TopMetal1 and TopMetal2 in parallel
(0.0086 ohm per square) and straps 10 um wide every 100 um per net.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term (VDD, the VSS rail is alike)
     - mV (estimate)
   * - Ring, 1.9 mm from a pad to the farthest tap, a quarter of the current
     - 2.9
   * - TopMetal2 straps across the 1.29 mm core height, fed from both sides
     - 0.4
   * - Metal1 rails between via stacks 100 um apart
     - below 0.1
   * - Via stacks and Metal5 straps at the SRAM rows
     - about 1
   * - Total
     - about 4.5

The estimate leaves a wide margin for local current peaks at the clock root and the SRAM rows. The
sign-off run measures the real figure.

8.10 Parasitics
---------------

The flow extracts the routed layout once with the kit's extraction rules. Sign-off scales every
capacitance of that extraction by 1.12 at the slow corner and by 0.88 at the fast one. The stages
from the clock tree on scale their estimates and extractions the same way, so that repair works at
the corners that sign-off times. The repair of run 16 read the unscaled extraction at every
corner and left -0.140 ns of core setup there, where sign-off read -0.745 ns.

9. Protocol models
==================

9.1 What the models check
-------------------------

The ownership and split protocol was checked in Murphi with rumur before its RTL was written, at
the smallest size at which requests collide. ``make model`` builds and runs both models, each in
under a minute.

``model/murphi/handover.m`` works at the level of messages. It has two hosts, one full-speed port
behind its translator, one periodic and one non-periodic slot, handover requests from both hosts
(two each), hosts that fall silent and resume at any time, the refusal of new start splits from the
acknowledgement on, the boundary wait, the drop at the eighth boundary and the map switch with
detach and attach. Every transaction is one message and its answer, and a message that its
receiver's state does not expect is an error. It checks that exactly one controller shows the port
connected, that no split of the non-owner is held after a switch, that a split completes only to
the host that started it, that a split is never lost without an ERR answer, that every request
moves the port the way its host asked, and that a handover and every request always complete. It
explores 1,831,714 states.

``model/murphi/handover_pipeline.m`` works cycle by cycle on the units that read the ownership
state and the one that writes it. The crossbar reads the map per packet, ``handover_control``
writes it at a boundary from registered ``splits_pending`` and ``port_busy``, the translator reads
the refuse flags and decides at the end of a split token, the drop reaches translator and tracker a
cycle after it is pulsed, and answers reach the hosts two cycles after the decision. Only these
registered delays are modelled, with no bypass. It checks the same properties at the level of
cycles on a high-speed and on a full-speed port, and explores 13,807 states.

9.2 What the models leave out
-----------------------------

Both models assume that a host's boundary falls outside its own transactions while it sends SOFs,
which USB's end-of-microframe rule gives, and anywhere while the host is silent. They also let a
full- or low-speed transaction span at most one boundary. That holds at full speed, whose answer
window is 35.6 us, but not at low speed, whose 142.5 us window can span two boundaries. The done of
a dropped split that arrives after the switch is therefore outside the models, and so is the count
of owed dones of section 6.4 that covers it. The pipeline model spaces boundaries three
cycles apart instead of 14,375 and has one handover, from host B to host A. Neither model covers
the descriptor cache, the address map, emulated resets, ``sof_only``, overcurrent, domain resets,
ports with a hub behind them or isochronous splits. These are covered by the bench runs of
section 10.

9.3 What the models found
-------------------------

Each counterexample below led to the rule of section 6.3 that is named, and each is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 6 64 10 20

   * - Case
     - Failing sequence
     - Rule
     - Bench run
   * - C1
     - B owns the port. A's request (take) and B's request (give) are both answered while B owns
       it. A's is taken and the port moves to A, then B's acknowledgement arrives and a target
       computed from the present owner moves the port back to B.
     - H1
     - test=handover
   * - C2
     - A releases its port and then sends a periodic start split, which is refused without a
       handshake. The map switches, and A's complete split from a non-owner gets no answer.
     - H2
     - test=handover_splits
   * - C3
     - Without the refusal, A starts a split after the drop and the switch leaves it held for a
       host that no longer owns the port.
     - refusal
     - test=handover_splits
   * - C4
     - A switch at the dropping boundary leaves the releasing host's split in the translator for a
       cycle after the new owner takes the port.
     - H4
     - test=handover_splits
   * - C5
     - A controller that reads the owner one cycle late leaves a complete split at the switch
       without an answer, or with two.
     - H3
     - test=handover_splits
   * - C6
     - A start split accepted in the cycle of the request, followed by a boundary one cycle later,
       is not yet seen in ``splits_pending``. The model passes with a boundary two cycles after the
       last packet, and a real boundary comes at least 15 cycles after it.
     - H5
     - test=handover_splits
   * - C7
     - A complete split answered in the cycle after the drop pulse sends a done to the tracker
       after the drop cleared its count, which underflows.
     - H5
     - test=handover_splits
   * - C8
     - A token forwarded in the cycle of the releasing host's boundary has its answer routed to
       the new owner.
     - H7
     - test=handover

10. Verification
================

The self-checking testbench drives the pads through PHY, host and device models. The runs below
cover the design's functions and every case of the Fujisawa-HUB Design Review. Each run prints its
figures and fails on any check.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - test=enumerate
     - both hubs enumerated, port power pins, refused requests, a device enumerated through the hub
       with bulk OUT and IN, PHY register read and write on own and foreign ports, then the SOF
       jitter case
   * - test=workload
     - 512-byte bulk OUT and IN from both hosts on all five ports at once, ``port_mbps``, activity
       for power
   * - test=idle
     - 30,000 core cycles with three devices configured and only SOFs from both hosts, every SOF
       checked at every owned port
   * - test=latency
     - ``repeat_latency_ns`` in both directions over a phase sweep, PHY clocks 500 ppm apart,
       stuffing-heavy data, no underrun
   * - test=handover
     - basic handover, colliding addresses on both hosts, toggles and single handshakes after
       handover, refused and colliding requests, SOFs alone to the device until the new owner
       enables the port, emulated and real resets, uncached descriptors forwarded,
       ``handover_microframes``
   * - test=handover_silent
     - the releasing host sends no SOF, its timer gives the boundary
   * - test=handover_splits
     - a full-speed device handed over with periodic and non-periodic splits in flight, refused
       start splits, cached enumeration through splits, a split dropped after eight microframes and
       answered with ERR
   * - test=handover_reconnect
     - disconnect, overcurrent and power-off after a handover, each followed by a new device
       enumerated with its own descriptors
   * - test=translator
     - bulk and interrupt splits to a full-speed device while a high-speed port is busy, a port in
       reset receiving nothing
   * - test=domain_reset
     - ULPI domains reset alone in mid-traffic, STP seen, start-up writes, the first packet after
       release checked
   * - test=chip_reset
     - ``rst_n`` in mid-traffic, STP and port power in reset, an access in the first cycle after
   * - test=errors
     - a bad CRC5 token kept bad after the rewrite, bad CRC16, bad PID, RxError, a bad SETUP to the
       hub

In the other eight runs each PHY model places its clock edges on the nearest core clock edge, so
that they need only the time steps of the core clock. The edges keep each PHY's mean rate and
offset, and the phase of each ULPI clock to the core walks through the four positions of the core
clock's half periods. Four runs keep free edges. test=latency does so with the PHY clocks 500 ppm
apart, so that the drift reaches every phase of both crossings. test=domain_reset does so that its
check of STP at the core edge that starts a domain reset can tell that edge from a ULPI edge.
test=workload and test=idle do so because their activity gives the power figures, whose analysis
takes each clock's period from the run.

The SOF jitter case closes test=enumerate, because the sign-off tool takes twelve runs at most, and
test=sof_jitter runs it alone after a short set-up. Host A's SOF intervals move within the 125 us and
62.5 ns that USB 2.0 allows a high-speed microframe. The timer's microframe of 14,375 core cycles is
125,005 ns at the bench's core period, so a SOF ends an interval late when it comes after the wrap.
Eight consecutive SOFs take the offsets below, each microframe index once, so that late SOFs fall at
a frame start, in mid-frame and at a frame's end. The host's PHY starts each SOF on its own clock
edge, which moves an interval by up to 16.7 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Microframe index of the SOF
     - Interval from the previous SOF, offset from 125 us
   * - 0, 4 and 7
     - +45 ns, after the wrap and inside the late window
   * - 2
     - +25 ns, just after the wrap
   * - 3
     - 0 ns
   * - 1 and 5
     - -45 ns, before the wrap
   * - 6
     - -20 ns

The case checks at the pads that every interval lies within USB's tolerance with late and early
SOFs among them, that every packet of host A reaches port 1 within the repeat bound and each SOF
once, that a full-speed device on port 3 gets exactly one SOF at host A's frame start with its frame
number, and that a one-microframe reset of port 2, asked for 40 us before a late SOF, lasts from 123
to 255 us.

The changes of section 11 that followed run 24 get directed cases in the runs named there. Until a
case has run, its change rests on reading the RTL and on the other runs, which pass unchanged.

11. Design freeze
=================

The RTL is frozen at commit 3b463ca. Runs 15 to 22 are built from it. After the freeze an RTL
change needs a reason from a sign-off report, a review finding or a failing bench run, and its
commit message names that reason.

The changes that followed the freeze are listed below, each with the failing run or the finding
that asked for it. A change whose directed bench case has not yet run names the run that is to
hold it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Commit
     - Units
     - Reason and change
   * - 49f1c9f
     - ``xbar_up_path``, ``xbar_down_path``
     - A bench run that followed an overflowed bulk IN with two more found both unanswered. The
       lost flag of the overflowed packet stayed set into the next packet's first cycle and kept
       its PID out of the FIFO, and an end entry that met a full FIFO was dropped. Section 4.4
       gives the behaviour now.
   * - ffa6d70
     - ``ulpi_link``
     - A bench run with a low-speed device on port 3 failed 17 checks. The chirp filter read the
       line count in the first cycle of the port reset, where it still held the K idle of the
       low-speed device, and took it for a chirp. The filter now starts in the reset's second
       cycle, when the count has restarted.
   * - c98844b, 6a74b3d, 8c0aacb, 45e42fb, 61731d4, 18195b1, 5e06d32
     - ``root_clock_gate`` and every unit
     - The idle power check of run 24 failed with a ratio of 0.686 against 0.15. Every sink but
       those of section 7.2.3 now hangs below a root gate, the microframe timers' high bits run
       on the carry, and the SRAM clock pins and the domain reset hold counters are below the
       gates of their units. The bench passes unchanged, and the ratio waits for the next power
       run (section 7.3).
   * - 439291b
     - ``xbar_up_path``, ``xbar_down_path``
     - A fault found by reading. A repeated packet that reached the crossbar while its port's TX
       FIFO was full or an end entry was owed was never started, so its destination saw nothing
       of it. Its PID is now held and the packet ends with an abort (section 4.4). Directed test
       in test=errors.
   * - 2b6633d
     - ``handover_control``
     - A fault found by reading. A request of host A in any cycle hid host B's request for
       another port in the same cycle, although host B's status stage had been acknowledged, and
       that port never moved. Both requests are now taken (section 6.1). Directed test in
       test=handover.
   * - 3d923ea
     - ``split_tracker``
     - A fault found by reading. The done of a low-speed split dropped on the bus can arrive
       after the switch and cleared the record of a split with the same key that the host had
       started after the port came back. The tracker now discards the dones owed at a drop
       (section 6.4). Directed test in test=handover_splits.
   * - 91182da
     - ``tt_port_engine``
     - A fault found by reading. A low-speed port got a low-speed SOF once per millisecond, where
       USB 2.0 asks for a keep-alive. It now gets the keep-alive (section 5). Directed test in
       test=translator.
   * - 3b93eff
     - ``synchronizer``, ``ulpi_gray_fifo``, ``ulpi_link``, ``ulpi_port``
     - The crossing list of the sign-off configuration named three synchronizer first stages that
       reset to 1 by netlist numbers, which change with every synthesis. Every stage now resets
       to 0 and keeps its name, and the speed crosses as its offset from the reset value.
   * - 45035bf
     - ``ulpi_link``
     - A failing bench run, test=low_speed_eop. A PHY that reports the 80-cycle SE0 of a
       low-speed end of packet by RXCMD had the device disconnected in the first SE0 cycle, since
       the line count still held the saturated count of the K idle. A line state now counts only
       once it has been held since the last cycle, and a full- or low-speed disconnect takes 128
       cycles of SE0 (Interface Specification, section 2.6).
   * - 3ca67e8
     - ``xbar_up_path``
     - A failing bench check, the answer time in test=domain_reset (section 4.6). A repeated
       packet cut by a domain reset of its upstream port kept the path until its end and held the
       hub's answers behind it for 6.7 us. The path is now freed at the cut.
   * - 8351066
     - ``root_clock_gate``, ``clock_reset``
     - The idle power check of run 25 failed with a ratio of 0.333, and the gate bank of run 26
       left the enable flops' release counts and the test clock feed always on. The release
       count of each root gate now runs on the gate's own output, and the core clock reaches the
       ULPI test muxes through a gate enabled by ``test_mode`` (sections 7.1 and 7.2). The bench
       passes unchanged.
   * - ae5fcda, 86c5ac5, 2aec8d4, cd43695
     - ``ulpi_link``, ``ulpi_rx_framer``, ``ulpi_port``, ``clock_reset``
     - Faults of release 1.0 found at the pins. Packets received during a port's start-up reached
       the shared units before the port was present, a late high-speed packet left the link
       microseconds after its token, a downstream PHY that kept J after a domain reset never
       reported its device again, a PHY register access delayed the hub's answers past 14 ULPI
       cycles, and a reset ended a transmit over 0x00. The assertion of a domain reset into the
       shared units and gates was untimed (design review, D3). The port now drops packets received
       before it is present, the link drops a late high-speed packet whole, reads the line state
       at start-up, holds register accesses while an answer is owed and ends a transmit in reset
       with the abort, and a timed isolation flop masks the port's outputs (section 7.4). Directed
       tests in test=reset_cuts, test=domain_reset and test=hub_state.
   * - 01632f9, bfb044f
     - ``xbar_up_path``, ``xbar_down_path``, ``repeat_xbar``
     - Faults of release 1.0 found at the pins. An injected packet cut by a reset of its upstream
       port stopped its unit for good, a repeated packet started to a port still receiving, and a
       packet with a bad PID left as a good one. Injected packets that begin with their port
       absent are discarded whole, a repeat that meets a receive is dropped, and a bad PID ends
       its copy with the abort. Directed tests in test=reset_cuts.
   * - bc1361d, 563f553, 6cd943a, 5f5d375, 9f142e5
     - ``transaction_translator``, ``tt_slot_table``, ``tt_port_engine``, ``tt_split_receiver``
     - Faults of release 1.0 found at the pins. A complete split repeated after a lost answer got
       ERR, a split whose answer a domain reset cut stayed NYET for good, a SPLIT whose token was
       cut took the host's next token, and CLEAR_TT_BUFFER and RESET_TT freed nothing. Final
       answers are kept for repeats, the receive state has a time limit and ends at a disabled
       port, a SPLIT without its token is dropped, and both requests free the requesting host's
       slots (Interface Specification, sections 4.3, 7.1, 7.2). Directed tests in
       test=split_recovery and test=reset_cuts.
   * - a903a9a, 7708b6f, 09440c9, 26736d2
     - ``hub_core``, ``descriptor_cache``, ``hub_packet_decoder``, ``address_map``,
       ``hub_request_decoder``, ``hub_control_endpoint``, ``hub_controller``
     - Faults of release 1.0 found at the pins. port_power fell for a cycle at a switch, the
       cache paired a SPLIT with a later token, a port just taken answered the releasing host's
       address, and remote wakeup and endpoint halt had no effect. port_power is registered, a
       SPLIT pairs only with the next packet, no address matches a port from the switch to the
       new owner's first reset, and both features keep their state (Interface Specification,
       sections 3, 4.2, 6.4). Directed tests in test=hub_state, test=split_recovery and
       test=reset_cuts.
   * - 55e82b8
     - ``tt_slot_table``, ``transaction_translator``
     - A complete split repeated three microframes after its lost answer got ERR, since the kept
       answer was freed at the owner's second microframe boundary. A kept answer now waits for a
       split or a translator request (Interface Specification, section 7.2). Directed test in
       test=split_recovery.
   * - 1532e4f
     - ``ulpi_link``
     - A port reset of a low-speed device whose write of 0x50 was held by a transmit or a late NXT
       took the device's idle K for a chirp, and the port came out at high speed. The chirp count
       now starts after that write (Interface Specification, section 2.6). Directed test in
       test=hub_state.

Run 23 is built from commit 49f1c9f, run 24 from commit ffa6d70, run 25 from commit ad7d0cc, run
26 from commit 3470fb5, run 27 from commit 6b34032 and run 28 from commit 573bb86.
