====================================
Fujisawa-HUB Interface Specification
====================================

1. Pads
=======

The chip has 82 pads, 70 signal pads and 12 supply pads, bonded to an 84-lead rectangular QFN in
which two leads stay unconnected. The ring is supplied at 3.3 V (iovdd) and the core at 1.2 V (vdd).
Bond numbers run counterclockwise seen from above, from the north end of the west side. Each ULPI
group is contiguous, with its clock pad in the middle next to DIR, which drives the enables of all
eight data pads. The pads are listed below in bond order.

.. list-table::
   :header-rows: 1
   :widths: 8 10 24 26 10 32

   * - Bond
     - Side
     - Pin
     - Pad cell
     - Type
     - Function
   * - 1
     - west
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - supply
     - pad ground
   * - 2
     - west
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - pad supply
   * - 3
     - west
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - supply
     - pad ground
   * - 4
     - west
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - pad supply
   * - 5
     - west
     - ``vss``
     - ``sg13g2_IOPadVss``
     - supply
     - core ground
   * - 6
     - west
     - ``overcurrent_n[3]``
     - ``sg13g2_IOPadIn``
     - in
     - overcurrent of port 3, active low
   * - 7
     - west
     - ``overcurrent_n[2]``
     - ``sg13g2_IOPadIn``
     - in
     - overcurrent of port 2, active low
   * - 8
     - west
     - ``overcurrent_n[1]``
     - ``sg13g2_IOPadIn``
     - in
     - overcurrent of port 1, active low
   * - 9
     - west
     - ``port_power[3]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - power switch enable of port 3, active high
   * - 10
     - west
     - ``port_power[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - power switch enable of port 2, active high
   * - 11
     - west
     - ``port_power[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - power switch enable of port 1, active high
   * - 12
     - west
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - in
     - scan shift enable
   * - 13
     - west
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - in
     - 1 selects clk for every domain
   * - 14
     - west
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - chip reset, asynchronous, active low
   * - 15
     - west
     - ``clk``
     - ``sg13g2_IOPadIn``
     - in
     - core clock, 115 MHz
   * - 16
     - south
     - ``ulpi_ua_data[0]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 0
   * - 17
     - south
     - ``ulpi_ua_data[1]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 1
   * - 18
     - south
     - ``ulpi_ua_data[2]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 2
   * - 19
     - south
     - ``ulpi_ua_data[3]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 3
   * - 20
     - south
     - ``ulpi_ua_dir``
     - ``sg13g2_IOPadIn``
     - in
     - DIR
   * - 21
     - south
     - ``ulpi_ua_clk``
     - ``sg13g2_IOPadIn``
     - in
     - 60 MHz clock from the PHY
   * - 22
     - south
     - ``ulpi_ua_nxt``
     - ``sg13g2_IOPadIn``
     - in
     - NXT
   * - 23
     - south
     - ``ulpi_ua_stp``
     - ``sg13g2_IOPadOut30mA``
     - out
     - STP
   * - 24
     - south
     - ``ulpi_ua_data[4]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 4
   * - 25
     - south
     - ``ulpi_ua_data[5]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 5
   * - 26
     - south
     - ``ulpi_ua_data[6]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 6
   * - 27
     - south
     - ``ulpi_ua_data[7]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 7
   * - 28
     - south
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - supply
     - core supply
   * - 29
     - south
     - ``vss``
     - ``sg13g2_IOPadVss``
     - supply
     - core ground
   * - 30
     - south
     - ``ulpi_ub_data[0]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 0
   * - 31
     - south
     - ``ulpi_ub_data[1]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 1
   * - 32
     - south
     - ``ulpi_ub_data[2]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 2
   * - 33
     - south
     - ``ulpi_ub_data[3]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 3
   * - 34
     - south
     - ``ulpi_ub_dir``
     - ``sg13g2_IOPadIn``
     - in
     - DIR
   * - 35
     - south
     - ``ulpi_ub_clk``
     - ``sg13g2_IOPadIn``
     - in
     - 60 MHz clock from the PHY
   * - 36
     - south
     - ``ulpi_ub_nxt``
     - ``sg13g2_IOPadIn``
     - in
     - NXT
   * - 37
     - south
     - ``ulpi_ub_stp``
     - ``sg13g2_IOPadOut30mA``
     - out
     - STP
   * - 38
     - south
     - ``ulpi_ub_data[4]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 4
   * - 39
     - south
     - ``ulpi_ub_data[5]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 5
   * - 40
     - south
     - ``ulpi_ub_data[6]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 6
   * - 41
     - south
     - ``ulpi_ub_data[7]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 7
   * - 42
     - east
     - ``ulpi_d3_data[0]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 0
   * - 43
     - east
     - ``ulpi_d3_data[1]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 1
   * - 44
     - east
     - ``ulpi_d3_data[2]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 2
   * - 45
     - east
     - ``ulpi_d3_data[3]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 3
   * - 46
     - east
     - ``ulpi_d3_dir``
     - ``sg13g2_IOPadIn``
     - in
     - DIR
   * - 47
     - east
     - ``ulpi_d3_clk``
     - ``sg13g2_IOPadIn``
     - in
     - 60 MHz clock from the PHY
   * - 48
     - east
     - ``ulpi_d3_nxt``
     - ``sg13g2_IOPadIn``
     - in
     - NXT
   * - 49
     - east
     - ``ulpi_d3_stp``
     - ``sg13g2_IOPadOut30mA``
     - out
     - STP
   * - 50
     - east
     - ``ulpi_d3_data[4]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 4
   * - 51
     - east
     - ``ulpi_d3_data[5]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 5
   * - 52
     - east
     - ``ulpi_d3_data[6]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 6
   * - 53
     - east
     - ``ulpi_d3_data[7]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 7
   * - 54
     - east
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - supply
     - core supply
   * - 55
     - east
     - ``iovdd``
     - ``sg13g2_IOPadIOVdd``
     - supply
     - pad supply
   * - 56
     - east
     - ``iovss``
     - ``sg13g2_IOPadIOVss``
     - supply
     - pad ground
   * - 57
     - north
     - ``ulpi_d2_data[7]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 7
   * - 58
     - north
     - ``ulpi_d2_data[6]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 6
   * - 59
     - north
     - ``ulpi_d2_data[5]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 5
   * - 60
     - north
     - ``ulpi_d2_data[4]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 4
   * - 61
     - north
     - ``ulpi_d2_stp``
     - ``sg13g2_IOPadOut30mA``
     - out
     - STP
   * - 62
     - north
     - ``ulpi_d2_nxt``
     - ``sg13g2_IOPadIn``
     - in
     - NXT
   * - 63
     - north
     - ``ulpi_d2_clk``
     - ``sg13g2_IOPadIn``
     - in
     - 60 MHz clock from the PHY
   * - 64
     - north
     - ``ulpi_d2_dir``
     - ``sg13g2_IOPadIn``
     - in
     - DIR
   * - 65
     - north
     - ``ulpi_d2_data[3]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 3
   * - 66
     - north
     - ``ulpi_d2_data[2]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 2
   * - 67
     - north
     - ``ulpi_d2_data[1]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 1
   * - 68
     - north
     - ``ulpi_d2_data[0]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 0
   * - 69
     - north
     - ``vss``
     - ``sg13g2_IOPadVss``
     - supply
     - core ground
   * - 70
     - north
     - ``vdd``
     - ``sg13g2_IOPadVdd``
     - supply
     - core supply
   * - 71
     - north
     - ``ulpi_d1_data[7]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 7
   * - 72
     - north
     - ``ulpi_d1_data[6]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 6
   * - 73
     - north
     - ``ulpi_d1_data[5]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 5
   * - 74
     - north
     - ``ulpi_d1_data[4]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 4
   * - 75
     - north
     - ``ulpi_d1_stp``
     - ``sg13g2_IOPadOut30mA``
     - out
     - STP
   * - 76
     - north
     - ``ulpi_d1_nxt``
     - ``sg13g2_IOPadIn``
     - in
     - NXT
   * - 77
     - north
     - ``ulpi_d1_clk``
     - ``sg13g2_IOPadIn``
     - in
     - 60 MHz clock from the PHY
   * - 78
     - north
     - ``ulpi_d1_dir``
     - ``sg13g2_IOPadIn``
     - in
     - DIR
   * - 79
     - north
     - ``ulpi_d1_data[3]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 3
   * - 80
     - north
     - ``ulpi_d1_data[2]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 2
   * - 81
     - north
     - ``ulpi_d1_data[1]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 1
   * - 82
     - north
     - ``ulpi_d1_data[0]``
     - ``sg13g2_IOPadInOut30mA``
     - inout
     - data bit 0

Bit n of ``port_power`` and ``overcurrent_n`` belongs to downstream port n. The ULPI ports are ua
(upstream A), ub (upstream B) and d1 to d3 (downstream ports 1 to 3). In ``shift`` mode the low
nibble of ``ulpi_d1_data`` carries scan in and the low nibble of ``ulpi_d2_data`` scan out (chains 0
to 3), and every other pad keeps its function.

2. ULPI ports
=============

2.1 Signalling
--------------

Each ULPI port connects a ULPI 1.1 PHY in synchronous mode with the clock from the PHY. The chip is
the link. The rules below apply to every port.

* While ``ulpi_X_dir`` is high the PHY drives data. The first cycle after DIR rises and the first
  cycle after it falls are turnaround cycles, and data is ignored in them.
* While DIR is high, NXT high marks a byte of a received packet and NXT low an RXCMD byte.
* The chip releases its data pads combinationally from DIR, so it never drives in a cycle in which
  DIR is high at the pad. The bound on this path is derived in the Fujisawa-HUB Specification,
  section 8.5.
* A received packet starts when RxEvent becomes 01 or DIR rises with NXT high, and ends when
  RxActive drops, by an RXCMD with RxEvent 00 or 10 or by DIR falling.

The RXCMD fields used by the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - 1:0
     - LineState
     - bit 0 D+, bit 1 D-. Connect, disconnect and chirp detection on downstream ports
   * - 3:2
     - VbusState
     - not used
   * - 5:4
     - RxEvent
     - 00 no activity, 01 RxActive, 11 RxActive with RxError, 10 HostDisconnect
   * - 7:6
     - unused
     -

2.2 Transmit
------------

The chip drives TXCMD ``8'h40 | PID[3:0]`` and holds it until NXT is high. From then on the PHY takes
the byte on the data pins in every cycle with NXT high, and the chip presents the next byte. After
the last byte the chip raises STP for one cycle with data ``8'h00``, or with ``8'hFF`` to abort the
packet, which makes the PHY send a bit-stuff error so that the receiver drops it.

At high speed a packet is sent only if its TXCMD reaches the pads at most one ULPI cycle after the
packet could start, which keeps the repeat latency within the bound of section 10. A packet held
longer by DIR or a register access is dropped whole, and so is a packet whose TXCMD DIR cuts before
NXT. At full and low speed the chip yields to DIR and sends the TXCMD again after the PHY's receive.

A repeated packet is transmitted once enough of it is held to run to its end without a gap, as
derived in the Fujisawa-HUB Specification, section 4.3. If the FIFO runs empty while NXT asks for a byte, the chip aborts the
packet. Packets built by the hub itself carry a CRC16 computed by the chip, sent inverted, low byte
first, before STP.

2.3 Receive checks
------------------

A received packet is marked bad when the PHY reports RxError, when the RX FIFO overflows or when a
reset cuts it, when the PID check nibble is not the complement of the PID, when the CRC5 of a token
(OUT, IN, SETUP, PING, SOF, and SPLIT over its 19 bits) is wrong, or when the CRC16 residual of a
data packet (DATA0, DATA1, DATA2, MDATA) is wrong. The hub never acts on a bad packet. A packet with
a receive error, a bad PID, an overflow or a cut is ended with an abort toward its destination. A
TXCMD carries only PID[3:0], so a packet with a bad PID leaves with the low nibble of its PID, and
the abort makes its receiver drop it. A packet with a bad CRC is repeated with its CRC still bad, a
token rewritten as section 6.4 gives, so its receiver drops it. A transmit FIFO
that overflows, for instance behind a PHY that holds NXT off its TXCMD for tens of cycles, costs
only the packets whose entries meet it full. Each such packet is ended with an abort toward its
destination. This holds too for a packet that reaches the FIFO while it is still full from an
earlier packet. Its PID is held until the FIFO has room, each later entry that meets no room is
dropped, and the packet is sent as its PID and the entries that found room, then STP with 0xFF. A
packet none of whose entries after the PID meets the FIFO full goes out whole. When a further packet
arrives while a held PID still waits, it is not sent, and the one aborted packet stands for both.

2.4 Register access
-------------------

A register write is TXCMD ``8'h80 | addr[5:0]``, NXT, the data byte, NXT, then STP for one cycle. A
register read is TXCMD ``8'hC0 | addr[5:0]``, NXT, then the PHY raises DIR, drives the value for one
cycle after the turnaround and lowers DIR. Register accesses are made between packets.

A register access that a host requests (section 4.4) starts only while the bus is idle, the TX FIFO
is empty and no answer is owed. An answer is owed from the PID of a received IN, PING or data packet
until the link ends a transmit, or until the access has waited 127 ULPI cycles (2.1 us). The chip
never withdraws a register TXCMD. If DIR rises before NXT, the PHY has aborted the access, and the
chip makes it again after the receive.

2.5 Start-up
------------

After its domain leaves reset each link makes the PHY register accesses below, and the port is
present only after the last of them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Accesses, in order
     - Meaning
   * - ua, ub
     - write Function Control (0x04) = 0x40
     - high speed, normal operation, SuspendM 1
   * - d1, d2, d3
     - write OTG Control (0x0A) = 0x06, write Function Control (0x04) = 0x45, then read Debug
       (0x15)
     - D+ and D- pull-downs on, full-speed transceiver, TermSelect 1, then the present LineState

A ULPI 1.1 PHY sends an RXCMD only when one of its fields changes, so each downstream link takes
LineState from bits 1:0 of the Debug read, and a device that stayed attached through a reset is seen.

2.6 Downstream connect, reset and speed
---------------------------------------

A downstream port is connected when LineState has not been SE0 for 64 consecutive ULPI cycles while
the port is not in reset. It is disconnected after 128 consecutive cycles of SE0 at full or low
speed (2.1 us, inside the 2.0 to 2.5 us of USB 2.0), or on RxEvent HostDisconnect at high speed. A
PHY may report the SE0 of an end of packet by RXCMD, which lasts 80 cycles at low speed and never
disconnects the device. Idle LineState J (01) marks a full- or high-speed device and
K (10) a low-speed device, latched at connect.

A port reset writes Function Control = 0x50 (high-speed transceiver, OpMode 10, TermSelect 0),
which drives SE0. If LineState shows K for 32 consecutive cycles after the write of 0x50, the
device is chirping. The chip then sends the hub chirp, one transmit of TXCMD 0x40 followed by 12 bytes
alternating 0x00 and 0xFF and STP, and marks the device high speed. At the end of the reset the
chip writes Function Control = 0x40 (high speed), 0x45 (full speed) or 0x46 (low speed). A connected
port stays connected through its reset.

3. Chip control pins
====================

The control pins behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Behaviour
   * - ``clk``
     - core clock, 115 MHz in ``func``, 25 MHz scan clock in ``shift``
   * - ``rst_n``
     - resets every domain. Asserted asynchronously, released synchronously in each domain
   * - ``test_mode``
     - 1 selects ``clk`` for every ULPI domain, bypasses the reset synchronizers and fixes the scan
       pad directions. 0 in functional use
   * - ``scan_en``
     - 1 shifts the scan chains and opens every clock gate. 0 in functional use
   * - ``port_power[n]``
     - follows the POWER bit of port n in its owner's hub controller through a register, one core
       cycle later. A high level stays high through a switch of owner unless ``overcurrent_n[n]``
       is low (section 6.2). 0 after reset
   * - ``overcurrent_n[n]``
     - low reports an overcurrent of port n to its owner. Synchronized into the core. A low level
       of at least two core cycles (17.4 ns) is reported, and a shorter one may pass unseen

4. Hub device
=============

4.1 Descriptors
---------------

Each host sees a high-speed hub with three ports, a control endpoint 0 with a maximum packet of 64
bytes and an interrupt IN endpoint 1 for status changes. The descriptors are the same for both
hosts. Their bytes are listed below in hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Descriptor
     - Length
     - Bytes
   * - Device
     - 18
     - 12 01 00 02 09 00 01 40 09 12 55 48 00 01 00 00 00 01
   * - Configuration, interface and endpoint
     - 25
     - 09 02 19 00 01 01 00 E0 32, 09 04 00 00 01 09 00 00 00, 07 05 81 03 01 00 0C
   * - Hub (type 0x29)
     - 9
     - 09 29 03 09 00 32 64 00 FF

The device is USB 2.0, class hub with a single translator, vendor 0x1209, product 0x4855, release
0x0100, without strings, with one configuration. The configuration is self-powered with remote
wakeup. The hub has individual power switching and individual overcurrent reporting, a
translator think time of 8 full-speed bit times, 100 ms from power on to power good, and no
removable-device restriction. A descriptor is returned up to wLength bytes. Device qualifier, other
speed configuration and string descriptors are answered with STALL.

The address, configuration, remote wakeup and endpoint halt of each host's hub are reset only by
``rst_n``. A bus reset from the host is not detected in this revision.

4.2 Standard requests
---------------------

Every standard request and its outcome is listed below. Any request not listed is answered with
STALL.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Request
     - Outcome
   * - GET_STATUS device
     - 01 00 (self-powered), 03 00 while remote wakeup is set
   * - GET_STATUS interface 0 or endpoint 0
     - 00 00
   * - GET_STATUS endpoint 0x81
     - 01 00 while endpoint 1 is halted, else 00 00
   * - GET_DESCRIPTOR device, configuration
     - descriptor of section 4.1
   * - SET_ADDRESS
     - new address after the status stage
   * - GET_CONFIGURATION
     - current value, 0 or 1
   * - SET_CONFIGURATION 0 or 1
     - accepted. Clears the halt of endpoint 1 and resets its data toggle. Any other value STALLs
   * - GET_INTERFACE
     - 00
   * - SET_INTERFACE alternate 0
     - accepted. Clears the halt of endpoint 1 and resets its data toggle. Any other setting
       STALLs
   * - SET_FEATURE, CLEAR_FEATURE device remote wakeup
     - sets or clears remote wakeup
   * - SET_FEATURE, CLEAR_FEATURE endpoint halt of endpoint 0x81
     - sets or clears the halt of endpoint 1. CLEAR_FEATURE also resets its data toggle

4.3 Hub class requests
----------------------

The hub class requests are listed below. Port numbers other than 1 to 3, and TT ports other than 1,
are answered with STALL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - GET_DESCRIPTOR hub
     - hub descriptor
   * - GET_STATUS hub
     - 00 00 00 00
   * - GET_STATUS port
     - wPortStatus, wPortChange (section 5)
   * - SET_FEATURE PORT_RESET (4)
     - port reset (section 5.2)
   * - SET_FEATURE PORT_POWER (8)
     - sets the bit
   * - SET_FEATURE PORT_SUSPEND (2)
     - sets the bit on an enabled port, and has no effect on a port that is not enabled
   * - CLEAR_FEATURE PORT_ENABLE (1), PORT_SUSPEND (2), PORT_POWER (8)
     - clears the bit. Clearing PORT_POWER invalidates the port's cache and map entries
   * - CLEAR_FEATURE C_PORT_CONNECTION (16), C_PORT_ENABLE (17), C_PORT_SUSPEND (18),
       C_PORT_OVER_CURRENT (19), C_PORT_RESET (20)
     - clears the change bit
   * - CLEAR_TT_BUFFER, wIndex 1
     - when the status stage completes, frees the requesting host's held transaction or kept answer
       (section 7.2) for the device address, endpoint, type and direction in wValue, where OUT
       includes SETUP. A transaction on the bus is discarded when it ends. The other host's
       transactions are not affected
   * - RESET_TT, wIndex 1
     - when the status stage completes, frees every held transaction and kept answer of the
       requesting host on ports 1 to 3, as CLEAR_TT_BUFFER does
   * - GET_TT_STATE, STOP_TT
     - STALL

4.4 Vendor requests
-------------------

Vendor requests use bmRequestType 0x40 (host to device) or 0xC0 (device to host) on endpoint 0. A
vendor request takes effect when its status stage completes. Its conditions are checked when the
hub answers its data stage, or its status stage when it has none. A request that fails them is
answered with STALL. The requests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 16 16 14 10 38

   * - bRequest
     - Name
     - wValue
     - wIndex
     - Data
     - Effect and conditions
   * - 0x01
     - HANDOVER
     - 0
     - port 1 to 3
     - none
     - moves the port to the host that does not own it (section 6). STALL from host B for a port
       it does not own, for a port with a hub behind it, and while a handover of the port is
       pending
   * - 0x02
     - DOMAIN_RESET
     - 0
     - ULPI port 0 to 4 (ua, ub, d1, d2, d3)
     - none
     - resets that ULPI domain alone (section 9). A downstream domain only by its owner, either
       upstream domain by either host. Else STALL
   * - 0x03
     - PHY_WRITE
     - addr[5:0] in bits 13:8, data in bits 7:0
     - ULPI port 0 to 4
     - none
     - PHY register write. A downstream port only by its owner, an upstream port only by its own
       host. Else STALL
   * - 0x04
     - PHY_READ
     - addr[5:0]
     - ULPI port 0 to 4
     - 1 byte IN
     - PHY register read, same conditions as PHY_WRITE
   * - 0x05
     - SET_RESET_LENGTH
     - 1 to 80 microframes
     - 0
     - none
     - length of this host's port resets, real and emulated. 80 (10 ms) after reset. Other values
       STALL
   * - 0x06
     - GET_OWNER
     - 0
     - 0
     - 1 byte IN
     - bit n-1 is 1 when host B owns port n, bit n+2 is 1 while the handover of port n is pending

A PHY access is carried out once the port's link is ready, between packets and while no answer is
owed (section 2.4). The hub answers the data stage of PHY_READ with NAK until the read is done. It
answers the status stage of PHY_WRITE with NAK while an earlier PHY access of the same host waits,
and makes the write after the status stage.

4.5 Status change endpoint
--------------------------

An IN to endpoint 1 is answered with one byte when a port owned by the host, or a port just taken
from it, has a change bit set. Bit n stands for port n and bit 0 for the hub, which is always 0.
The data toggle alternates on every acknowledged transfer. Otherwise the IN gets NAK. While endpoint
1 is halted, every IN to it gets STALL.

4.6 Microframe timer
--------------------

Each host's hub controller keeps a microframe timer. A good SOF from the host restarts it and loads
the frame number. Without SOFs it wraps every 125 us and advances the microframe. The timer drives
the boundaries of section 6 and the SOFs and keep-alives of section 7.5.

A SOF that arrives within 64 core cycles (557 ns) after a wrap belongs to the microframe that the
wrap has started. It restarts the timer and loads the frame number without advancing the
microframe again, so a host whose SOFs come late within USB's tolerance of 62.5 ns gives exactly one
boundary per microframe, and one frame start per frame.

5. Port status
==============

5.1 Status and change bits
--------------------------

GET_STATUS port returns the bits below. A port owned by the host reports its real state. A port that
the host does not own reads POWER from the host's own POWER bit, 0 in every other status bit, and
C_CONNECTION from the switch (section 6.2) until it is cleared, with 0 in every other change bit.
Requests on it are accepted with no effect on the physical port.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bit
     - wPortStatus
     - Set when (owned port)
   * - 0
     - CONNECTION
     - the link reports a device while POWER is 1, or at attach when it does
   * - 1
     - ENABLE
     - at the end of a port reset. Cleared by CLEAR_FEATURE, at detach and at attach
   * - 2
     - SUSPEND
     - by SET_FEATURE PORT_SUSPEND on an enabled port. The request has no effect on a port that is
       not enabled
   * - 3
     - OVER_CURRENT
     - while ``overcurrent_n`` is low
   * - 4
     - RESET
     - during a port reset
   * - 8
     - POWER
     - by SET_FEATURE PORT_POWER. Cleared by CLEAR_FEATURE and by an overcurrent, and held at 0
       while ``overcurrent_n`` is low
   * - 9
     - LOW_SPEED
     - after a reset of a low-speed device
   * - 10
     - HIGH_SPEED
     - after a reset of a high-speed device

The change bits are listed below. Each is cleared by its CLEAR_FEATURE.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bit
     - wPortChange
     - Set when
   * - 0
     - C_CONNECTION
     - CONNECTION changes, at detach and at attach
   * - 1
     - C_ENABLE
     - never set, no port error is detected in this revision
   * - 2
     - C_SUSPEND
     - CLEAR_FEATURE PORT_SUSPEND ends a suspend
   * - 3
     - C_OVER_CURRENT
     - OVER_CURRENT rises
   * - 4
     - C_RESET
     - a port reset ends

A CLEAR_FEATURE of a change bit takes effect when its status stage completes, and also clears an
event that set the bit before then.

5.2 Port reset
--------------

SET_FEATURE PORT_RESET sets RESET and clears ENABLE for the host's reset length. A reset of N
microframes ends at the (N+1)th boundary of the host's microframe timer after the request, so it
lasts from N to N+1 microframes. At the end RESET clears, ENABLE and C_RESET are set, and LOW_SPEED
and HIGH_SPEED show the speed found. A real reset drives SE0 on the port (section 2.6) and
invalidates the port's cache and map entries at its start. An emulated reset (section 6.3) shows the
same bits for the same length and leaves the device alone.

5.3 Repeat enable
-----------------

The owner's traffic is repeated to a port while the port is enabled at high speed, not in reset or
suspend, powered and its link is ready. A port enabled at full or low speed is reached only through
its translator. Nothing is repeated to a port in reset, so a port in reset and chirp receives no
SOFs.

6. Ownership and handover
=========================

6.1 Ownership
-------------

Every downstream port is owned by one host at a time. After ``rst_n`` host A owns all three ports.
The owner's traffic reaches the port and the port's traffic reaches only the owner. The other host's
traffic to the port's device is never repeated to it.

6.2 Handover
------------

The sequence from a HANDOVER request to the switch is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Event
   * - 1
     - The SETUP of HANDOVER is decoded, its permission judged (section 4.4) and its target fixed,
       the host that does not own the port at that moment. The status stage is answered.
   * - 2
     - The host acknowledges the status stage. The handover of the port is pending, GET_OWNER shows
       it, and new start splits of the releasing host on the port are refused (section 7.4).
   * - 3
     - At each microframe boundary of the releasing host the hub switches the port if none of that
       host's splits on the port is held and no transaction to or from the port is open. The
       releasing host's timer keeps running without SOFs, so a silent host does not delay the
       switch.
   * - 4
     - At the eighth boundary still waiting, the releasing host's splits on the port are dropped,
       and a later complete split of them is answered with ERR. The switch is made at the next
       boundary at which no transaction is open, at the ninth boundary at the latest.
   * - 5
     - At the switch the releasing host sees CONNECTION 0 and C_CONNECTION 1 on the port. The new
       owner sees C_CONNECTION 1, ENABLE 0, POWER 1 and CONNECTION 1 when a device is attached,
       within the bound of section 10. A high ``port_power`` stays high through the switch, so the
       device stays powered across the handover. With
       ``overcurrent_n`` low at the switch the new owner sees instead OVER_CURRENT 1, POWER 0 and
       CONNECTION 0.

A request whose target already owns the port when the request takes effect has no effect. This
covers a request of the owner whose status stage completes after the port has been switched by the
other host's earlier request. An SOF repeated to the port is no transaction, so the releasing host's
own SOF, which marks its boundary, never holds the switch back.

A transaction with the port is open from a token forwarded to its device until a handshake passes in
either direction, or, after a token issued by the translator, until the device's data packet. A
transaction that gets neither stays open for 16 us after its token.

6.3 Enumeration by the new owner
--------------------------------

From the switch until the new owner enables the port, the hub passes only the new owner's SOFs to
a high-speed port, so that the device neither resets nor suspends while the new owner debounces and
resets the port. A silent new owner sends no SOFs, and the hub does not build them in this
revision.

When the port's cache entry is valid at the switch, every port reset by the new owner is emulated
until the new owner's first SET_CONFIGURATION completes. The device is not reset, keeps its own
address and configuration, and the new owner's address 0 reaches it through the address map.
GET_DESCRIPTOR and SET_ADDRESS requests are answered by the hub where section 8.2 allows.
SET_CONFIGURATION, SET_INTERFACE, CLEAR_FEATURE and every other request are forwarded to the device
with the address rewritten, so that the device resets its data toggles. Every port reset after the
first SET_CONFIGURATION is real. Without a valid cache entry every reset is real, and the
enumeration is forwarded to the device and captured again.

6.4 Address map
---------------

For each port the hub keeps the owner's address for the device and the device's own address. On a
port's path a token (OUT, IN, SETUP, PING) with the owner's address is passed with the device's own
address, and a token with any other address is passed with the complement of the device's own
address. The CRC5 is corrected by the CRC of the address difference, so a token with a bad CRC5
stays bad. SOF, SPLIT, data and handshake packets are not changed. A port with a hub behind it,
found from a device descriptor of class 0x09, is passed without rewrite.

At the switch the owner's address of the port becomes unknown, and no token of the new owner's bus
matches the port until the new owner's first port reset ends. A real reset sets both addresses to
0. An emulated reset sets the owner's address to 0 and keeps the device's own address. A completed
SET_ADDRESS, answered by the hub or by the device, sets the owner's address, and after a real reset
also the device's own address.

7. Transaction translator
=========================

7.1 Split tokens
----------------

A SPLIT token is PID 0x78 and three bytes: ``{SC, hub address[6:0]}``, ``{S, port[6:0]}`` and
``{CRC5[4:0], ET[1:0], E/U}``, with the CRC5 over the 19 bits after the PID. SC is 0 for a start
split and 1 for a complete split. ET is 00 control, 01 isochronous, 10 bulk and 11 interrupt. The
translator of port p answers the splits of the port's owner that carry that host's hub address
and port number p.

The transaction's token follows the SPLIT token at once, and a SPLIT pairs only with that packet.
A SPLIT is dropped without an answer when the packet after it is not a good token or a start
split's data packet is not good, when the host sends no entry for 127 core cycles (1.1 us) before
its token or its start split's data has ended, or when a domain reset of its upstream port takes
effect. The host's next token is then taken on its own. The hub controller and the descriptor cache
also pair a SPLIT only with the packet right after it, and forget it while the upstream port is
absent.

7.2 Control and bulk
--------------------

Each translator holds two control or bulk transactions. A start split with SETUP or OUT and its data
(up to 64 bytes) is answered with ACK when a slot is free and the host is not refused, else with
NAK. A start split with IN is answered the same way. A start split that repeats a held transaction
(same host, type, device, endpoint and token PID) is answered with ACK and not held again. The held
transaction is issued on the port at full or low speed with the token bytes as received, and the
device's handshake or data is stored. The answer window opens when the last byte of the issued
packet enters the port's transmit FIFO. No answer within 4,096 core cycles (35.6 us) at full speed,
or 16,384 (142.5 us) at low speed, is stored as a timeout. So is an answer still running 8,192 core
cycles (71.2 us) after its PID, and a transaction whose port is disabled while it waits for the
device or receives its answer. IN data with a good CRC16 is acknowledged to the device.

A complete split is answered with NYET until the transaction is done, then with the stored
handshake (ACK, NAK, STALL), the stored data packet with its own CRC, or ERR after a timeout. The
final answer is kept and given again to every complete split that repeats it. A kept answer is
freed by the host's next start split to that endpoint in the same direction, or by CLEAR_TT_BUFFER
or RESET_TT. A start split that finds no free slot of its class takes the slot of a kept answer.

7.3 Interrupt
-------------

An interrupt start split gets no handshake. The transaction is issued at the next full-speed
opportunity, before any control or bulk transaction, and its complete split is answered as in
section 7.2. Isochronous splits are ignored in this revision.

7.4 Handover and errors
-----------------------

While a handover of the port is pending, the releasing host's new control and bulk start splits get
NAK and its new interrupt start splits are not recorded. A complete split of the owner that matches
none of that host's held transactions or kept answers is answered with ERR, and so is every
complete split to the port from the host that does not own it. A start split from the host that
does not own the port gets no answer.

7.5 SOF and keep-alive
----------------------

Once per millisecond, at microframe 0 of its owner's timer, the translator starts a frame on an
enabled full- or low-speed port. The frame start goes ahead of the next held transaction and waits
only for a transaction already on the port to end. On a full-speed port it is an SOF with the
owner's frame number. On a low-speed port it is a low-speed keep-alive, and no SOF token is sent to
a low-speed device. The keep-alive is a transmit without PID and without data, which leaves only
the end of packet on the line. A high-speed port gets neither from the translator, since it
receives the host's own SOFs.

The transfers at the port's ULPI pins are listed below, each starting with DIR low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port speed
     - Transfer once per frame
   * - Full speed
     - TXCMD ``8'h45`` held until NXT, the two SOF bytes (frame number bits 7:0, then bits 10:8
       with the CRC5 in bits 7:3) each taken with NXT, then STP high for one cycle with data
       ``8'h00``
   * - Low speed
     - TXCMD ``8'h40`` (NOPID) held until NXT, then STP high for one cycle with data ``8'h00`` in
       the cycle after NXT, with no data byte in between

Function Control holds ``8'h46`` on a low-speed port throughout, and the keep-alive needs no
register write. The keep-alive takes the same path as an SOF, so its delay after the owner's
microframe boundary is that of the SOF.

8. Descriptor cache
===================

8.1 Capture
-----------

After a real port reset the hub records the owner's enumeration of the device, on address 0 and then
on the assigned address. It keeps the device's GET_DESCRIPTOR answers with their type, index,
language and length, and the SET_ADDRESS value. It holds up to eight answers of standard descriptor
types in 2,048 bytes, string descriptors only in the first language read, and no other. The entry is
valid from the owner's first successful nonzero SET_CONFIGURATION until the port is disconnected,
meets an overcurrent, is powered off or gets a real reset.

8.2 Answers
-----------

The cache answers the new owner only during the emulation window of section 6.3, from the end of
its first port reset, and only these requests to endpoint 0 at the owner's address for the device:

* GET_DESCRIPTOR for which the cache holds every byte requested, up to wLength
* SET_ADDRESS

On a high-speed port the SETUP is forwarded before the hub knows whether it can answer. When it
answers, the hub aborts the forwarded DATA0 before its end so that the device drops it, sends ACK
itself, passes the transfer's later endpoint 0 tokens with the complement of the device's own
address, and answers the data stage with DATA1, DATA0 and so on (up to 64 bytes each) and the status
stage. On a full- or low-speed port the translator gives the same answers as complete split results
and never issues the transfer to the device.

Any other request, and a GET_DESCRIPTOR of a descriptor that the first owner never read or read
shorter, is forwarded to the device's own address with the address rewritten. This holds for
requests to address 0 before SET_ADDRESS too.

9. Resets
=========

9.1 Chip reset
--------------

``rst_n`` low resets every domain at once. After its release every ULPI link makes its start-up
accesses (section 2.5), host A owns every port, every port is unpowered and unconfigured, the
cache and map entries are invalid and each host's hub has address 0.

9.2 Reset of one ULPI domain
----------------------------

DOMAIN_RESET resets one ULPI domain while the other domains run. It takes effect after the
request's status stage, in the order below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Event
   * - 1
     - The ULPI domain, the core half of its FIFOs and both pointer synchronizers are reset
       asynchronously. STP rises at once, over data 0xFF once DIR has been low for a whole cycle.
       A packet in progress to the port ends with an abort (STP with 0xFF), and a packet in
       progress from the port reaches its host cut, with a receive error.
   * - 2
     - The reset is held for 16 core cycles, then released in the ULPI domain.
   * - 3
     - STP stays high over data 0xFF for two ULPI cycles after the release, then the link idles.
   * - 4
     - The core half is released two core cycles after the ULPI release has been synchronized
       back.
   * - 5
     - The link makes its start-up accesses (section 2.5). The port is present again after the
       last of them and accepts a transfer from the next cycle on.

No transfer is accepted and nothing is repeated to or from the port from step 1 to step 5. A packet
that the port receives before it is present is dropped whole, also when it ends after that. A
request for a domain already held in reset restarts its hold. The effect on the rest of the chip
depends on the domain, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Domain
     - Seen from outside
   * - ua or ub
     - that host's traffic and the hub's answers to it stop. The host's hub keeps its address,
       configuration, port states and ownership, and its microframe timer keeps running. The
       other host is not affected. A request whose last handshake from the host is cut by the
       reset has no effect. The hub's own packets to the host that the reset cuts, or that begin
       while the port is absent, are discarded whole (section 11.2), and the host's retries are
       answered as before. A SPLIT whose token the reset cuts is dropped (section 7.1).
   * - d1, d2 or d3
     - the owner sees a disconnect of the port (C_CONNECTION), which invalidates the port's cache
       and map entries. When the device is still attached after step 5, the owner sees a connect
       (section 2.5), and its next port reset is real. The disconnect disables the port, so held
       splits on the port end with a timeout (ERR), and one on the bus ends at once.

9.3 Core reset
--------------

The core domain is reset only by ``rst_n``. There is no vendor request for it.

10. Performance figures
=======================

The figures below are measured by the testbench at the pads and bound the design.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Measurement
     - Bound
   * - ``repeat_latency_ns``
     - first byte at an upstream pad (the TXCMD at a downstream pad counts as that byte) to the
       same byte at a downstream pad, and back, at the worst clock phase and offset
     - at most 200
   * - ``port_mbps``
     - 480 times the packet bytes delivered over those offered, for the slowest port, with all
       five ports at line rate
     - at least 480
   * - ``handover_microframes``
     - from the owner change to the new owner seeing the port connected, in its own microframes
     - at most 2
   * - answer time
     - ULPI cycles at ua or ub from the end of a host's packet (RXCMD with RxActive low, or DIR
       low) to the TXCMD of a packet that the hub builds itself, counted as the Fujisawa-HUB
       Specification, section 4.6, gives
     - at most 14
   * - idle power ratio
     - standard-cell power with three devices configured and both hosts sending only SOFs, over
       full load
     - at most 15%

11. Requests that meet
======================

The two hosts reach the chip through their own upstream ports and their own hub controllers, so
their requests meet only on the ownership map, the PHY register access path, the domain resets and
the transmit paths of the crossbar. The outcome, or that the order is free, is given below for
every case in which requests meet on one port, address or resource. A cycle is a core cycle.

11.1 Requests to the two hubs
-----------------------------

The cases below arise at the hub controllers and the resources that they share.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both hosts send a SETUP to their hub at once
     - Each host's hub controller answers its own host, and both transfers run at the same time.
       They meet only in the cases of this section.
   * - Both hosts set or clear a feature of one physical port
     - Only the owner's request acts on the port (power, reset, suspend, enable). The other host's
       request is accepted and changes only what that host reads back (section 5.1).
   * - Both hosts request a handover of the same port
     - Only a port owned by B can be requested by both, and both requests name host A as target.
       When both take effect in one cycle, both are taken and host A's decides, with the same
       target. Otherwise the first sets the
       handover pending and the second is answered with STALL, or has no effect if it was
       answered before. The port moves once, to host A.
   * - Both hosts' handover requests take effect in one cycle, for different ports
     - Both are taken. Each port's handover is pending from that cycle, GET_OWNER shows both, and
       each port switches at its own releasing host's boundary as section 6.2 gives.
   * - A request during a handover of the same port
     - STALL. A request answered just before the handover became pending has no effect.
   * - A handover request for another port during a handover
     - accepted. Each port's handover runs on its own, and their order is free.
   * - A handover of a port with a hub behind it
     - STALL. Traffic to the port is passed without address rewrite.
   * - PHY register access from both hosts
     - One access at a time over all five ports. When requests of both hosts wait as the path
       becomes free, host A's goes first. An access that a host asks for behind its own earlier
       access follows an access of the other host that waits by then. Each read returns to the
       host that asked. The order of accesses from the two hosts in different cycles is free, so a
       register written by both holds the later write.
   * - A PHY access and traffic or a port reset on the same port
     - The link makes the access while the bus is idle, its TX FIFO is empty and no answer is owed
       (section 2.4), after its own start-up accesses, port reset writes and chirp.
   * - A PHY access to a port in domain reset
     - waits until the port's link is ready (section 4.4)
   * - A domain reset of a port during a PHY access to it
     - The access is made again after the port's start-up accesses, and the host's answer follows
       it. A write that had already reached the PHY is made a second time, with the start-up
       accesses between the two.
   * - A new SETUP from a host whose PHY_READ is waiting
     - The read is dropped if it has not been passed to the access path, or else made and its
       value discarded. The new request is taken as usual.
   * - Both hosts request DOMAIN_RESET of the same domain
     - one reset. A request during the hold restarts the hold.
   * - A domain reset during a handover
     - The handover continues. A reset of the releasing host's upstream domain does not stop its
       timer, so the switch comes at its boundaries. A reset of the port's own domain shows a
       disconnect to the owner at that time and invalidates the cache, so the new owner's
       enumeration is real.
   * - A port reset of the releasing host in progress at the switch
     - The reset ends at the switch, and the new owner sees the port with ENABLE 0. A real reset
       invalidated the port's cache and map entries when it started, so the new owner's
       enumeration is real. An emulated reset leaves them valid.
   * - An overcurrent during a handover
     - The owner at the time sees OVER_CURRENT and C_OVER_CURRENT, POWER is cleared and the
       cache and map entries are invalidated. The switch is made as usual, and ``port_power`` then
       follows the new owner's POWER bit as set at the switch (section 6.2, step 5). The new
       owner's enumeration is real.
   * - Disconnect during a handover
     - The owner at the time sees the disconnect and the cache is invalidated. The switch is made
       as usual, and the new owner sees CONNECTION 0.
   * - A split from the releasing host after the acknowledgement
     - control or bulk start split NAK, interrupt start split not recorded. A complete split of
       a held transaction is answered as usual until the drop, then with ERR. After the switch
       every complete split from that host to the port gets ERR.
   * - A complete split in the cycle of the switch
     - The translator and both hub controllers read the owner in the same cycle, so exactly one
       of them answers it.
   * - A low-speed port handed back to the releasing host while a split dropped at the eighth
       boundary is still on the bus
     - The dropped split's late end is discarded. A split that the host starts on the port after
       it has the port back, with the same device, endpoint and type, is held and answered as
       usual, and a later handover of the port waits for it as step 3 of section 6.2 gives.

11.2 Packets at the crossbar
----------------------------

Every transmit path of the crossbar carries one packet at a time and takes the next one only at a
packet boundary. Injected packets (hub controller, cache, translator) wait for the path. Repeated
packets cannot wait, because the repeat path has no flow control. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Packets for one upstream port at one packet boundary
     - The first in this order starts: a device's answer repeated from port 1, 2 or 3, in that
       order, then the host's hub controller, the cache of port 1, 2 or 3 and the translator of
       port 1, 2 or 3. The others wait. The cache and translator of a port inject only to its
       owner.
   * - A repeated packet for an upstream port that is sending another packet
     - The repeated packet is dropped whole. A packet already started runs to its end.
   * - Packets for one downstream port at one packet boundary
     - The owner's repeated packet starts and the port's translator waits. The other host's
       packets never reach the port.
   * - A repeated packet for a downstream port that is sending the translator's packet
     - The repeated packet is dropped whole.
   * - A repeated packet for a port that is receiving a packet
     - The repeated packet is dropped whole, since it could not reach the port within the bound of
       section 10. This holds from the PID of the port's own packet at the crossbar to its end,
       for a host's packet to a downstream port whose device is still sending and for a device's
       answer to a host that is still sending.
   * - A repeated packet for a port whose TX FIFO is still full from an earlier packet
     - The repeated packet is sent aborted as section 2.3 gives, or whole when its entries after
       the PID all find room. Injected packets wait for room.
   * - A packet to a port in progress at the switch
     - It runs to its end from the host that started it, and the next packet comes from the new
       owner. The releasing host's SOF at its boundary is such a packet.
   * - A device's answer after the switch
     - goes to the host whose token was forwarded.
   * - A packet for a port in domain reset
     - A packet in progress ends as section 9.2 gives. An injected packet (hub controller, cache,
       translator) that the port's absence cuts, or whose PID meets the port absent, is taken and
       discarded to its end, also when the port is present again before that end. Such packets of
       several units are discarded at the same time, so the hub controller and the owner's cache
       and translator go on and answer the host's retries. Repeated packets are dropped.
   * - Two devices at the same address on the two hosts
     - Each token reaches only the device that the sending host addresses. A token with the
       owner's address for a handed-over device is rewritten to the device's own address, and the
       same address on the other path is rewritten to an address that device does not hold.
   * - A cache answer and the device on the same transfer
     - The device never answers a transfer the cache answers (section 8.2).
   * - A transfer in the first cycle after a domain reset ends
     - accepted from the cycle after the port is present again (section 9.2, step 5). Entries of a
       packet that began before are dropped whole.
