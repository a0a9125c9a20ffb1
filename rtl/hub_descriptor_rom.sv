// ----------------------------------------------------------------------------
// hub_descriptor_rom.sv
// Descriptor and reply bytes, registered read
// ----------------------------------------------------------------------------

module hub_descriptor_rom (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic        literal,
  input  logic [7:0]  literal_byte,
  input  logic [2:0]  source,
  input  logic [4:0]  index,
  input  logic [31:0] reply_word,
  input  logic [7:0]  bitmap,

  output logic [7:0]  byte_q
);

  localparam logic [2:0] SOURCE_DEVICE        = 3'd1;
  localparam logic [2:0] SOURCE_CONFIGURATION = 3'd2;
  localparam logic [2:0] SOURCE_HUB           = 3'd3;
  localparam logic [2:0] SOURCE_REPLY         = 3'd4;
  localparam logic [2:0] SOURCE_BITMAP        = 3'd5;

  // --------------------------------------------------------------------------
  // Device descriptor
  // --------------------------------------------------------------------------

  logic [7:0] device_byte;

  always_comb begin
    case (index)
      5'd0:    device_byte = 8'h12;
      5'd1:    device_byte = 8'h01;
      5'd2:    device_byte = 8'h00;
      5'd3:    device_byte = 8'h02;
      5'd4:    device_byte = 8'h09;
      5'd5:    device_byte = 8'h00;
      5'd6:    device_byte = 8'h01;
      5'd7:    device_byte = 8'h40;
      5'd8:    device_byte = 8'h09;
      5'd9:    device_byte = 8'h12;
      5'd10:   device_byte = 8'h55;
      5'd11:   device_byte = 8'h48;
      5'd12:   device_byte = 8'h00;
      5'd13:   device_byte = 8'h01;
      5'd14:   device_byte = 8'h00;
      5'd15:   device_byte = 8'h00;
      5'd16:   device_byte = 8'h00;
      5'd17:   device_byte = 8'h01;
      default: device_byte = 8'h00;
    endcase
  end

  // --------------------------------------------------------------------------
  // Configuration, interface and endpoint descriptors
  // --------------------------------------------------------------------------

  logic [7:0] configuration_byte;

  always_comb begin
    case (index)
      5'd0:    configuration_byte = 8'h09;
      5'd1:    configuration_byte = 8'h02;
      5'd2:    configuration_byte = 8'h19;
      5'd3:    configuration_byte = 8'h00;
      5'd4:    configuration_byte = 8'h01;
      5'd5:    configuration_byte = 8'h01;
      5'd6:    configuration_byte = 8'h00;
      5'd7:    configuration_byte = 8'hE0;
      5'd8:    configuration_byte = 8'h32;
      5'd9:    configuration_byte = 8'h09;
      5'd10:   configuration_byte = 8'h04;
      5'd11:   configuration_byte = 8'h00;
      5'd12:   configuration_byte = 8'h00;
      5'd13:   configuration_byte = 8'h01;
      5'd14:   configuration_byte = 8'h09;
      5'd15:   configuration_byte = 8'h00;
      5'd16:   configuration_byte = 8'h00;
      5'd17:   configuration_byte = 8'h00;
      5'd18:   configuration_byte = 8'h07;
      5'd19:   configuration_byte = 8'h05;
      5'd20:   configuration_byte = 8'h81;
      5'd21:   configuration_byte = 8'h03;
      5'd22:   configuration_byte = 8'h01;
      5'd23:   configuration_byte = 8'h00;
      5'd24:   configuration_byte = 8'h0C;
      default: configuration_byte = 8'h00;
    endcase
  end

  // --------------------------------------------------------------------------
  // Hub descriptor
  // --------------------------------------------------------------------------

  logic [7:0] hub_byte;

  always_comb begin
    case (index)
      5'd0:    hub_byte = 8'h09;
      5'd1:    hub_byte = 8'h29;
      5'd2:    hub_byte = 8'h03;
      5'd3:    hub_byte = 8'h09;
      5'd4:    hub_byte = 8'h00;
      5'd5:    hub_byte = 8'h32;
      5'd6:    hub_byte = 8'h64;
      5'd7:    hub_byte = 8'h00;
      5'd8:    hub_byte = 8'hFF;
      default: hub_byte = 8'h00;
    endcase
  end

  // --------------------------------------------------------------------------
  // Byte select and output register
  // --------------------------------------------------------------------------

  logic [7:0] table_byte;

  always_comb begin
    case (source)
      SOURCE_DEVICE:        table_byte = device_byte;
      SOURCE_CONFIGURATION: table_byte = configuration_byte;
      SOURCE_HUB:           table_byte = hub_byte;
      SOURCE_REPLY:         table_byte = reply_word[8*index[1:0] +: 8];
      SOURCE_BITMAP:        table_byte = bitmap;
      default:              table_byte = 8'h00;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_q <= 8'h00;
    end else if (load) begin
      byte_q <= literal ? literal_byte : table_byte;
    end
  end

endmodule
