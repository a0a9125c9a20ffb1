// ----------------------------------------------------------------------------
// hub_pkg.sv
// Shared constants and types of the hub core
// ----------------------------------------------------------------------------

package hub_pkg;

  // --------------------------------------------------------------------------
  // Port numbering
  // --------------------------------------------------------------------------

  localparam int HOSTS        = 2;    // upstream A = 0, B = 1
  localparam int DOWN_PORTS   = 3;    // downstream 1 to 3, indexed 0 to 2
  localparam int ULPI_PORTS   = 5;    // ua, ub, d1, d2, d3

  localparam int PORT_UA      = 0;
  localparam int PORT_UB      = 1;
  localparam int PORT_D1      = 2;
  localparam int PORT_D2      = 3;
  localparam int PORT_D3      = 4;

  // --------------------------------------------------------------------------
  // Stream entries between the ULPI ports and the core
  // --------------------------------------------------------------------------

  localparam int ENTRY_BITS   = 10;

  localparam logic [1:0] TAG_DATA  = 2'b00;   // packet byte after the PID
  localparam logic [1:0] TAG_FIRST = 2'b01;   // PID byte
  localparam logic [1:0] TAG_END   = 2'b10;   // end of packet, status in the byte
  localparam logic [1:0] TAG_SPARE = 2'b11;   // never sent

  // End status, receive direction
  localparam int END_RX_ERROR   = 0;          // RxError, abort or FIFO overflow
  localparam int END_PID_ERROR  = 1;          // PID check nibble wrong
  localparam int END_CRC_ERROR  = 2;          // CRC5 or CRC16 wrong

  // End status, transmit direction
  localparam int END_TX_ABORT   = 0;          // end with STP and data 0xFF
  localparam int END_TX_CRC16   = 1;          // link appends CRC16 before STP

  // --------------------------------------------------------------------------
  // USB packet identifiers
  // --------------------------------------------------------------------------

  localparam logic [7:0] PID_OUT    = 8'hE1;
  localparam logic [7:0] PID_IN     = 8'h69;
  localparam logic [7:0] PID_SOF    = 8'hA5;
  localparam logic [7:0] PID_SETUP  = 8'h2D;
  localparam logic [7:0] PID_DATA0  = 8'hC3;
  localparam logic [7:0] PID_DATA1  = 8'h4B;
  localparam logic [7:0] PID_DATA2  = 8'h87;
  localparam logic [7:0] PID_MDATA  = 8'h0F;
  localparam logic [7:0] PID_ACK    = 8'hD2;
  localparam logic [7:0] PID_NAK    = 8'h5A;
  localparam logic [7:0] PID_STALL  = 8'h1E;
  localparam logic [7:0] PID_NYET   = 8'h96;
  localparam logic [7:0] PID_ERR    = 8'h3C;
  localparam logic [7:0] PID_SPLIT  = 8'h78;
  localparam logic [7:0] PID_PING   = 8'hB4;

  // --------------------------------------------------------------------------
  // Link speeds
  // --------------------------------------------------------------------------

  localparam logic [1:0] SPEED_HIGH = 2'b00;
  localparam logic [1:0] SPEED_FULL = 2'b01;
  localparam logic [1:0] SPEED_LOW  = 2'b10;

  // --------------------------------------------------------------------------
  // Core timing
  // --------------------------------------------------------------------------

  localparam int MICROFRAME_CYCLES = 14375;   // 125 us at 115 MHz

  // --------------------------------------------------------------------------
  // USB CRCs, bits taken least significant first
  // --------------------------------------------------------------------------

  // Token CRC5 over {endpoint, address}, returned as sent in bits 7:3 of the third token byte
  function automatic logic [4:0] crc5_token(input logic [10:0] field);
    logic [4:0] crc;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      if (crc[0] ^ field[i]) begin
        crc = (crc >> 1) ^ 5'h14;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // One byte into a running CRC16 register, initial value 16'hFFFF
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      if (next[0]) begin
        next = (next >> 1) ^ 16'hA001;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // The register after the two CRC bytes of a good packet
  localparam logic [15:0] CRC16_RESIDUAL = 16'hB001;

endpackage
