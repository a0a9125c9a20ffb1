// ----------------------------------------------------------------------------
// reset_tb.sv
// Four-state check of the chip's control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  localparam int    PORTS        = 5;
  localparam real   CORE_HALF_NS = 4.348;
  localparam real   ULPI_HALF_NS = 8.3335;
  localparam int    HOLD_NS      = 300;
  localparam int    RUN_NS       = 4000;
  localparam int    SETTLE_NS    = 100;

  // --------------------------------------------------------------------------
  // Clocks and chip pins
  // --------------------------------------------------------------------------

  logic             clk           = 1'b0;
  logic             rst_n         = 1'b0;
  logic             test_mode     = 1'b0;
  logic             scan_en       = 1'b0;
  logic [3:1]       overcurrent_n = 3'b111;
  wire  [3:1]       port_power;

  logic [PORTS-1:0] ulpi_clk = '0;
  logic             ulpi_dir = 1'b0;
  logic             ulpi_nxt = 1'b0;
  wire  [PORTS-1:0] ulpi_stp;

  // The board keeps an idle data bus low, so a released pad reads 0 and not Z
  tri0  [7:0]       ulpi_ua_data;
  tri0  [7:0]       ulpi_ub_data;
  tri0  [7:0]       ulpi_d1_data;
  tri0  [7:0]       ulpi_d2_data;
  tri0  [7:0]       ulpi_d3_data;

  always #(CORE_HALF_NS) clk = ~clk;

  // The five PHY clocks start at different phases, since they are asynchronous
  for (genvar k = 0; k < PORTS; k++) begin : g_ulpi_clock
    initial begin
      #(1.7 * (k + 1));
      forever #(ULPI_HALF_NS) ulpi_clk[k] = ~ulpi_clk[k];
    end
  end

  fujisawa_hub chip (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .overcurrent_n (overcurrent_n),
    .port_power    (port_power),
    .ulpi_ua_clk   (ulpi_clk[0]),
    .ulpi_ua_data  (ulpi_ua_data),
    .ulpi_ua_dir   (ulpi_dir),
    .ulpi_ua_nxt   (ulpi_nxt),
    .ulpi_ua_stp   (ulpi_stp[0]),
    .ulpi_ub_clk   (ulpi_clk[1]),
    .ulpi_ub_data  (ulpi_ub_data),
    .ulpi_ub_dir   (ulpi_dir),
    .ulpi_ub_nxt   (ulpi_nxt),
    .ulpi_ub_stp   (ulpi_stp[1]),
    .ulpi_d1_clk   (ulpi_clk[2]),
    .ulpi_d1_data  (ulpi_d1_data),
    .ulpi_d1_dir   (ulpi_dir),
    .ulpi_d1_nxt   (ulpi_nxt),
    .ulpi_d1_stp   (ulpi_stp[2]),
    .ulpi_d2_clk   (ulpi_clk[3]),
    .ulpi_d2_data  (ulpi_d2_data),
    .ulpi_d2_dir   (ulpi_dir),
    .ulpi_d2_nxt   (ulpi_nxt),
    .ulpi_d2_stp   (ulpi_stp[3]),
    .ulpi_d3_clk   (ulpi_clk[4]),
    .ulpi_d3_data  (ulpi_d3_data),
    .ulpi_d3_dir   (ulpi_dir),
    .ulpi_d3_nxt   (ulpi_nxt),
    .ulpi_d3_stp   (ulpi_stp[4])
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // The data pad enables are read at the pad group inputs of the elaborated RTL
  wire [7:0] data_oe [PORTS];
  wire [7:0] data_pin [PORTS];

  assign data_oe[0]  = chip.\u_pads_ua.data_oe ;
  assign data_oe[1]  = chip.\u_pads_ub.data_oe ;
  assign data_oe[2]  = chip.\u_pads_d1.data_oe ;
  assign data_oe[3]  = chip.\u_pads_d2.data_oe ;
  assign data_oe[4]  = chip.\u_pads_d3.data_oe ;
  assign data_pin[0] = ulpi_ua_data;
  assign data_pin[1] = ulpi_ub_data;
  assign data_pin[2] = ulpi_d1_data;
  assign data_pin[3] = ulpi_d2_data;
  assign data_pin[4] = ulpi_d3_data;

  // One entry per output: each stp, each data enable, each enabled data pin, each port_power
  localparam int OUTPUTS = PORTS + 2 * 8 * PORTS + 3;

  string port_name [PORTS] = '{"ua", "ub", "d1", "d2", "d3"};
  string output_name [OUTPUTS];
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    samples = 0;

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      output_name[k] = $sformatf("ulpi_%s_stp", port_name[k]);
      for (int b = 0; b < 8; b++) begin
        output_name[PORTS + 8 * k + b]             = $sformatf("ulpi_%s_data[%0d] enable", port_name[k], b);
        output_name[PORTS + 8 * PORTS + 8 * k + b] = $sformatf("ulpi_%s_data[%0d] driven", port_name[k], b);
      end
    end
    for (int n = 1; n <= 3; n++) begin
      output_name[PORTS + 16 * PORTS + n - 1] = $sformatf("port_power[%0d]", n);
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
    end
  end

  task automatic record(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  // Sampled on every falling core clock edge from late in the reset to the end.
  // A data pin counts only while its enable is 1, since the board pulls it low otherwise.
  always @(negedge clk) begin
    if ($realtime >= HOLD_NS - SETTLE_NS) begin
      samples++;
      for (int k = 0; k < PORTS; k++) begin
        record(k, ulpi_stp[k]);
        for (int b = 0; b < 8; b++) begin
          record(PORTS + 8 * k + b, data_oe[k][b]);
          if (data_oe[k][b] === 1'b1) begin
            record(PORTS + 8 * PORTS + 8 * k + b, data_pin[k][b]);
          end
        end
      end
      for (int n = 1; n <= 3; n++) begin
        record(PORTS + 16 * PORTS + n - 1, port_power[n]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence and verdict
  // --------------------------------------------------------------------------

  initial begin
    int failures;
    #(HOLD_NS);
    rst_n = 1'b1;
    #(RUN_NS);

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("FAIL  %-26s unknown in %0d of %0d samples, first at %0.1f ns",
                 output_name[i], unknown_count[i], samples, first_unknown[i]);
        failures++;
      end
    end
    $display("four-state: %0d control outputs sampled %0d times from %0d ns, reset released at %0d ns",
             OUTPUTS, samples, HOLD_NS - SETTLE_NS, HOLD_NS);
    $display("four-state: stp %b, port_power %b, data enables %h %h %h %h %h at the end",
             ulpi_stp, port_power, data_oe[0], data_oe[1], data_oe[2], data_oe[3], data_oe[4]);
    if (samples == 0) begin
      $display("FAIL  no control output was sampled");
      failures++;
    end
    if (failures > 0) begin
      $display("four-state: %0d outputs unknown", failures);
      $fatal(1);
    end
    $display("four-state: no control output unknown after reset");
    $finish;
  end

endmodule
