// AHB bridge through resets of either domain (MBD interface, Resets and AHB-Lite slave)
module mbd_ahb_reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint FAB_PERIOD = 2500;
  localparam longint RESET_MIN = 20000;
  localparam longint DRIVE_DELAY = 200;
  localparam longint RELEASE_DELAY = 100;
  localparam int     STALL_LIMIT = 40;
  localparam int     PLAN_SIZE = 16;
  localparam int     PULSE_SIZE = 8;
  localparam int     LOG_SIZE = 256;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;

  // Fab-side transfer states, as the specification orders the response cycles
  localparam int XFER_NONE = 0;
  localparam int XFER_SEND = 1;
  localparam int XFER_WAIT = 2;
  localparam int XFER_ERROR1 = 3;
  localparam int XFER_ERROR2 = 4;

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_ADDRESS = 1;
  localparam int MASTER_DATA = 2;

  localparam int RESULT_NONE = 0;
  localparam int RESULT_OKAY = 1;
  localparam int RESULT_ERROR = 2;
  localparam int RESULT_DROPPED = 3;

  // ------------------------------------------------------------------
  // Scenario settings
  // ------------------------------------------------------------------

  string  scenario;
  longint core_period = 1000;
  longint core_phase = 0;
  longint start_time = 0;
  longint end_time = 0;

  // Wires from each reset pin to its synchronizers and from each toggle to its synchronizer, in ps
  longint wire_core_reset;
  longint wire_core_reset_fab;
  longint wire_fab_reset;
  longint wire_request;
  longint wire_acknowledge;

  // First synchronizer stages that resolve a cycle late
  logic   late_core_reset;
  logic   late_core_reset_fab;
  logic   late_fab_reset;
  logic   late_request;
  logic   late_acknowledge;

  // Reset pulses after power-up, as times from the scenario start
  int     core_pulses;
  longint core_fall[PULSE_SIZE];
  longint core_rise[PULSE_SIZE];
  int     fab_pulses;
  longint fab_fall[PULSE_SIZE];
  longint fab_rise[PULSE_SIZE];
  longint power_fab_rise;
  longint power_core_rise;

  // Planned transfers
  int          plan_count;
  logic        plan_write[PLAN_SIZE];
  logic [11:0] plan_address[PLAN_SIZE];
  logic [31:0] plan_data[PLAN_SIZE];
  longint      plan_after[PLAN_SIZE];
  logic        plan_must_pass[PLAN_SIZE];
  int          plan_result[PLAN_SIZE];
  longint      plan_taken[PLAN_SIZE];
  longint      random_until;
  int          taken_plan;
  int          taken_edge;

  // ------------------------------------------------------------------
  // Clocks and pins
  // ------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n;
  logic ahb_hresetn;
  logic test_mode = 1'b0;
  int   clock_run = 0;

  task automatic run_fab_clock(int run);
    while (clock_run == run) begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD - FAB_PERIOD / 2);
    end
  endtask

  task automatic run_core_clock(int run, longint phase, longint period);
    #(phase);
    while (clock_run == run) begin
      clk_core = 1'b1;
      #(period / 2);
      clk_core = 1'b0;
      #(period - period / 2);
    end
  endtask

  // First release time in step with clk_fab that is not earlier than the given time
  function automatic longint fab_release(longint earliest);
    longint edge_index;
    edge_index = (earliest - RELEASE_DELAY + FAB_PERIOD - 1) / FAB_PERIOD;
    return edge_index * FAB_PERIOD + RELEASE_DELAY;
  endfunction

  // ------------------------------------------------------------------
  // Bridge and reset synchronizers, connected as in mbd
  // ------------------------------------------------------------------

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  logic        perform;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] read_data;

  logic        core_reset_sync_n;
  logic        core_reset_fab_sync_n;
  logic        fab_reset_sync_n;
  logic        core_reset;
  logic        core_reset_seen;
  logic        fab_reset;
  logic        fab_reset_seen;

  // Each synchronizer's input arrives over its own wire. A late first stage is modelled as one more
  // period of the receiving clock on that wire, which moves the capture exactly one edge later.
  logic   core_reset_to_core;
  logic   core_reset_to_fab;
  logic   fab_reset_to_core;
  logic   request_to_core;
  logic   acknowledge_to_fab;
  longint core_reset_delay;
  longint core_reset_fab_delay;
  longint fab_reset_delay;
  longint request_delay;
  longint acknowledge_delay;

  always @(rst_core_n) core_reset_to_core <= #(core_reset_delay) rst_core_n;
  always @(rst_core_n) core_reset_to_fab <= #(core_reset_fab_delay) rst_core_n;
  always @(ahb_hresetn) fab_reset_to_core <= #(fab_reset_delay) ahb_hresetn;

  mbd_sync u_core_reset_sync (
    .clk      (clk_core),
    .data_in  (core_reset_to_core),
    .data_out (core_reset_sync_n)
  );

  mbd_sync u_core_reset_fab_sync (
    .clk      (clk_fab),
    .data_in  (core_reset_to_fab),
    .data_out (core_reset_fab_sync_n)
  );

  mbd_sync u_fab_reset_sync (
    .clk      (clk_core),
    .data_in  (fab_reset_to_core),
    .data_out (fab_reset_sync_n)
  );

  assign core_reset = test_mode ? !rst_core_n : !core_reset_sync_n;
  assign core_reset_seen = test_mode ? !rst_core_n : !core_reset_fab_sync_n;
  assign fab_reset = !ahb_hresetn;
  assign fab_reset_seen = test_mode ? !ahb_hresetn : !fab_reset_sync_n;

  mbd_ahb u_ahb (
    .clk_fab         (clk_fab),
    .fab_reset       (fab_reset),
    .core_reset_seen (core_reset_seen),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .fab_reset_seen  (fab_reset_seen),
    .perform         (perform),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .read_data       (read_data),
    .irq_core        (1'b0)
  );

  // The toggle synchronizers sit inside the bridge, and Icarus merges a forced input port with the net
  // outside it, so their first stages are forced from bench flops that take the delayed toggles instead
  logic request_stage1;
  logic acknowledge_stage1;

  always @(u_ahb.request_toggle) request_to_core <= #(request_delay) u_ahb.request_toggle;
  always @(u_ahb.acknowledge_toggle) acknowledge_to_fab <= #(acknowledge_delay) u_ahb.acknowledge_toggle;

  always @(posedge clk_core) request_stage1 <= request_to_core;
  always @(posedge clk_fab) acknowledge_stage1 <= acknowledge_to_fab;

  initial begin
    force u_ahb.u_request_sync.sync_stage1 = request_stage1;
    force u_ahb.u_acknowledge_sync.sync_stage1 = acknowledge_stage1;
  end

  // ------------------------------------------------------------------
  // Core side: read data that changes every cycle
  // ------------------------------------------------------------------

  int core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  assign read_data = 32'hA5000000 ^ (32'(core_cycle) * 32'h9E3779B1) ^ {20'd0, request_address, 2'd0};

  // ------------------------------------------------------------------
  // Failure reports
  // ------------------------------------------------------------------

  int failures = 0;
  int scenario_failures = 0;
  int failed_scenarios = 0;
  int scenarios = 0;

  // What the scenarios reached
  int count_sent = 0;
  int count_performed = 0;
  int count_okay = 0;
  int count_error = 0;
  int count_dropped = 0;

  function automatic string at(longint time_ps);
    return $sformatf("%0.3f ns", real'(time_ps - start_time) / 1000.0);
  endfunction

  function automatic string describe_resets();
    string text;
    text = $sformatf("rst_core_n high at %s", at(start_time + power_core_rise));
    for (int i = 0; i < core_pulses; i++) begin
      text = {text, $sformatf(", low %s to %s", at(start_time + core_fall[i]), at(start_time + core_rise[i]))};
    end
    text = {text, $sformatf("; ahb_hresetn high at %s", at(start_time + power_fab_rise))};
    for (int i = 0; i < fab_pulses; i++) begin
      text = {text, $sformatf(", low %s to %s", at(start_time + fab_fall[i]), at(start_time + fab_rise[i]))};
    end
    return text;
  endfunction

  // Times in reports are from the scenario's first clk_fab rise
  function automatic string describe_setup();
    string late;
    late = "";
    if (late_core_reset) late = {late, " u_core_reset_sync"};
    if (late_core_reset_fab) late = {late, " u_core_reset_fab_sync"};
    if (late_fab_reset) late = {late, " u_fab_reset_sync"};
    if (late_request) late = {late, " u_request_sync"};
    if (late_acknowledge) late = {late, " u_acknowledge_sync"};
    if (late == "") late = " none";
    return $sformatf({"clk_core %0d ps with its first rise %0d ps after clk_fab's; wires (ps) rst_core_n %0d to core, ",
                      "%0d to fab, ahb_hresetn %0d to core, request %0d, acknowledge %0d; late first stages:%s"},
                     core_period, core_phase, wire_core_reset, wire_core_reset_fab, wire_fab_reset, wire_request,
                     wire_acknowledge, late);
  endfunction

  function automatic string describe_result(int result);
    case (result)
      RESULT_OKAY: return "OKAY";
      RESULT_ERROR: return "with ERROR";
      RESULT_DROPPED: return "dropped by the AHB reset";
      default: return "never";
    endcase
  endfunction

  task automatic fail(string check, string detail);
    if (scenario_failures == 0) begin
      $display("scenario %s: %s", scenario, describe_setup());
      $display("scenario %s: %s", scenario, describe_resets());
    end
    $display("FAIL %s: %s: %s", check, scenario, detail);
    failures++;
    scenario_failures++;
  endtask

  // ------------------------------------------------------------------
  // Requests sent by the fab side and performed by the core
  // ------------------------------------------------------------------

  logic        checking = 1'b0;
  logic        sent_valid;
  int          sent_serial;
  logic        sent_write;
  logic [11:2] sent_address;
  logic [31:0] sent_data;
  longint      sent_time;
  int          sent_performs;
  longint      sent_perform_time;
  int          sent_perform_cycle;
  logic [31:0] sent_read_data;

  int          log_count;
  longint      log_time[LOG_SIZE];
  int          log_cycle[LOG_SIZE];
  logic [11:2] log_address[LOG_SIZE];
  logic        log_write[LOG_SIZE];
  logic [31:0] log_data[LOG_SIZE];

  function automatic string describe_request(logic [11:2] address, logic write, logic [31:0] data);
    if (write) begin
      return $sformatf("0x%03h write 0x%08h", {address, 2'b00}, data);
    end
    return $sformatf("0x%03h read", {address, 2'b00});
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      if (perform === 1'bx && core_reset === 1'b0 && fab_reset_seen === 1'b0) begin
        fail("unknown perform", $sformatf("perform is X in core cycle %0d (ending at %s)", core_cycle - 1, at($time)));
      end
      if (perform === 1'b1) begin
        check_perform();
      end
    end
  end

  task automatic check_perform();
    logic same_request;
    string last_sent;
    int cycle;
    count_performed++;
    cycle = core_cycle - 1;
    if (log_count < LOG_SIZE) begin
      log_time[log_count] = $time;
      log_cycle[log_count] = cycle;
      log_address[log_count] = request_address;
      log_write[log_count] = request_write;
      log_data[log_count] = request_data;
      log_count++;
    end
    if (core_reset !== 1'b0 || fab_reset_seen !== 1'b0) begin
      fail("perform in reset", $sformatf("%s performed in core cycle %0d (ending at %s) with core_reset %b, %s %b",
           describe_request(request_address, request_write, request_data), cycle, at($time), core_reset,
           "fab_reset_seen", fab_reset_seen));
    end
    same_request = sent_valid && request_address == sent_address && request_write == sent_write &&
                   (!sent_write || request_data == sent_data);
    if (same_request && sent_performs == 0) begin
      sent_performs = 1;
      sent_perform_time = $time;
      sent_perform_cycle = cycle;
      sent_read_data = read_data;
    end else if (same_request) begin
      sent_performs++;
      fail("repeated perform", $sformatf({"%s sent at %s performed in core cycle %0d (ending at %s) and again in ",
           "core cycle %0d (ending at %s)"}, describe_request(request_address, request_write, request_data),
           at(sent_time), sent_perform_cycle, at(sent_perform_time), cycle, at($time)));
    end else begin
      last_sent = "none";
      if (sent_valid) begin
        last_sent = $sformatf("%s at %s", describe_request(sent_address, sent_write, sent_data), at(sent_time));
      end
      fail("unsent perform", $sformatf("%s performed in core cycle %0d (ending at %s), last request sent %s",
           describe_request(request_address, request_write, request_data), cycle, at($time), last_sent));
    end
  endtask

  // ------------------------------------------------------------------
  // Fab side: each response cycle against the specification
  // ------------------------------------------------------------------

  int          fab_cycle;
  logic        fab_reset_last;
  int          xfer_state;
  int          xfer_serial;
  logic        xfer_write;
  logic [11:2] xfer_address;
  logic [31:0] xfer_data;
  longint      xfer_taken;
  int          xfer_waited;
  int          taken_count;

  always @(posedge clk_fab) begin
    if (checking) begin
      check_fab_edge();
    end
  end

  task automatic expect_outputs(logic ready, logic response, string phase_name);
    if (ahb_hreadyout !== ready || ahb_hresp !== response || ahb_hrdata !== 32'd0) begin
      fail("response", $sformatf({"in the fab cycle ending at %s (%s of the transfer taken at %s) expected ",
           "hreadyout %b hresp %b hrdata 0, got %b %b 0x%08h"}, at($time), phase_name, at(xfer_taken), ready,
           response, ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  endtask

  task automatic check_okay();
    if (!(sent_valid && sent_serial == xfer_serial && sent_performs == 1)) begin
      fail("okay without perform", $sformatf({"%s taken at %s ended OKAY at %s, but the core performed it %0d ",
           "times"}, describe_request(xfer_address, xfer_write, xfer_data), at(xfer_taken), at($time),
           (sent_valid && sent_serial == xfer_serial) ? sent_performs : 0));
    end else if (ahb_hrdata !== (xfer_write ? 32'd0 : sent_read_data)) begin
      fail("read data", $sformatf("%s taken at %s ended OKAY at %s with hrdata 0x%08h, expected 0x%08h",
           describe_request(xfer_address, xfer_write, xfer_data), at(xfer_taken), at($time), ahb_hrdata,
           xfer_write ? 32'd0 : sent_read_data));
    end
  endtask

  task automatic check_fab_edge();
    logic reset_now;
    logic seen;
    logic take;
    logic word;
    reset_now = !ahb_hresetn;
    seen = core_reset_seen;
    take = ahb_hsel && ahb_htrans[1] && ahb_hreadyout;
    word = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;

    // Outputs of the cycle that ends here
    if (fab_cycle > 0 && fab_reset_last) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0 || irq !== 1'b0) begin
        fail("reset response", $sformatf({"in the fab cycle ending at %s after an edge with ahb_hresetn low, ",
             "hreadyout %b hresp %b hrdata 0x%08h irq %b"}, at($time), ahb_hreadyout, ahb_hresp, ahb_hrdata, irq));
      end
    end else if (fab_cycle > 0) begin
      case (xfer_state)
        XFER_NONE: begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
            fail("response", $sformatf("in the idle fab cycle ending at %s, hreadyout %b hresp %b hrdata 0x%08h",
                 at($time), ahb_hreadyout, ahb_hresp, ahb_hrdata));
          end
        end
        XFER_SEND: expect_outputs(1'b0, 1'b0, "first data cycle");
        XFER_WAIT: begin
          if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
            count_okay++;
            check_okay();
            xfer_state = XFER_NONE;
          end else begin
            expect_outputs(1'b0, 1'b0, "wait");
            xfer_waited++;
            if (xfer_waited > STALL_LIMIT) begin
              fail("stalled transfer", $sformatf("%s taken at %s has no response after %0d fab cycles",
                   describe_request(xfer_address, xfer_write, xfer_data), at(xfer_taken), STALL_LIMIT));
              xfer_state = XFER_NONE;
            end
          end
        end
        XFER_ERROR1: expect_outputs(1'b0, 1'b1, "first ERROR cycle");
        XFER_ERROR2: begin
          count_error++;
          expect_outputs(1'b1, 1'b1, "second ERROR cycle");
          xfer_state = XFER_NONE;
        end
        default: ;
      endcase
    end

    // State in the next cycle
    fab_cycle++;
    fab_reset_last = reset_now;
    if (reset_now) begin
      if (xfer_state != XFER_NONE) begin
        count_dropped++;
      end
      xfer_state = XFER_NONE;
    end else if (take) begin
      taken_count++;
      xfer_serial = taken_count;
      xfer_write = ahb_hwrite;
      xfer_address = ahb_haddr[11:2];
      xfer_data = 32'd0;
      xfer_taken = $time;
      xfer_waited = 0;
      xfer_state = (!word || seen) ? XFER_ERROR1 : XFER_SEND;
    end else begin
      case (xfer_state)
        XFER_SEND: begin
          xfer_data = ahb_hwdata;
          if (seen) begin
            xfer_state = XFER_ERROR1;
          end else begin
            sent_valid = 1'b1;
            sent_serial = xfer_serial;
            sent_write = xfer_write;
            sent_address = xfer_address;
            sent_data = ahb_hwdata;
            sent_time = $time;
            sent_performs = 0;
            count_sent++;
            xfer_state = XFER_WAIT;
          end
        end
        XFER_WAIT: if (seen) xfer_state = XFER_ERROR1;
        XFER_ERROR1: xfer_state = XFER_ERROR2;
        default: ;
      endcase
    end
  endtask

  // ------------------------------------------------------------------
  // AHB master: one transfer at a time, driven shortly after each clk_fab edge
  // ------------------------------------------------------------------

  logic        master_on = 1'b0;
  int          master_state;
  int          master_plan;
  int          master_next;
  int          master_wait;
  logic        master_write;
  logic [11:0] master_address;
  logic [2:0]  master_size;
  logic [31:0] master_data;
  int unsigned random_state = 1;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return random_next() % limit;
  endfunction

  task automatic master_finish(int result);
    if (master_plan >= 0) begin
      plan_result[master_plan] = result;
    end
    master_state = MASTER_IDLE;
    master_wait = random_until > 0 ? below(4) : 0;
  endtask

  task automatic master_start();
    logic start;
    start = 1'b1;
    if (master_next < plan_count && $time >= start_time + plan_after[master_next]) begin
      master_plan = master_next;
      master_next++;
      master_write = plan_write[master_plan];
      master_address = plan_address[master_plan];
      master_size = 3'd2;
      master_data = plan_data[master_plan];
    end else if ($time < start_time + random_until) begin
      master_plan = -1;
      master_write = below(2);
      master_address = {below(3) == 0 ? 2'b01 : 2'b00, 8'(below(256)), 2'b00};
      master_size = 3'd2;
      master_data = random_next();
      if (below(16) == 0) begin
        if (below(2) == 0) begin
          master_size = 3'd1;
        end else begin
          master_address[1:0] = 2'(1 + below(3));
        end
      end
    end else begin
      start = 1'b0;
    end
    if (start) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = master_address;
      ahb_hwrite = master_write;
      ahb_hsize = master_size;
      master_state = MASTER_ADDRESS;
    end
  endtask

  always @(posedge clk_fab) begin
    if (master_on) begin
      if (!ahb_hresetn) begin
        if (master_state != MASTER_IDLE) begin
          master_finish(RESULT_DROPPED);
        end
        master_wait = 0;
      end else if (master_state == MASTER_ADDRESS && ahb_hreadyout) begin
        master_state = MASTER_DATA;
        if (master_plan >= 0) begin
          plan_taken[master_plan] = $time;
        end
      end else if (master_state == MASTER_DATA && ahb_hreadyout) begin
        master_finish(ahb_hresp ? RESULT_ERROR : RESULT_OKAY);
      end else if (master_state == MASTER_IDLE && master_wait > 0) begin
        master_wait--;
      end

      #(DRIVE_DELAY);
      if (master_state != MASTER_ADDRESS) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (master_state == MASTER_DATA) begin
        ahb_hwdata = master_write ? master_data : ~master_data;
      end else if (master_state == MASTER_IDLE && master_wait == 0 && ahb_hresetn) begin
        master_start();
      end
    end
  end

  // ------------------------------------------------------------------
  // Scenario runner
  // ------------------------------------------------------------------

  task automatic drive_core_reset();
    #(power_core_rise);
    rst_core_n = 1'b1;
    for (int i = 0; i < core_pulses; i++) begin
      #(start_time + core_fall[i] - $time);
      rst_core_n = 1'b0;
      #(start_time + core_rise[i] - $time);
      rst_core_n = 1'b1;
    end
  endtask

  task automatic drive_fab_reset();
    #(power_fab_rise);
    ahb_hresetn = 1'b1;
    for (int i = 0; i < fab_pulses; i++) begin
      #(start_time + fab_fall[i] - $time);
      ahb_hresetn = 1'b0;
      #(start_time + fab_rise[i] - $time);
      ahb_hresetn = 1'b1;
    end
  endtask

  // Default settings: no wire delay, no late stage, power-up with both resets for 12 fab cycles
  task automatic clear_scenario();
    wire_core_reset = 0;
    wire_core_reset_fab = 0;
    wire_fab_reset = 0;
    wire_request = 0;
    wire_acknowledge = 0;
    late_core_reset = 1'b0;
    late_core_reset_fab = 1'b0;
    late_fab_reset = 1'b0;
    late_request = 1'b0;
    late_acknowledge = 1'b0;
    core_pulses = 0;
    fab_pulses = 0;
    power_fab_rise = 12 * FAB_PERIOD + RELEASE_DELAY;
    power_core_rise = 13 * FAB_PERIOD + 700;
    plan_count = 0;
    random_until = 0;
    taken_plan = -1;
  endtask

  task automatic add_transfer(logic write, logic [11:0] address, logic [31:0] data, longint after,
                              logic must_pass);
    plan_write[plan_count] = write;
    plan_address[plan_count] = address;
    plan_data[plan_count] = data;
    plan_after[plan_count] = after;
    plan_must_pass[plan_count] = must_pass;
    plan_result[plan_count] = RESULT_NONE;
    plan_taken[plan_count] = -1;
    plan_count++;
  endtask

  task automatic add_core_pulse(longint fall, longint rise);
    core_fall[core_pulses] = fall;
    core_rise[core_pulses] = rise;
    core_pulses++;
  endtask

  task automatic add_fab_pulse(longint fall, longint rise);
    fab_fall[fab_pulses] = fall;
    fab_rise[fab_pulses] = rise;
    fab_pulses++;
  endtask

  event scenario_start;

  always @(scenario_start) run_fab_clock(clock_run);
  always @(scenario_start) run_core_clock(clock_run, core_phase, core_period);
  always @(scenario_start) drive_core_reset();
  always @(scenario_start) drive_fab_reset();

  task automatic run_scenario();
    // Both pins low before the clocks start, with this scenario's wires
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    core_reset_delay = wire_core_reset + (late_core_reset ? core_period : 0);
    core_reset_fab_delay = wire_core_reset_fab + (late_core_reset_fab ? FAB_PERIOD : 0);
    fab_reset_delay = wire_fab_reset + (late_fab_reset ? core_period : 0);
    request_delay = wire_request + (late_request ? core_period : 0);
    acknowledge_delay = wire_acknowledge + (late_acknowledge ? FAB_PERIOD : 0);
    #(2 * FAB_PERIOD);

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    start_time = $time;
    core_cycle = 0;
    scenario_failures = 0;
    sent_valid = 1'b0;
    log_count = 0;
    fab_cycle = 0;
    fab_reset_last = 1'b1;
    xfer_state = XFER_NONE;
    taken_count = 0;
    master_state = MASTER_IDLE;
    master_plan = -1;
    master_next = 0;
    master_wait = 0;
    checking = 1'b1;
    master_on = 1'b1;
    -> scenario_start;
    #(end_time);

    // Every planned transfer must have started, and those after the resets must end OKAY
    if (master_state != MASTER_IDLE || master_next < plan_count) begin
      fail("transfers unfinished", $sformatf("at %s, %0d of %0d planned transfers started", at($time),
           master_next, plan_count));
    end
    for (int i = 0; i < plan_count; i++) begin
      if (plan_must_pass[i] && plan_result[i] != RESULT_OKAY) begin
        fail("no OKAY", $sformatf("%s planned from %s ended %s", describe_request(plan_address[i][11:2],
             plan_write[i], plan_data[i]), at(start_time + plan_after[i]), describe_result(plan_result[i])));
      end
    end

    // The mirror's write must be taken at the first edge after the release
    if (taken_plan >= 0 && plan_taken[taken_plan] != start_time + taken_edge * FAB_PERIOD) begin
      fail("bench setup", $sformatf("the write after the release was taken at %0d ps, not at fab edge %0d",
           plan_taken[taken_plan] - start_time, taken_edge));
    end

    if (scenario_failures > 0) begin
      failed_scenarios++;
      for (int i = 0; i < log_count; i++) begin
        $display("scenario %s: perform in core cycle %0d (ending at %s) %s", scenario, log_cycle[i],
                 at(log_time[i]), describe_request(log_address[i], log_write[i], log_data[i]));
      end
    end
    scenarios++;

    // Both resets with the clocks running, so the next scenario starts from a reset bridge, then the clocks stop
    checking = 1'b0;
    master_on = 1'b0;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(12 * FAB_PERIOD);
    clock_run++;
    #(2 * FAB_PERIOD);
  endtask

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------

  // Sweep values
  function automatic longint period_choice(int index);
    return index == 0 ? 1000 : 908;
  endfunction

  function automatic longint wire_choice(int index);
    case (index)
      0: return 0;
      1: return 500;
      2: return 850;
      3: return 950;
      default: return 1000;
    endcase
  endfunction

  // ahb_hresetn falls before the rise of rst_core_n, around the first fab edge after it, and before the
  // next three
  function automatic longint fall_choice(int index);
    case (index)
      0: return -2520;
      1: return -300;
      2: return -20;
      3: return 20;
      4: return 2480;
      5: return 2520;
      6: return 4980;
      default: return 7480;
    endcase
  endfunction

  // Core reset of 20.3 ns from fab edge 28 plus 1 ns, so rst_core_n rises 1.2 ns before fab edge 37, the
  // first after it. ahb_hresetn falls at the given offset from that edge, is held 20.3 ns and is released in
  // step with clk_fab. One write before the resets, a write and a read after them.
  localparam int RACE_EDGE = 37;

  task automatic plan_race(longint fall_offset);
    longint core_fall_time;
    longint fab_fall_time;
    longint fab_rise_time;
    core_fall_time = 28 * FAB_PERIOD + 1000;
    add_core_pulse(core_fall_time, core_fall_time + RESET_MIN + 300);
    fab_fall_time = RACE_EDGE * FAB_PERIOD + fall_offset;
    fab_rise_time = fab_release(fab_fall_time + RESET_MIN + 300);
    add_fab_pulse(fab_fall_time, fab_rise_time);
    add_transfer(1'b1, REG_CTRL, 32'h1, 16 * FAB_PERIOD, 1'b1);
    add_transfer(1'b1, REG_CONFIG, 32'h0000_0102, fab_rise_time + 12 * FAB_PERIOD, 1'b1);
    add_transfer(1'b0, REG_CONFIG, 32'h0, fab_rise_time + 12 * FAB_PERIOD, 1'b1);
    end_time = fab_rise_time + 36 * FAB_PERIOD;
  endtask

  // The sequence as found: clk_core's first rise after the race edge is 900 ps after it, and only the
  // ahb_hresetn wire to u_fab_reset_sync is slow
  task automatic group_found();
    for (int p = 0; p < 2; p++) begin
      for (longint delay = 950; delay >= 850; delay -= 100) begin
        clear_scenario();
        core_period = period_choice(p);
        core_phase = (RACE_EDGE * FAB_PERIOD + 900) % core_period;
        wire_fab_reset = delay;
        plan_race(-20);
        scenario = $sformatf("a core %0d wire %0d", core_period, delay);
        run_scenario();
      end
    end
  endtask

  // The same race over clock phases, fall times and wires. The wire and the late stage apply to the two
  // synchronizers that tell each side about the other's reset; the core's own reset and the toggles are
  // fast, which is the worse case.
  task automatic group_race();
    for (int p = 0; p < 2; p++) begin
      core_period = period_choice(p);
      for (int late = 0; late < 2; late++) begin
        for (int w = 0; w < 5; w++) begin
          for (int f = 0; f < 8; f++) begin
            for (longint phase = 0; phase < core_period; phase += 25) begin
              clear_scenario();
              core_phase = phase;
              wire_fab_reset = wire_choice(w);
              wire_core_reset_fab = wire_choice(w);
              late_fab_reset = late;
              late_core_reset_fab = late;
              plan_race(fall_choice(f));
              scenario = $sformatf("b core %0d phase %0d wire %0d late %0d fall %0d", core_period, phase,
                                   wire_choice(w), late, fall_choice(f));
              run_scenario();
            end
          end
        end
      end
    end
  endtask

  // The mirror: ahb_hresetn alone from fab edge 28, released just after fab edge 40, with a write in the
  // first cycle after the release, while rst_core_n falls near the release
  localparam int MIRROR_EDGE = 40;

  task automatic group_mirror(longint phase_step);
    longint release_time;
    longint core_fall_time;
    longint after;
    release_time = MIRROR_EDGE * FAB_PERIOD + RELEASE_DELAY;
    for (int p = 0; p < 2; p++) begin
      core_period = period_choice(p);
      for (int late = 0; late < 2; late++) begin
        for (int w = 0; w < 5; w++) begin
          for (longint offset = -5000; offset <= 7500; offset += offset < 2500 ? 250 : 500) begin
            for (longint phase = 0; phase < core_period; phase += phase_step) begin
              clear_scenario();
              core_phase = phase;
              wire_fab_reset = wire_choice(w);
              wire_core_reset_fab = wire_choice(w);
              late_fab_reset = late;
              late_core_reset_fab = late;
              add_fab_pulse(28 * FAB_PERIOD + 600, release_time);
              core_fall_time = MIRROR_EDGE * FAB_PERIOD + offset;
              add_core_pulse(core_fall_time, core_fall_time + RESET_MIN + 300);
              add_transfer(1'b1, REG_CTRL, 32'h1, 16 * FAB_PERIOD, 1'b1);
              add_transfer(1'b1, REG_CONFIG, 32'h0000_0005, MIRROR_EDGE * FAB_PERIOD, 1'b0);
              after = core_fall_time + RESET_MIN + 300 + 12 * FAB_PERIOD;
              add_transfer(1'b1, REG_CONFIG, 32'h0000_0203, after, 1'b1);
              add_transfer(1'b0, REG_CONFIG, 32'h0, after, 1'b1);
              end_time = after + 24 * FAB_PERIOD;
              taken_plan = 1;
              taken_edge = MIRROR_EDGE + 1;
              scenario = $sformatf("c core %0d phase %0d wire %0d late %0d fall %0d", core_period, phase,
                                   wire_choice(w), late, offset);
              run_scenario();
            end
          end
        end
      end
    end
  endtask

  // Random overlaps of both resets, each at least the minimum length, under random traffic
  function automatic longint random_wire();
    int choice;
    choice = below(6);
    return choice < 5 ? wire_choice(choice) : below(1001);
  endfunction

  task automatic group_random(int iterations);
    longint base;
    longint last;
    longint length;
    longint fall;
    longint rise;
    int events;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      clear_scenario();
      core_period = below(2) == 0 ? 1000 : 908;
      core_phase = below(FAB_PERIOD);
      wire_core_reset = random_wire();
      wire_core_reset_fab = random_wire();
      wire_fab_reset = random_wire();
      wire_request = random_wire();
      wire_acknowledge = random_wire();
      late_core_reset = below(3) == 0;
      late_core_reset_fab = below(3) == 0;
      late_fab_reset = below(3) == 0;
      late_request = below(3) == 0;
      late_acknowledge = below(3) == 0;
      power_core_rise = power_fab_rise + below(4000);

      // Each event is a core reset, an AHB reset or both, the AHB reset starting within 12 ns of the core
      // reset's start or end. The next event starts 20 to 40 ns after the last release, so its AHB reset can
      // start 8 ns after it.
      base = 24 * FAB_PERIOD + below(5000);
      events = 1 + below(3);
      last = base;
      for (int e = 0; e < events; e++) begin
        int kind;
        longint core_end;
        kind = below(4);
        core_end = base;
        if (kind != 1) begin
          length = below(4) == 0 ? RESET_MIN : RESET_MIN + below(15000);
          add_core_pulse(base, base + length);
          core_end = base + length;
          last = core_end;
        end
        if (kind != 0) begin
          if (kind == 1) begin
            fall = base;
          end else if (below(2) == 0) begin
            fall = base + longint'(below(24001)) - 12000;
          end else begin
            fall = core_end + longint'(below(24001)) - 12000;
          end
          length = below(4) == 0 ? RESET_MIN : RESET_MIN + below(15000);
          rise = fab_release(fall + length);
          add_fab_pulse(fall, rise);
          if (rise > last) begin
            last = rise;
          end
        end
        base = last + RESET_MIN + below(20000);
      end

      random_until = last + 4 * FAB_PERIOD;
      add_transfer(1'b1, REG_CONFIG, random_next(), last + 16 * FAB_PERIOD, 1'b1);
      add_transfer(1'b0, REG_CONFIG, 32'h0, last + 16 * FAB_PERIOD, 1'b1);
      end_time = last + 50 * FAB_PERIOD;
      scenario = $sformatf("d iteration %0d", iteration);
      run_scenario();
    end
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  int    seed;
  int    iterations;
  int    mirror_step;
  string groups;

  task automatic report_group(string name);
    $display({"group %s: %0d scenarios, %0d with failures; %0d requests sent, %0d performs, %0d transfers OKAY, ",
              "%0d ERROR, %0d dropped"}, name, scenarios, failed_scenarios, count_sent, count_performed, count_okay,
             count_error, count_dropped);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 300;
    if (!$value$plusargs("mirror_step=%d", mirror_step)) mirror_step = 100;
    if (!$value$plusargs("groups=%s", groups)) groups = "abcd";
    random_state = seed == 0 ? 1 : seed;
    $display("mbd_ahb_reset_tb: seed %0d, %0d random iterations, groups %s", seed, iterations, groups);

    for (int g = 0; g < groups.len(); g++) begin
      case (groups[g])
        "a": group_found();
        "b": group_race();
        "c": group_mirror(mirror_step);
        "d": group_random(iterations);
        default: begin
          $display("FAIL bench setup: unknown group %s", groups.substr(g, g));
          failures++;
        end
      endcase
    end
    report_group(groups);

    $display("mbd_ahb_reset_tb: done, %0d scenarios, %0d failed checks in %0d scenarios", scenarios, failures,
             failed_scenarios);
    $finish;
  end

endmodule
