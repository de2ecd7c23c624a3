// Shift testbench for scripts/scan_sim, which writes the stimulus and reads the trace
`timescale 1ns/1ps
module scan_sim_tb;

  localparam int MAX_CYCLES = 1 << 14;
  localparam real HALF_PERIOD = 5.0;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  logic [16:0]  stimulus [MAX_CYCLES];
  int           cycles;
  int           trace;
  string        clock;
  string        stimulus_file;
  string        trace_file;

  // Functional inputs idle, resets from the pins and not asserted
  mbd dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (1'b1),
    .occ_valid     (1'b0),
    .occ_row       (3'd0),
    .occ_data      (256'd0),
    .dsc_valid     (1'b0),
    .dsc_hash      (32'd0),
    .dsc_queue     (7'd0),
    .dsc_len       (14'd0),
    .exp_valid     (),
    .exp_last      (),
    .exp_data      (),
    .exp_ready     (1'b0),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan_out before each edge of one clock, and after the last
  task automatic shift(input string name, input string stimulus_path, input int count);
    $readmemb(stimulus_path, stimulus, 0, count - 1);
    for (int cycle = 0; cycle < count; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD);
      $fdisplay(trace, "%s %0d %b", name, cycle, scan_out);
      if (name == "clk_core") clk_core = 1'b1;
      else clk_fab = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_fab = 1'b0;
    end
    #(HALF_PERIOD);
    $fdisplay(trace, "%s %0d %b", name, count, scan_out);
  endtask

  // Core chains first with clk_fab still, then the fab chain with clk_core still
  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) $fatal(1, "no +trace");
    trace = $fopen(trace_file, "w");
    #(HALF_PERIOD);
    if ($value$plusargs("clk_core=%s", stimulus_file)) begin
      void'($value$plusargs("clk_core_cycles=%d", cycles));
      shift("clk_core", stimulus_file, cycles);
    end
    if ($value$plusargs("clk_fab=%s", stimulus_file)) begin
      void'($value$plusargs("clk_fab_cycles=%d", cycles));
      shift("clk_fab", stimulus_file, cycles);
    end
    $fclose(trace);
    $finish;
  end

endmodule
