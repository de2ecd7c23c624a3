// Four-state reset testbench for scripts/reset_sim, which reads its trace
`timescale 1ns/1ps
module reset_sim_tb;

  // clk_fab runs at 400 MHz, offset from clk_core so that no edges meet
  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_OFFSET = 0.37;

  // The asserted resets are low from time 0 for at least 8 fab cycles, and a reset that is not asserted is
  // high from time 0. rst_core_n goes high between clock edges, ahb_hresetn just after a fab edge, as AHB
  // releases it.
  localparam real CORE_RELEASE = 20.63;
  localparam int  FAB_RELEASE_EDGE = 9;
  localparam real END_TIME = 100.0;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n;
  logic        ahb_hresetn;
  wire         exp_valid;
  wire         exp_last;
  wire  [63:0] exp_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [16:0] scan_out;
  int          trace;
  int          core_edges = 0;
  int          fab_edges = 0;
  string       trace_file;
  string       resets;

  // Functional inputs idle: no row, no descriptor, DMA ready, no AHB transfer
  mbd dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .occ_valid     (1'b0),
    .occ_row       (3'd0),
    .occ_data      (256'd0),
    .dsc_valid     (1'b0),
    .dsc_hash      (32'd0),
    .dsc_queue     (7'd0),
    .dsc_len       (14'd0),
    .exp_valid     (exp_valid),
    .exp_last      (exp_last),
    .exp_data      (exp_data),
    .exp_ready     (1'b1),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #(FAB_OFFSET);
    forever #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  end

  // +resets=both, core or fab
  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) $fatal(1, "no +trace");
    if (!$value$plusargs("resets=%s", resets) || !(resets == "both" || resets == "core" || resets == "fab"))
      $fatal(1, "no +resets=both|core|fab");
    rst_core_n = resets == "fab";
    ahb_hresetn = resets == "core";
    trace = $fopen(trace_file, "w");
    $fdisplay(trace, "resets %s", resets);
    if (resets != "fab") begin
      #(CORE_RELEASE);
      rst_core_n = 1'b1;
      $fdisplay(trace, "release rst_core_n %0.3f", $realtime);
    end
  end

  // Outputs at the end of each cycle, just before the edge, with the pin levels that edge samples
  always @(posedge clk_core) begin
    $fdisplay(trace, "core %0d %0.3f %b %b %b %b %b", core_edges, $realtime, rst_core_n, exp_valid, exp_last,
              exp_data, scan_out[15:0]);
    core_edges++;
  end

  always @(posedge clk_fab) begin
    $fdisplay(trace, "fab %0d %0.3f %b %b %b %b %b %b %b", fab_edges, $realtime, ahb_hresetn, ahb_hreadyout,
              ahb_hresp, irq, ahb_hrdata, scan_out[16], rst_core_n);
    fab_edges++;
    if (fab_edges == FAB_RELEASE_EDGE && resets != "core") begin
      #0.1 ahb_hresetn = 1'b1;
      $fdisplay(trace, "release ahb_hresetn %0.3f", $realtime);
    end
  end

  initial begin
    #(END_TIME);
    `include "reset_sim_census.svh"
    $fclose(trace);
    $finish;
  end

endmodule
