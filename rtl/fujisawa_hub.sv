// ----------------------------------------------------------------------------
// fujisawa_hub.sv
// Chip top with pad ring and hub core
// ----------------------------------------------------------------------------

module fujisawa_hub (
  // Chip control
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:1] overcurrent_n,
  output wire [3:1] port_power,

  // ULPI port ua
  input  wire       ulpi_ua_clk,
  inout  wire [7:0] ulpi_ua_data,
  input  wire       ulpi_ua_dir,
  input  wire       ulpi_ua_nxt,
  output wire       ulpi_ua_stp,

  // ULPI port ub
  input  wire       ulpi_ub_clk,
  inout  wire [7:0] ulpi_ub_data,
  input  wire       ulpi_ub_dir,
  input  wire       ulpi_ub_nxt,
  output wire       ulpi_ub_stp,

  // ULPI port d1
  input  wire       ulpi_d1_clk,
  inout  wire [7:0] ulpi_d1_data,
  input  wire       ulpi_d1_dir,
  input  wire       ulpi_d1_nxt,
  output wire       ulpi_d1_stp,

  // ULPI port d2
  input  wire       ulpi_d2_clk,
  inout  wire [7:0] ulpi_d2_data,
  input  wire       ulpi_d2_dir,
  input  wire       ulpi_d2_nxt,
  output wire       ulpi_d2_stp,

  // ULPI port d3
  input  wire       ulpi_d3_clk,
  inout  wire [7:0] ulpi_d3_data,
  input  wire       ulpi_d3_dir,
  input  wire       ulpi_d3_nxt,
  output wire       ulpi_d3_stp

);

  // --------------------------------------------------------------------------
  // Core-side pad signals
  // --------------------------------------------------------------------------

  logic       clk_core_pad;
  logic       rst_core_pad_n;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [2:0] overcurrent_core_n;
  logic [2:0] port_power_core;

  logic       ua_clk;
  logic [7:0] ua_data_in;
  logic [7:0] ua_data_out;
  logic       ua_data_oe;
  logic [7:0] ua_pad_out;
  logic [7:0] ua_pad_oe;
  logic       ua_dir;
  logic       ua_nxt;
  logic       ua_stp;

  logic       ub_clk;
  logic [7:0] ub_data_in;
  logic [7:0] ub_data_out;
  logic       ub_data_oe;
  logic [7:0] ub_pad_out;
  logic [7:0] ub_pad_oe;
  logic       ub_dir;
  logic       ub_nxt;
  logic       ub_stp;

  logic       d1_clk;
  logic [7:0] d1_data_in;
  logic [7:0] d1_data_out;
  logic       d1_data_oe;
  logic [7:0] d1_pad_out;
  logic [7:0] d1_pad_oe;
  logic       d1_dir;
  logic       d1_nxt;
  logic       d1_stp;

  logic       d2_clk;
  logic [7:0] d2_data_in;
  logic [7:0] d2_data_out;
  logic       d2_data_oe;
  logic [7:0] d2_pad_out;
  logic [7:0] d2_pad_oe;
  logic       d2_dir;
  logic       d2_nxt;
  logic       d2_stp;

  logic       d3_clk;
  logic [7:0] d3_data_in;
  logic [7:0] d3_data_out;
  logic       d3_data_oe;
  logic [7:0] d3_pad_out;
  logic [7:0] d3_pad_oe;
  logic       d3_dir;
  logic       d3_nxt;
  logic       d3_stp;

  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // --------------------------------------------------------------------------
  // West side, chip control pads
  // --------------------------------------------------------------------------

  pad_input u_pad_clk (
    .pad  (clk),
    .core (clk_core_pad)
  );

  pad_input u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_core_pad_n)
  );

  pad_input u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_input u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  for (genvar n = 1; n <= 3; n++) begin : g_port_pads
    pad_output #(.DRIVE_MA(16)) u_pad_port_power (
      .pad  (port_power[n]),
      .core (port_power_core[n-1])
    );

    pad_input u_pad_overcurrent_n (
      .pad  (overcurrent_n[n]),
      .core (overcurrent_core_n[n-1])
    );
  end

  // --------------------------------------------------------------------------
  // ULPI pad groups
  // --------------------------------------------------------------------------

  ulpi_pad_group u_pads_ua (
    .pad_clk  (ulpi_ua_clk),
    .pad_data (ulpi_ua_data),
    .pad_dir  (ulpi_ua_dir),
    .pad_nxt  (ulpi_ua_nxt),
    .pad_stp  (ulpi_ua_stp),
    .clk      (ua_clk),
    .data_in  (ua_data_in),
    .data_out (ua_pad_out),
    .data_oe  (ua_pad_oe),
    .dir      (ua_dir),
    .nxt      (ua_nxt),
    .stp      (ua_stp)
  );

  ulpi_pad_group u_pads_ub (
    .pad_clk  (ulpi_ub_clk),
    .pad_data (ulpi_ub_data),
    .pad_dir  (ulpi_ub_dir),
    .pad_nxt  (ulpi_ub_nxt),
    .pad_stp  (ulpi_ub_stp),
    .clk      (ub_clk),
    .data_in  (ub_data_in),
    .data_out (ub_pad_out),
    .data_oe  (ub_pad_oe),
    .dir      (ub_dir),
    .nxt      (ub_nxt),
    .stp      (ub_stp)
  );

  ulpi_pad_group u_pads_d1 (
    .pad_clk  (ulpi_d1_clk),
    .pad_data (ulpi_d1_data),
    .pad_dir  (ulpi_d1_dir),
    .pad_nxt  (ulpi_d1_nxt),
    .pad_stp  (ulpi_d1_stp),
    .clk      (d1_clk),
    .data_in  (d1_data_in),
    .data_out (d1_pad_out),
    .data_oe  (d1_pad_oe),
    .dir      (d1_dir),
    .nxt      (d1_nxt),
    .stp      (d1_stp)
  );

  ulpi_pad_group u_pads_d2 (
    .pad_clk  (ulpi_d2_clk),
    .pad_data (ulpi_d2_data),
    .pad_dir  (ulpi_d2_dir),
    .pad_nxt  (ulpi_d2_nxt),
    .pad_stp  (ulpi_d2_stp),
    .clk      (d2_clk),
    .data_in  (d2_data_in),
    .data_out (d2_pad_out),
    .data_oe  (d2_pad_oe),
    .dir      (d2_dir),
    .nxt      (d2_nxt),
    .stp      (d2_stp)
  );

  ulpi_pad_group u_pads_d3 (
    .pad_clk  (ulpi_d3_clk),
    .pad_data (ulpi_d3_data),
    .pad_dir  (ulpi_d3_dir),
    .pad_nxt  (ulpi_d3_nxt),
    .pad_stp  (ulpi_d3_stp),
    .clk      (d3_clk),
    .data_in  (d3_data_in),
    .data_out (d3_pad_out),
    .data_oe  (d3_pad_oe),
    .dir      (d3_dir),
    .nxt      (d3_nxt),
    .stp      (d3_stp)
  );

  // --------------------------------------------------------------------------
  // Scan pin directions
  // --------------------------------------------------------------------------

  // In test mode the low data nibble of port d1 carries scan in and that of port d2 scan out
  assign ua_pad_out = ua_data_out;
  assign ua_pad_oe  = {8{ua_data_oe}};
  assign ub_pad_out = ub_data_out;
  assign ub_pad_oe  = {8{ub_data_oe}};
  assign d3_pad_out = d3_data_out;
  assign d3_pad_oe  = {8{d3_data_oe}};

  assign d1_pad_out = d1_data_out;
  assign d1_pad_oe  = {{4{d1_data_oe}}, {4{d1_data_oe & ~test_mode_core}}};
  assign scan_in    = d1_data_in[3:0];

  assign d2_pad_out = {d2_data_out[7:4], test_mode_core ? scan_out : d2_data_out[3:0]};
  assign d2_pad_oe  = {{4{d2_data_oe}}, {4{d2_data_oe | test_mode_core}}};

  // --------------------------------------------------------------------------
  // Supply pads
  // --------------------------------------------------------------------------

  pad_supply #(.KIND("vdd"))   u_pad_vdd_south ();
  pad_supply #(.KIND("vss"))   u_pad_vss_south ();
  pad_supply #(.KIND("vdd"))   u_pad_vdd_north ();
  pad_supply #(.KIND("vss"))   u_pad_vss_north ();
  pad_supply #(.KIND("vdd"))   u_pad_vdd_east ();
  pad_supply #(.KIND("iovdd")) u_pad_iovdd_east ();
  pad_supply #(.KIND("iovss")) u_pad_iovss_east ();
  pad_supply #(.KIND("vss"))   u_pad_vss_west ();
  pad_supply #(.KIND("iovdd")) u_pad_iovdd_west0 ();
  pad_supply #(.KIND("iovss")) u_pad_iovss_west0 ();
  pad_supply #(.KIND("iovdd")) u_pad_iovdd_west1 ();
  pad_supply #(.KIND("iovss")) u_pad_iovss_west1 ();

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  hub_core u_core (
    .clk_pad           (clk_core_pad),
    .rst_pad_n         (rst_core_pad_n),
    .test_mode         (test_mode_core),
    .scan_en           (scan_en_core),
    .overcurrent_pad_n (overcurrent_core_n),
    .port_power        (port_power_core),
    .scan_in           (scan_in),
    .scan_out          (scan_out),

    .ua_clk_pad        (ua_clk),
    .ua_data_in        (ua_data_in),
    .ua_data_out       (ua_data_out),
    .ua_data_oe        (ua_data_oe),
    .ua_dir            (ua_dir),
    .ua_nxt            (ua_nxt),
    .ua_stp            (ua_stp),
    .ub_clk_pad        (ub_clk),
    .ub_data_in        (ub_data_in),
    .ub_data_out       (ub_data_out),
    .ub_data_oe        (ub_data_oe),
    .ub_dir            (ub_dir),
    .ub_nxt            (ub_nxt),
    .ub_stp            (ub_stp),
    .d1_clk_pad        (d1_clk),
    .d1_data_in        (d1_data_in),
    .d1_data_out       (d1_data_out),
    .d1_data_oe        (d1_data_oe),
    .d1_dir            (d1_dir),
    .d1_nxt            (d1_nxt),
    .d1_stp            (d1_stp),
    .d2_clk_pad        (d2_clk),
    .d2_data_in        (d2_data_in),
    .d2_data_out       (d2_data_out),
    .d2_data_oe        (d2_data_oe),
    .d2_dir            (d2_dir),
    .d2_nxt            (d2_nxt),
    .d2_stp            (d2_stp),
    .d3_clk_pad        (d3_clk),
    .d3_data_in        (d3_data_in),
    .d3_data_out       (d3_data_out),
    .d3_data_oe        (d3_data_oe),
    .d3_dir            (d3_dir),
    .d3_nxt            (d3_nxt),
    .d3_stp            (d3_stp)
  );

endmodule
