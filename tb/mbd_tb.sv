// Self-checking testbench of the microburst detector against its reference model
module mbd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TOP_ENTRIES = mbd_pkg::TOP_ENTRIES;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_TRIG_INFO = 12'h018;
  localparam logic [11:0] REG_LOG_INFO = 12'h01C;
  localparam logic [11:0] REG_MAP = 12'h100;
  localparam logic [11:0] REG_THRESH = 12'h200;
  localparam logic [11:0] REG_PROFILE_ENABLE = 12'h220;

  localparam int S_IDLE = 0;
  localparam int S_CLEARING = 1;
  localparam int S_ARMED = 2;
  localparam int S_POST = 3;
  localparam int S_FROZEN = 4;
  localparam int S_DONE = 5;

  localparam logic [15:0] GARBAGE = 16'h5EAD;
  localparam real RESET_MIN_NS = 20.0;

  // ------------------------------------------------------------------
  // Clocks, pins and the two instances
  // ------------------------------------------------------------------

  string test_name;
  int unsigned seed;
  real core_period;
  longint core_half_ps;
  longint fab_half_ps = 1250;
  longint fab_offset_ps;
  longint edge_step_ps;
  longint edge_gap_ps;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_mode = 1'b0;

  logic         occ_valid = 1'b0;
  logic [2:0]   occ_row = '0;
  logic [255:0] occ_data = '0;
  logic         dsc_valid = 1'b0;
  logic [31:0]  dsc_hash = '0;
  logic [6:0]   dsc_queue = '0;
  logic [13:0]  dsc_len = '0;
  logic         exp_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;

  logic         dut_exp_valid;
  logic         dut_exp_last;
  logic [63:0]  dut_exp_data;
  logic [31:0]  dut_hrdata;
  logic         dut_hreadyout;
  logic         dut_hresp;
  logic         dut_irq;
  logic [16:0]  dut_scan_out;

  logic         model_exp_valid;
  logic         model_exp_last;
  logic [63:0]  model_exp_data;
  logic [31:0]  model_hrdata;
  logic         model_hreadyout;
  logic         model_hresp;
  logic         model_irq;

  // A wait state of another slave can be forced onto ahb_hready
  bit hready_low = 1'b0;
  wire ahb_hready = dut_hreadyout && !hready_low;

  mbd dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .occ_valid     (occ_valid),
    .occ_row       (occ_row),
    .occ_data      (occ_data),
    .dsc_valid     (dsc_valid),
    .dsc_hash      (dsc_hash),
    .dsc_queue     (dsc_queue),
    .dsc_len       (dsc_len),
    .exp_valid     (dut_exp_valid),
    .exp_last      (dut_exp_last),
    .exp_data      (dut_exp_data),
    .exp_ready     (exp_ready),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (dut_hrdata),
    .ahb_hreadyout (dut_hreadyout),
    .ahb_hresp     (dut_hresp),
    .irq           (dut_irq),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (17'd0),
    .scan_out      (dut_scan_out)
  );

  mbd_model #(
    .TOP_ENTRIES (TOP_ENTRIES)
  ) model (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .occ_valid     (occ_valid),
    .occ_row       (occ_row),
    .occ_data      (occ_data),
    .dsc_valid     (dsc_valid),
    .dsc_hash      (dsc_hash),
    .dsc_queue     (dsc_queue),
    .dsc_len       (dsc_len),
    .exp_valid     (model_exp_valid),
    .exp_last      (model_exp_last),
    .exp_data      (model_exp_data),
    .exp_ready     (exp_ready),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (model_hrdata),
    .ahb_hreadyout (model_hreadyout),
    .ahb_hresp     (model_hresp),
    .irq           (model_irq)
  );

  // ------------------------------------------------------------------
  // Clock placement
  // ------------------------------------------------------------------

  // $realtime goes through a variable, since Verilator truncates it to whole
  // nanoseconds when it is scaled in the same expression
  function automatic longint now_ps();
    realtime now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic realtime ps_to_ns(longint value);
    return value / 1000.0;
  endfunction

  function automatic longint gcd(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // A short wait after a clk_fab edge that still keeps off the clk_core edges:
  // 10 ps where the gap allows it, else whole steps of the edge lattice
  function automatic longint after_fab_edge_ps();
    if (edge_gap_ps > 10) begin
      return 10;
    end
    return edge_step_ps * ((10 + edge_step_ps - 1) / edge_step_ps);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers, one stream for each process
  // ------------------------------------------------------------------

  int unsigned main_random;
  int unsigned row_random;
  int unsigned dsc_random;
  int unsigned ready_random;

  function automatic int unsigned xorshift(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned rnd();
    main_random = xorshift(main_random);
    return main_random;
  endfunction

  function automatic int below(int n);
    return int'(rnd() % n);
  endfunction

  // ------------------------------------------------------------------
  // Cycle counts and the comparison
  // ------------------------------------------------------------------

  longint core_cycle = 0;
  longint fab_cycle = 0;
  int core_low_edges = 0;
  int fab_low_edges = 0;
  bit check_core = 1'b0;
  bit check_fab = 1'b0;
  int mismatches = 0;
  int errors = 0;
  longint model_checks = 0;
  longint directed_checks = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
    end
    if (core_low_edges >= 3) begin
      check_core <= 1'b1;
    end
  end

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    if (!ahb_hresetn) begin
      fab_low_edges <= fab_low_edges + 1;
    end
    if (fab_low_edges >= 1) begin
      check_fab <= 1'b1;
    end
  end

  task automatic finish_bench();
    $display("FIGURE cycles %0d", core_cycle);
    $display("FIGURE checks %0d", model_checks + directed_checks);
    $display("FIGURE directed_checks %0d", directed_checks);
    if (mismatches == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches against the model, %0d failed checks", mismatches, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic note_mismatch(string what, longint cycle, logic [63:0] seen, logic [63:0] expected);
    mismatches++;
    if (mismatches <= 12) begin
      $display("MISMATCH %s at %0t, %s cycle %0d: dut %h model %h", test_name, $realtime, what, cycle, seen, expected);
    end
    if (mismatches >= 40) begin
      finish_bench();
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("CHECK FAILED %s at %0t, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    end
    if (errors >= 40) begin
      finish_bench();
    end
  endtask

  task automatic fail_stop(string message);
    fail(message);
    finish_bench();
  endtask

  // Checks are counted, comparisons against the model apart from directed checks
  function automatic bit differs(bit condition);
    model_checks++;
    return condition;
  endfunction

  function automatic bit check_fails(bit condition);
    directed_checks++;
    return condition;
  endfunction

  always @(negedge clk_core) begin
    if (check_core) begin
      if (differs(dut_exp_valid !== model_exp_valid)) begin
        note_mismatch("exp_valid", core_cycle, 64'(dut_exp_valid), 64'(model_exp_valid));
      end else if (model_exp_valid) begin
        if (differs(dut_exp_last !== model_exp_last)) begin
          note_mismatch("exp_last", core_cycle, 64'(dut_exp_last), 64'(model_exp_last));
        end else if (differs(dut_exp_data !== model_exp_data)) begin
          note_mismatch("exp_data", core_cycle, dut_exp_data, model_exp_data);
        end
      end
    end
  end

  always @(negedge clk_fab) begin
    if (check_fab) begin
      if (differs(dut_hreadyout !== model_hreadyout)) begin
        note_mismatch("ahb_hreadyout", fab_cycle, 64'(dut_hreadyout), 64'(model_hreadyout));
      end
      if (differs(dut_hresp !== model_hresp)) begin
        note_mismatch("ahb_hresp", fab_cycle, 64'(dut_hresp), 64'(model_hresp));
      end
      if (differs(dut_hrdata !== model_hrdata)) begin
        note_mismatch("ahb_hrdata", fab_cycle, 64'(dut_hrdata), 64'(model_hrdata));
      end
      if (differs(dut_irq !== model_irq)) begin
        note_mismatch("irq", fab_cycle, 64'(dut_irq), 64'(model_irq));
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame monitor
  // ------------------------------------------------------------------

  logic [63:0] frame_beats [$];
  logic [63:0] last_frame [$];
  int frames_done = 0;
  longint frame_first_cycle;
  longint frame_last_cycle;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_beats.delete();
    end else if (check_core && dut_exp_valid && exp_ready) begin
      if (frame_beats.size() == 0) begin
        frame_first_cycle = core_cycle;
      end
      frame_beats.push_back(dut_exp_data);
      if (dut_exp_last) begin
        last_frame = frame_beats;
        frame_beats.delete();
        frame_last_cycle = core_cycle;
        frames_done++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Export ready
  // ------------------------------------------------------------------

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_MANUAL = 3;
  localparam int READY_BURSTS = 4;

  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_run = 0;

  always @(negedge clk_core) begin
    ready_random = xorshift(ready_random);
    case (ready_mode)
      READY_HIGH: exp_ready = 1'b1;
      READY_LOW: exp_ready = 1'b0;
      READY_RANDOM: exp_ready = (ready_random % 100) < ready_percent;
      READY_BURSTS: begin
        if (ready_run == 0) begin
          exp_ready = !exp_ready;
          ready_run = 1 + int'((ready_random >> 8) % (exp_ready ? 40 : 20));
        end
        ready_run--;
      end
      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Descriptor stream
  // ------------------------------------------------------------------

  bit dsc_on = 1'b0;
  int dsc_percent = 100;
  int dsc_burst_max = 4;
  int dsc_small_len = 0;
  int dsc_queues [$];
  int unsigned dsc_flows [$];
  bit dsc_record = 1'b0;
  bit dsc_driving = 1'b0;
  int dsc_burst_left = 0;
  int unsigned dsc_burst_hash;
  int dsc_burst_queue;
  longint dscs_sent = 0;
  logic [31:0] dsc_seen_hash [longint];
  logic [13:0] dsc_seen_len [longint];
  logic [6:0]  dsc_seen_queue [longint];

  always @(negedge clk_core) begin
    if (dsc_on && dsc_flows.size() > 0 && dsc_queues.size() > 0) begin
      dsc_driving = 1'b1;
      dsc_random = xorshift(dsc_random);
      if ((dsc_random % 100) < dsc_percent) begin
        if (dsc_burst_left == 0) begin
          dsc_random = xorshift(dsc_random);
          dsc_burst_hash = dsc_flows[dsc_random % dsc_flows.size()];
          dsc_random = xorshift(dsc_random);
          dsc_burst_queue = dsc_queues[dsc_random % dsc_queues.size()];
          dsc_random = xorshift(dsc_random);
          dsc_burst_left = 1 + int'(dsc_random % dsc_burst_max);
        end
        dsc_burst_left--;
        dsc_random = xorshift(dsc_random);
        dsc_valid = 1'b1;
        dsc_hash = dsc_burst_hash;
        dsc_queue = 7'(dsc_burst_queue);
        if (dsc_small_len > 0) begin
          dsc_len = 14'(1 + dsc_random % dsc_small_len);
        end else begin
          dsc_len = 14'(dsc_random);
        end
        dscs_sent++;
        if (dsc_record) begin
          dsc_seen_hash[core_cycle] = dsc_hash;
          dsc_seen_len[core_cycle] = dsc_len;
          dsc_seen_queue[core_cycle] = dsc_queue;
        end
      end else begin
        dsc_valid = 1'b0;
      end
    end else if (dsc_driving) begin
      dsc_valid = 1'b0;
      dsc_driving = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Row stream and directly driven rows
  // ------------------------------------------------------------------

  bit row_stream_on = 1'b0;
  int row_idle_percent = 0;
  int row_break_percent = 0;
  bit row_garbage = 1'b0;
  bit row_record = 1'b0;
  int row_next = 0;
  longint sweep_number = 0;
  longint rows_sent = 0;
  logic [255:0] row_store [longint];
  longint row_cycle_store [longint];

  // Rows carry values below 0x8000, so with every queue on a profile that
  // rises at 0x8000 and falls at 0x7FFF only the injected lanes cross.
  bit inject_pending = 1'b0;
  longint inject_sweep;
  int inject_row;
  logic [15:0] inject_lanes;
  longint inject_cycle;
  longint inject_sweep_done;
  logic [255:0] inject_data;

  function automatic logic [255:0] make_row(bit garbage);
    logic [255:0] data;
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      row_random = xorshift(row_random);
      value = {1'b0, row_random[14:0]};
      if (value == GARBAGE) begin
        value = value ^ 16'h0001;
      end
      data[16 * i +: 16] = garbage ? GARBAGE : value;
    end
    return data;
  endfunction

  function automatic logic [255:0] raise_lanes(logic [255:0] data, logic [15:0] lanes);
    for (int i = 0; i < 16; i++) begin
      if (lanes[i]) begin
        data[16 * i + 15] = 1'b1;
      end
    end
    return data;
  endfunction

  always @(negedge clk_core) begin
    logic [255:0] data;
    int r;
    if (row_stream_on) begin
      row_random = xorshift(row_random);
      if ((row_random % 100) < row_idle_percent) begin
        occ_valid = 1'b0;
      end else begin
        r = row_next;
        row_random = xorshift(row_random);
        if ((row_random % 100) < row_break_percent) begin
          r = (row_next + 1 + int'((row_random >> 8) % 7)) % 8;
        end
        if (r == 0) begin
          sweep_number++;
        end
        data = make_row(row_garbage);
        if (inject_pending && sweep_number >= inject_sweep && r == inject_row) begin
          data = raise_lanes(data, inject_lanes);
          inject_pending = 1'b0;
          inject_cycle = core_cycle;
          inject_sweep_done = sweep_number;
          inject_data = data;
        end
        occ_valid = 1'b1;
        occ_row = 3'(r);
        occ_data = data;
        if (row_record) begin
          row_store[sweep_number * 8 + r] = data;
          row_cycle_store[sweep_number * 8 + r] = core_cycle;
        end
        row_next = (r + 1) % 8;
        rows_sent++;
      end
    end
  end

  task automatic stop_rows();
    row_stream_on = 1'b0;
    @(negedge clk_core);
    occ_valid = 1'b0;
  endtask

  // Direct drive starts at a falling edge of clk_core
  function automatic bit at_core_negedge();
    return now_ps() % (2 * core_half_ps) == 0;
  endfunction

  task automatic drive_row(int r, logic [255:0] data);
    if (!at_core_negedge()) begin
      @(negedge clk_core);
    end
    occ_valid = 1'b1;
    occ_row = 3'(r);
    occ_data = data;
    if (r == 0) begin
      sweep_number++;
    end
    row_store[sweep_number * 8 + r] = data;
    row_cycle_store[sweep_number * 8 + r] = core_cycle;
    rows_sent++;
    @(negedge clk_core);
    occ_valid = 1'b0;
  endtask

  task automatic idle_core(int n);
    if (!at_core_negedge()) begin
      @(negedge clk_core);
    end
    occ_valid = 1'b0;
    repeat (n) @(negedge clk_core);
  endtask

  // A whole sweep with an optional crossing, returning its sweep number
  task automatic send_sweep(int trigger_row, logic [15:0] lanes, output longint number);
    logic [255:0] data;
    for (int r = 0; r < 8; r++) begin
      data = make_row(1'b0);
      if (r == trigger_row) begin
        data = raise_lanes(data, lanes);
        inject_cycle = core_cycle;
        inject_data = data;
      end
      drive_row(r, data);
      if (r == 0) begin
        number = sweep_number;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // AHB master, aligned to the falling edge of clk_fab
  // ------------------------------------------------------------------

  realtime bus_time = -1.0;

  // Core cycle in which a transfer whose address phase starts at the given
  // clk_fab falling edge is performed. It is taken at the next fab rising edge
  // a and its toggle changes at a+1, three fab half periods on. R1 takes the
  // toggle at the first clk_core rise after that, R2 one cycle later, and the
  // request is performed in the cycle that this second rise starts. Rise m of
  // clk_core comes at 2m-1 half periods, and core_cycle reads m from then on.
  function automatic longint performed_in(longint address_ps);
    longint toggle_ps;
    toggle_ps = address_ps + 3 * fab_half_ps;
    return (toggle_ps + core_half_ps) / (2 * core_half_ps) + 2;
  endfunction

  function automatic longint fab_fall_after(longint time_ps);
    return fab_offset_ps + 2 * fab_half_ps * ((time_ps - fab_offset_ps) / (2 * fab_half_ps) + 1);
  endfunction

  task automatic bus_access(input logic write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    if ($realtime != bus_time) begin
      @(negedge clk_fab);
    end
    while (!dut_hreadyout) begin
      @(negedge clk_fab);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'(rnd());
    while (!dut_hreadyout) begin
      @(negedge clk_fab);
    end
    rdata = dut_hrdata;
    error = dut_hresp;
    bus_time = $realtime;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bus_access(1'b1, addr, 3'd2, data, rdata, error);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    bus_access(1'b0, addr, 3'd2, 32'd0, data, error);
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (check_fails((data & mask) !== (expected & mask))) begin
      fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, addr, expected, mask));
    end
  endtask

  task automatic read_state(output int state);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    state = int'(data[2:0]);
  endtask

  task automatic wait_state(int wanted, int limit_reads);
    int state;
    directed_checks++;
    for (int k = 0; k < limit_reads; k++) begin
      read_state(state);
      if (state == wanted) begin
        return;
      end
    end
    fail_stop($sformatf("state %0d not reached", wanted));
  endtask

  task automatic wait_frames(int count, longint limit_cycles);
    longint start;
    directed_checks++;
    start = core_cycle;
    while (frames_done < count) begin
      @(negedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail_stop($sformatf("frame %0d not received", count));
      end
    end
  endtask

  task automatic wait_core(int n);
    repeat (n) @(negedge clk_core);
  endtask

  function automatic logic [31:0] config_value(int decim, int post);
    return {17'd0, 7'(post), 2'd0, 6'(decim)};
  endfunction

  // Every queue on profile 1, which rises at 0x8000 and falls at 0x7FFF
  task automatic configure_crossings();
    for (int n = 0; n < 16; n++) begin
      reg_write(REG_MAP + 12'(4 * n), 32'h1111_1111);
    end
    reg_write(REG_THRESH + 12'd4, {16'h7FFF, 16'h8000});
    reg_write(REG_PROFILE_ENABLE, 32'h0000_0002);
  endtask

  task automatic arm(int decim, int post);
    reg_write(REG_CONFIG, config_value(decim, post));
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // The AHB reset is released at a falling edge of clk_fab, in step with it
  task automatic pulse_core_reset(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(real length_ns);
    // Asserted between fab edges, since the fab registers take the pin as a synchronous reset
    @(negedge clk_fab);
    ahb_hresetn = 1'b0;
    #(length_ns);
    @(negedge clk_fab);
    ahb_hresetn = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (16) @(negedge clk_fab);
    ahb_hresetn = 1'b1;
    repeat (1 + below(3)) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (12) @(negedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Frame decoding and checks
  // ------------------------------------------------------------------

  typedef struct {
    int queue;
    int row;
    int slot;
    int valid;
    int decim;
    int post;
    int log_count;
    int top;
    int mask;
  } header_t;

  function automatic header_t decode_header(logic [63:0] beat);
    header_t h;
    h.queue = int'(beat[6:0]);
    h.row = int'(beat[9:7]);
    h.slot = int'(beat[16:10]);
    h.valid = int'(beat[24:17]);
    h.decim = int'(beat[30:25]);
    h.post = int'(beat[37:31]);
    h.log_count = int'(beat[47:38]);
    h.top = int'(beat[53:48]);
    h.mask = int'(beat[61:54]);
    return h;
  endfunction

  function automatic logic [255:0] frame_row(int sample, int r);
    logic [255:0] data;
    for (int part = 0; part < 4; part++) begin
      data[64 * part +: 64] = last_frame[1 + 32 * sample + 4 * r + part];
    end
    return data;
  endfunction

  task automatic check_frame_shape(output header_t h);
    int expected;
    if (check_fails(last_frame.size() == 0)) begin
      fail("no frame");
      return;
    end
    h = decode_header(last_frame[0]);
    expected = 1 + 32 * h.valid + TOP_ENTRIES + h.log_count;
    if (check_fails(last_frame.size() != expected)) begin
      fail($sformatf("frame of %0d beats, header gives %0d", last_frame.size(), expected));
    end
    if (check_fails(h.top != TOP_ENTRIES || h.valid < 1 || h.valid > 128 || h.log_count > 512)) begin
      fail($sformatf("header fields out of range: valid %0d log %0d top %0d", h.valid, h.log_count, h.top));
    end
  endtask

  // Sample k of the frame against the stored sweep, rows outside the mask zero
  task automatic check_sample(int k, longint sweep, logic [7:0] mask, string what);
    logic [255:0] expected;
    for (int r = 0; r < 8; r++) begin
      expected = mask[r] ? row_store[sweep * 8 + r] : 256'd0;
      if (check_fails(frame_row(k, r) !== expected)) begin
        fail($sformatf("%s: sample %0d row %0d differs from sweep %0d", what, k, r, sweep));
        return;
      end
    end
  endtask

  // Kept sweeps of a window of whole sweeps with the trigger in sweep
  // trigger_index, oldest first, and the number of sweeps the window needs
  task automatic plan_window(int decim, int post, int trigger_index, output int kept [$], output int sweeps);
    int phase;
    int after;
    int s;
    kept.delete();
    phase = 0;
    after = 0;
    s = 0;
    forever begin
      if (s < trigger_index) begin
        if (phase == 0) begin
          kept.push_back(s);
        end
        phase = (phase == decim) ? 0 : phase + 1;
      end else if (s == trigger_index) begin
        kept.push_back(s);
        phase = (decim == 0) ? 0 : 1;
        if (post == 0) begin
          break;
        end
      end else begin
        if (phase == 0) begin
          kept.push_back(s);
          after++;
        end
        phase = (phase == decim) ? 0 : phase + 1;
        if (after == post) begin
          break;
        end
      end
      s++;
    end
    sweeps = s + 1;
    while (kept.size() > 128) begin
      void'(kept.pop_front());
    end
  endtask

  // One window of whole sweeps, driven directly, with its frame checked
  task automatic run_plain_window(int decim, int post, int trigger_index, int trigger_row, int lane);
    int kept [$];
    int sweeps;
    longint first;
    longint number;
    int frames_before;
    header_t h;
    plan_window(decim, post, trigger_index, kept, sweeps);
    frames_before = frames_done;
    arm(decim, post);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    for (int s = 0; s < sweeps; s++) begin
      send_sweep((s == trigger_index) ? trigger_row : -1, 16'(1) << lane, number);
      if (s == 0) begin
        first = number;
      end
    end
    idle_core(4);
    wait_frames(frames_before + 1, 40000);
    check_frame_shape(h);
    if (check_fails(h.valid != kept.size() || h.row != trigger_row || h.queue != 16 * trigger_row + lane
                    || h.mask != 8'hFF || h.decim != decim || h.post != post)) begin
      fail($sformatf("window decim %0d post %0d trigger %0d/%0d: header queue %0d row %0d valid %0d (%0d) mask %h",
                     decim, post, trigger_index, trigger_row, h.queue, h.row, h.valid, kept.size(), h.mask));
      return;
    end
    for (int k = 0; k < kept.size(); k++) begin
      check_sample(k, first + kept[k], 8'hFF, $sformatf("decim %0d post %0d trigger sweep %0d", decim, post, trigger_index));
    end
    if (check_fails(frame_row(kept.size() - 1 - post, trigger_row) !== inject_data)) begin
      fail("the trigger sample does not hold the row that crossed");
    end

    // Let the crossed lane fall again
    send_sweep(-1, 16'd0, number);
  endtask

  // Flow hashes, optionally with no shared counter in any sketch row
  function automatic logic [7:0] sketch_index(logic [31:0] hash, int i);
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    b1 = hash[15:8];
    b2 = hash[23:16];
    b3 = hash[31:24];
    return hash[7:0] ^ ((b1 << i) | (b1 >> ((8 - i) % 8)))
                     ^ ((b2 << ((2 * i) % 8)) | (b2 >> ((8 - (2 * i) % 8) % 8)))
                     ^ ((b3 << ((3 * i) % 8)) | (b3 >> ((8 - (3 * i) % 8) % 8)));
  endfunction

  task automatic make_flows(int count, bit separate, output int unsigned flows [$]);
    bit used [4][256];
    int unsigned hash;
    bit clash;
    flows.delete();
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 256; c++) begin
        used[i][c] = 1'b0;
      end
    end
    while (flows.size() < count) begin
      hash = rnd();
      clash = 1'b0;
      if (separate) begin
        for (int i = 0; i < 4; i++) begin
          clash = clash | used[i][sketch_index(hash, i)];
        end
      end
      if (!clash) begin
        for (int i = 0; i < 4; i++) begin
          used[i][sketch_index(hash, i)] = 1'b1;
        end
        flows.push_back(hash);
      end
    end
  endtask

  // Table beats hold only hashes that some counted descriptor carried
  task automatic check_table_hashes(int unsigned allowed [$], string what);
    logic [63:0] beat;
    header_t h;
    bit found;
    h = decode_header(last_frame[0]);
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      beat = last_frame[1 + 32 * h.valid + e];
      if (beat != 0) begin
        found = 1'b0;
        foreach (allowed[k]) begin
          found = found | (beat[63:32] == allowed[k]);
        end
        if (check_fails(!found)) begin
          fail($sformatf("%s: table entry %0d holds hash %h that no descriptor carried", what, e, beat[63:32]));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  `include "mbd_tb_runs.svh"

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  // Both clocks toggle on whole picosecond half periods, clk_core from 0 and
  // clk_fab from its offset, so every clk_fab edge lies the offset plus a
  // multiple of the step gcd(core half, fab half) from every clk_core edge.
  // An offset away from the multiples of that step keeps the two clocks'
  // edges apart for the whole run. An odd core half period that 5 does not
  // divide leaves a step of 1 ps, so the nearest even half period is used.
  task automatic place_clocks();
    real stated_half;
    real margin;
    longint first;
    longint last;
    longint per_step;
    int frac;
    stated_half = core_period * 500.0;
    core_half_ps = longint'(stated_half);
    if (gcd(core_half_ps, fab_half_ps) == 1) begin
      core_half_ps = (stated_half >= real'(core_half_ps)) ? core_half_ps + 1 : core_half_ps - 1;
    end
    if (core_half_ps < 1 || 2 * core_half_ps > 1.01 * 1000.0 * core_period
        || 2 * core_half_ps < 0.99 * 1000.0 * core_period) begin
      // The clocks never start, so the run ends here with the finish
      fail_stop($sformatf("clk_core at %.4f ns can't be served in whole picosecond half periods", core_period));
      wait (1'b0);
    end
    edge_step_ps = gcd(core_half_ps, fab_half_ps);

    // 30 ps from the clk_core edges, or a quarter of the step when that is shorter
    margin = (edge_step_ps / 4.0 < 30.0) ? edge_step_ps / 4.0 : 30.0;
    first = longint'($ceil(margin));
    last = longint'($ceil(edge_step_ps - margin));
    per_step = last - first;
    frac = below(int'(core_half_ps / edge_step_ps * per_step));
    fab_offset_ps = frac / per_step * edge_step_ps + first + frac % per_step;
    fab_offset_ps += core_half_ps * below(int'((2 * fab_half_ps + core_half_ps - 1) / core_half_ps));
    edge_gap_ps = fab_offset_ps % edge_step_ps;
    if (edge_step_ps - edge_gap_ps < edge_gap_ps) begin
      edge_gap_ps = edge_step_ps - edge_gap_ps;
    end
  endtask

  // Edges where the arithmetic puts them: clk_core falls at multiples of its
  // period, and the last clk_fab rise was fab_cycle periods after the first
  task automatic check_clock_edges();
    longint rise_ps;
    if (check_fails(now_ps() != 2 * core_half_ps * core_cycle)) begin
      fail($sformatf("clk_core falls at %0d ps in cycle %0d", now_ps(), core_cycle));
    end
    rise_ps = fab_offset_ps + fab_half_ps + 2 * fab_half_ps * (fab_cycle - 1);
    if (check_fails(now_ps() < rise_ps || now_ps() >= rise_ps + 2 * fab_half_ps)) begin
      fail($sformatf("clk_fab cycle %0d at %0d ps", fab_cycle, now_ps()));
    end
  endtask

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    main_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (main_random == 0) begin
      main_random = 1;
    end
    row_random = xorshift(main_random ^ 32'h0F0F_0F0F);
    dsc_random = xorshift(row_random ^ 32'h3333_3333);
    ready_random = xorshift(dsc_random ^ 32'h5555_5555);

    place_clocks();
    $display("run %s seed %0d, clk_core %.3f ns in %0d ps halves, clk_fab %.3f ns from %0d ps, edge gap %0d ps",
             test_name, seed, core_period, core_half_ps, ps_to_ns(2 * fab_half_ps), fab_offset_ps, edge_gap_ps);

    fork
      forever begin
        #(ps_to_ns(core_half_ps)) clk_core = !clk_core;
      end
      begin
        #(ps_to_ns(fab_offset_ps));
        forever begin
          #(ps_to_ns(fab_half_ps)) clk_fab = !clk_fab;
        end
      end
    join_none

    limit_ns = run_limit_ns(test_name);
    fork
      begin
        #(limit_ns);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    power_on_reset();
    check_clock_edges();
    run_test(test_name);
    wait_core(20);
    finish_bench();
  end

endmodule
