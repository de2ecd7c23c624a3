// Runs of the MBD testbench, included in mbd_tb

  // Ingest measurement over the workload window
  bit measure_on = 1'b0;
  longint measure_cycles = 0;
  longint measure_rows = 0;
  longint measure_dscs = 0;

  always @(posedge clk_core) begin
    if (measure_on) begin
      measure_cycles <= measure_cycles + 1;
      if (occ_valid) begin
        measure_rows <= measure_rows + 1;
      end
      if (dsc_valid) begin
        measure_dscs <= measure_dscs + 1;
      end
    end
  end

  function automatic real run_limit_ns(string name);
    case (name)
      "workload": return 60000.0;
      "decimation": return 400000.0;
      "post": return 300000.0;
      "sketch": return 900000.0;
      default: return 200000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "decimation": test_decimation();
      "post": test_post();
      "arm_phase": test_arm_phase();
      "broken_sweep": test_broken_sweep();
      "sweep_order": test_sweep_order();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "sketch": test_sketch();
      "random": test_random();
      default: fail_stop($sformatf("unknown test %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Streamed window, with the trigger injected into the running rows once armed
  // ------------------------------------------------------------------

  task automatic stream_window(int decim, int post, int trigger_row, logic [15:0] lanes, int sweeps_before,
                               longint limit_cycles, output header_t h);
    int frames_before;
    frames_before = frames_done;
    arm(decim, post);
    wait_state(S_ARMED, 400);
    inject_sweep = sweep_number + 1 + sweeps_before;
    inject_row = trigger_row;
    inject_lanes = lanes;
    inject_pending = 1'b1;
    wait_frames(frames_before + 1, limit_cycles);
    check_frame_shape(h);
  endtask

  // ------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    int unsigned flows [$];
    int trigger_queue;
    longint closing_cycle;
    longint first_counted;
    header_t h;
    longint expected_sum [int unsigned];
    int counted;
    int valid_entries;
    logic [63:0] beat;
    logic [63:0] expected_beat;
    int table_base;

    make_flows(TOP_ENTRIES, 1'b1, flows);
    trigger_queue = 16 * 3 + 9;
    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    ready_mode = READY_HIGH;
    dsc_queues = '{trigger_queue};
    dsc_flows = flows;
    dsc_percent = 100;
    dsc_burst_max = 6;
    dsc_record = 1'b1;
    dsc_on = 1'b1;
    row_record = 1'b1;
    row_stream_on = 1'b1;
    wait_core(40);

    // Arm, trigger, count, freeze and export, one row and one descriptor a cycle
    reg_write(REG_CONFIG, config_value(0, 127));
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_CTRL, 32'h1);
    measure_on = 1'b1;
    wait_state(S_ARMED, 200);
    inject_sweep = sweep_number + 2;
    inject_row = 3;
    inject_lanes = 16'(1) << 9;
    inject_pending = 1'b1;
    wait_frames(1, 20000);
    measure_on = 1'b0;
    $display("FIGURE ingest_rows_per_kcycle %0d", measure_rows * 1000 / measure_cycles);
    $display("FIGURE descriptors_per_kcycle %0d", measure_dscs * 1000 / measure_cycles);
    $display("FIGURE export_beats_per_kcycle %0d",
             longint'(last_frame.size()) * 1000 / (frame_last_cycle - frame_first_cycle + 1));
    $display("workload window: %0d cycles, %0d rows, %0d descriptors, %0d beats in %0d cycles", measure_cycles,
             measure_rows, measure_dscs, last_frame.size(), frame_last_cycle - frame_first_cycle + 1);
    wait_core(20);
    row_stream_on = 1'b0;
    dsc_on = 1'b0;

    // Header and samples
    check_frame_shape(h);
    if (check_fails(h.queue != trigger_queue || h.row != 3 || h.valid != 128 || h.decim != 0 || h.post != 127
                    || h.log_count != 512 || h.mask != 8'hFF)) begin
      fail($sformatf("workload header: queue %0d row %0d valid %0d log %0d mask %h", h.queue, h.row, h.valid,
                     h.log_count, h.mask));
    end
    if (check_fails(TOP_ENTRIES == 32 && last_frame.size() != 4641)) begin
      fail($sformatf("full frame has %0d beats, not 4641", last_frame.size()));
    end
    for (int k = 0; k < 128; k++) begin
      check_sample(k, inject_sweep_done + k, 8'hFF, "workload");
    end
    if (check_fails(frame_row(0, 3) !== inject_data)) begin
      fail("the trigger sample does not hold the trigger row");
    end

    // Counted descriptors are those on the pins from cycle c+4 to f+3
    closing_cycle = row_cycle_store[(inject_sweep_done + 127) * 8 + 7];
    first_counted = inject_cycle + 4;
    if (check_fails(!dsc_seen_hash.exists(first_counted - 1)
                    || dsc_seen_queue[first_counted - 1] != trigger_queue)) begin
      fail("no descriptor of the trigger queue in cycle c+3");
    end
    table_base = 1 + 32 * 128;
    counted = 0;
    for (longint c = first_counted; c <= closing_cycle + 3; c++) begin
      if (dsc_seen_hash.exists(c) && dsc_seen_queue[c] == trigger_queue) begin
        if (!expected_sum.exists(dsc_seen_hash[c])) begin
          expected_sum[dsc_seen_hash[c]] = 0;
        end
        expected_sum[dsc_seen_hash[c]] += longint'(dsc_seen_len[c]);
        if (counted < 512) begin
          beat = last_frame[table_base + TOP_ENTRIES + counted];
          expected_beat = {18'(c - first_counted), dsc_seen_len[c], dsc_seen_hash[c]};
          if (check_fails(beat !== expected_beat)) begin
            fail($sformatf("log entry %0d is %h, the descriptor of cycle %0d gives %h", counted, beat, c,
                           expected_beat));
          end
        end
        counted++;
      end
    end
    $display("workload: trigger row in cycle %0d, closing row in cycle %0d, %0d descriptors counted", inject_cycle,
             closing_cycle, counted);

    // Exact counts, since no two flows share a counter
    valid_entries = 0;
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      beat = last_frame[table_base + e];
      if (beat != 0) begin
        valid_entries++;
        if (check_fails(!expected_sum.exists(beat[63:32]))) begin
          fail($sformatf("table entry %0d has an unknown hash %h", e, beat[63:32]));
        end else if (check_fails(longint'(beat[31:0]) != expected_sum[beat[63:32]])) begin
          fail($sformatf("table entry %0d counts %0d for hash %h, %0d were sent", e, beat[31:0], beat[63:32],
                         expected_sum[beat[63:32]]));
        end
      end
    end
    if (check_fails(valid_entries != expected_sum.num())) begin
      fail($sformatf("%0d table entries for %0d counted flows", valid_entries, expected_sum.num()));
    end

    expect_read(REG_LOG_INFO, {16'(counted - 512), 6'd0, 10'd512}, 32'hFFFF_FFFF, "LOG_INFO after the workload");
    expect_read(REG_STATUS, {16'd0, 8'd128, 4'd0, 1'b1, 3'(S_DONE)}, 32'hFFFF_FFFF, "STATUS after the workload");
    expect_read(REG_TRIG_INFO, {8'hFF, 1'b0, 7'(h.slot), 5'd0, 3'd3, 1'b0, 7'(trigger_queue)}, 32'hFFFF_FFFF,
                "TRIG_INFO after the workload");
    expect_read(REG_IRQ_STATUS, 32'hF, 32'hFFFF_FFFF, "IRQ_STATUS after the workload");
  endtask

  // ------------------------------------------------------------------
  // Decimation 63, a crossing at each sweep phase and row position
  // ------------------------------------------------------------------

  task automatic test_decimation();
    int r;
    int lane;
    int unsigned flows [$];
    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'h3);
    ready_mode = READY_HIGH;
    make_flows(8, 1'b0, flows);
    dsc_flows = flows;
    dsc_percent = 40;
    dsc_on = 1'b1;
    for (int p = 0; p < 64; p++) begin
      for (int k = 0; k < 2; k++) begin
        r = (p + 4 * k + int'(seed)) % 8;
        lane = below(16);
        dsc_queues = '{16 * r + lane, below(128)};
        run_plain_window(63, 0, p, r, lane);
      end
    end

    // Decimated spacing after the trigger
    dsc_queues = '{16 * 4 + 5};
    run_plain_window(63, 3, 10, 4, 5);
  endtask

  // ------------------------------------------------------------------
  // Decimation 0 and 63 against POST 0 and 127
  // ------------------------------------------------------------------

  task automatic test_post();
    int unsigned flows [$];
    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    ready_mode = READY_HIGH;
    make_flows(40, 1'b0, flows);
    dsc_flows = flows;
    dsc_percent = 60;
    dsc_on = 1'b1;

    dsc_queues = '{16 * 4 + 2};
    run_plain_window(0, 0, 130, 4, 2);
    dsc_queues = '{16 * 0 + 11};
    run_plain_window(0, 127, 5, 0, 11);
    dsc_queues = '{16 * 6 + 3};
    run_plain_window(63, 0, 64, 6, 3);
    dsc_queues = '{16 * 1 + 14};
    run_plain_window(63, 0, 17, 1, 14);
    dsc_queues = '{16 * 7 + 0};
    run_plain_window(0, 0, 0, 7, 0);
    dsc_queues = '{16 * 2 + 6};
    run_plain_window(63, 1, 0, 2, 6);
    dsc_queues = '{16 * 5 + 8};
    run_plain_window(63, 127, 40, 5, 8);
  endtask

  // ------------------------------------------------------------------
  // An arm at each row phase, with content from before the arm
  // ------------------------------------------------------------------

  task automatic test_arm_phase();
    int unsigned flows [$];
    logic [7:0] phases;
    int phase;
    int frames_before;
    header_t h;
    bit clean;
    logic [63:0] beat;
    int windows;

    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    ready_mode = READY_HIGH;
    make_flows(12, 1'b0, flows);
    dsc_flows = flows;
    dsc_percent = 50;
    dsc_queues = '{below(128)};
    dsc_on = 1'b1;
    row_idle_percent = 8;
    row_break_percent = 3;
    row_stream_on = 1'b1;
    phases = '0;
    windows = 0;

    while (phases != 8'hFF && windows < 120) begin
      clean = windows % 2 == 1;
      windows++;
      row_garbage = 1'b1;
      wait_core(8 + below(24));
      frames_before = frames_done;
      phase = -1;
      fork
        arm(below(3), below(3));
        begin
          // Rows change from garbage to clean data shortly before the
          // clearing ends, so no clean-window row can carry garbage.
          while (!(model.state == 3'(S_CLEARING) && model.clear_count >= 116)) begin
            @(negedge clk_core);
          end
          row_garbage = !clean;
          while (model.state != 3'(S_ARMED)) begin
            @(negedge clk_core);
          end
          while (phase < 0) begin
            if (model.stage_valid[4]) begin
              phase = int'(model.stage_row[4]);
            end
            @(negedge clk_core);
          end
        end
      join
      wait_state(S_ARMED, 400);
      inject_sweep = sweep_number + 1 + below(3);
      inject_row = below(8);
      inject_lanes = 16'(1) << below(16);
      dsc_queues = '{16 * inject_row + $clog2(inject_lanes), below(128)};
      inject_pending = 1'b1;
      wait_frames(frames_before + 1, 20000);
      check_frame_shape(h);
      if (clean) begin
        phases[phase] = 1'b1;
        for (int n = 1; n <= 32 * h.valid; n++) begin
          beat = last_frame[n];
          for (int i = 0; i < 4; i++) begin
            if (check_fails(beat[16 * i +: 16] == GARBAGE || beat[16 * i +: 16] == (GARBAGE | 16'h8000))) begin
              fail($sformatf("frame after an arm at row phase %0d carries content from before the arm", phase));
              break;
            end
          end
        end
      end
    end
    $display("arm_phase: %0d windows, first armed row phases covered %b", windows, phases);
    if (check_fails(phases != 8'hFF)) begin
      fail("not every row phase was reached at the arm");
    end
    stop_rows();
  endtask

  // ------------------------------------------------------------------
  // Broken trigger sweeps
  // ------------------------------------------------------------------

  task automatic send_sweeps(int count, output longint numbers [$]);
    longint number;
    numbers.delete();
    for (int s = 0; s < count; s++) begin
      send_sweep(-1, 16'd0, number);
      numbers.push_back(number);
    end
  endtask

  task automatic send_partial(int first, int last, int trigger_row, int lane, output logic [255:0] rows [8]);
    logic [255:0] data;
    for (int r = first; r <= last; r++) begin
      data = make_row(1'b0);
      if (r == trigger_row) begin
        data = raise_lanes(data, 16'(1) << lane);
        inject_cycle = core_cycle;
        inject_data = data;
      end
      rows[r] = data;
      drive_row(r, data);
    end
  endtask

  task automatic check_trigger_sample(int k, logic [255:0] rows [8], logic [7:0] mask, string what);
    for (int r = 0; r < 8; r++) begin
      if (check_fails(frame_row(k, r) !== (mask[r] ? rows[r] : 256'd0))) begin
        fail($sformatf("%s: trigger sample row %0d is wrong (mask %h)", what, r, mask));
        return;
      end
    end
  endtask

  // Cycles without a row, with index r and garbage on the row pins
  task automatic idle_pins(int n, int r);
    if (!at_core_negedge()) begin
      @(negedge clk_core);
    end
    occ_valid = 1'b0;
    occ_row = 3'(r);
    occ_data = {16{GARBAGE}};
    repeat (n) @(negedge clk_core);
  endtask

  // Sample k of the frame against rows given one by one
  task automatic check_sample_rows(int k, logic [255:0] rows [8], string what);
    for (int r = 0; r < 8; r++) begin
      if (check_fails(frame_row(k, r) !== rows[r])) begin
        fail($sformatf("%s: sample %0d row %0d is wrong", what, k, r));
        return;
      end
    end
  endtask

  task automatic broken_header(header_t h, int row, int mask, int valid, string what);
    if (check_fails(h.row != row || h.mask != mask || h.valid != valid)) begin
      fail($sformatf("%s: header row %0d mask %h valid %0d, expected row %0d mask %h valid %0d", what, h.row, h.mask,
                     h.valid, row, mask, valid));
    end
  endtask

  task automatic test_broken_sweep();
    int unsigned flows [$];
    longint earlier [$];
    longint later [$];
    logic [255:0] trigger_rows [8];
    logic [255:0] spare [8];
    logic [255:0] first_rows [8];
    logic [255:0] mixed [8];
    int frames_before;
    header_t h;

    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    ready_mode = READY_HIGH;
    make_flows(10, 1'b0, flows);
    dsc_flows = flows;
    dsc_percent = 50;
    dsc_on = 1'b1;

    // Trigger at row 2, then row 0 restarts the sweep
    dsc_queues = '{16 * 2 + 7};
    frames_before = frames_done;
    arm(63, 2);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(5, earlier);
    send_partial(0, 2, 2, 7, trigger_rows);
    send_sweeps(128, later);
    idle_core(4);
    wait_frames(frames_before + 1, 20000);
    check_frame_shape(h);
    broken_header(h, 2, 8'h07, 4, "row 2 broken by row 0");
    check_sample(0, earlier[0], 8'hFF, "row 2 broken by row 0");
    check_trigger_sample(1, trigger_rows, 8'h07, "row 2 broken by row 0");
    check_sample(2, later[63], 8'hFF, "row 2 broken by row 0");
    check_sample(3, later[127], 8'hFF, "row 2 broken by row 0");
    send_sweeps(1, later);

    // Run of rows 0, 1, 3, 4 and 5 with the trigger at row 5, broken by row 1.
    // Row 1 starts a run of rows 1 to 7 that the next row 0 makes whole.
    dsc_queues = '{16 * 5 + 1};
    frames_before = frames_done;
    arm(0, 1);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(3, earlier);
    send_partial(0, 1, -1, 0, first_rows);
    send_partial(3, 5, 5, 1, trigger_rows);
    trigger_rows[0] = first_rows[0];
    trigger_rows[1] = first_rows[1];
    send_partial(1, 7, -1, 0, spare);
    send_sweeps(1, later);
    idle_core(4);
    wait_frames(frames_before + 1, 20000);
    check_frame_shape(h);
    broken_header(h, 5, 8'h3B, 5, "row 5 broken by row 1");
    for (int k = 0; k < 3; k++) begin
      check_sample(k, earlier[k], 8'hFF, "row 5 broken by row 1");
    end
    check_trigger_sample(3, trigger_rows, 8'h3B, "row 5 broken by row 1");
    mixed = spare;
    mixed[0] = row_store[later[0] * 8];
    check_sample_rows(4, mixed, "row 5 broken by row 1, rows 1 to 7 made whole by row 0");
    send_sweeps(1, later);

    // Trigger at row 7 of a run of rows 0 to 3 and 5 to 7, which stays open
    // through idle cycles until row 4 makes it whole
    dsc_queues = '{16 * 7 + 12};
    frames_before = frames_done;
    arm(63, 0);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(1, earlier);
    send_partial(0, 3, -1, 0, spare);
    send_partial(5, 7, 7, 12, trigger_rows);
    idle_core(4);
    expect_read(REG_STATUS, {16'd0, 8'd1, 4'd0, 1'b1, 3'(S_POST)}, 32'hFFFF_FFFF, "row 7 of a run without row 4: STATUS");
    expect_read(REG_TRIG_INFO, {8'hEF, 1'b0, 7'd1, 5'd0, 3'd7, 1'b0, 7'(16 * 7 + 12)}, 32'hFFFF_FFFF,
                "row 7 of a run without row 4: TRIG_INFO");
    send_partial(4, 4, -1, 0, mixed);
    for (int r = 0; r < 4; r++) begin
      trigger_rows[r] = spare[r];
    end
    trigger_rows[4] = mixed[4];
    idle_core(4);
    wait_frames(frames_before + 1, 20000);
    check_frame_shape(h);
    broken_header(h, 7, 8'hFF, 2, "row 7 of a run made whole by row 4");
    check_sample(0, earlier[0], 8'hFF, "row 7 of a run made whole by row 4");
    check_trigger_sample(1, trigger_rows, 8'hFF, "row 7 of a run made whole by row 4");
    send_sweeps(1, later);

    // Full ring and POST 0, where the breaking row freezes the window and
    // must not reach the oldest sample in the next slot
    dsc_queues = '{16 * 2 + 0};
    frames_before = frames_done;
    arm(0, 0);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(130, earlier);
    send_partial(0, 2, 2, 0, trigger_rows);
    send_partial(0, 7, -1, 0, spare);
    idle_core(4);
    wait_frames(frames_before + 1, 40000);
    check_frame_shape(h);
    broken_header(h, 2, 8'h07, 128, "full ring, POST 0, row 2 broken by row 0");
    for (int k = 0; k < 127; k++) begin
      check_sample(k, earlier[k + 3], 8'hFF, "full ring, POST 0, row 2 broken by row 0");
    end
    check_trigger_sample(127, trigger_rows, 8'h07, "full ring, POST 0, row 2 broken by row 0");
    send_sweeps(1, later);

    // Trigger at row 4, then row 4 again, which starts a run of rows 4 to 7
    // that the next rows 0 to 3 make whole, so whole sweeps end at row 3 on
    dsc_queues = '{16 * 4 + 9};
    frames_before = frames_done;
    arm(63, 1);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(1, earlier);
    send_partial(0, 4, 4, 9, trigger_rows);
    send_partial(4, 7, -1, 0, spare);
    send_sweeps(64, later);
    idle_core(4);
    wait_frames(frames_before + 1, 20000);
    check_frame_shape(h);
    broken_header(h, 4, 8'h1F, 3, "row 4 repeated");
    check_sample(0, earlier[0], 8'hFF, "row 4 repeated");
    check_trigger_sample(1, trigger_rows, 8'h1F, "row 4 repeated");
    for (int r = 0; r < 8; r++) begin
      mixed[r] = row_store[(r < 4 ? later[63] : later[62]) * 8 + r];
    end
    check_sample_rows(2, mixed, "row 4 repeated, rows 4 to 7 and then 0 to 3");
    send_sweeps(1, later);

    // Trigger at row 0, idle cycles, then row 0 again
    dsc_queues = '{16 * 0 + 15};
    frames_before = frames_done;
    arm(0, 2);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(2, earlier);
    send_partial(0, 0, 0, 15, trigger_rows);
    idle_core(3);
    send_sweeps(2, later);
    idle_core(4);
    wait_frames(frames_before + 1, 20000);
    check_frame_shape(h);
    broken_header(h, 0, 8'h01, 5, "row 0 broken by row 0");
    check_trigger_sample(2, trigger_rows, 8'h01, "row 0 broken by row 0");
    check_sample(3, later[0], 8'hFF, "row 0 broken by row 0");
    check_sample(4, later[1], 8'hFF, "row 0 broken by row 0");
    send_sweeps(1, later);

    // Idle cycles inside the trigger sweep do not break it
    dsc_queues = '{16 * 5 + 4};
    frames_before = frames_done;
    arm(0, 1);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(1, earlier);
    send_partial(0, 5, 5, 4, trigger_rows);
    idle_core(3);
    send_partial(6, 7, -1, 0, spare);
    trigger_rows[6] = spare[6];
    trigger_rows[7] = spare[7];
    send_sweeps(1, later);
    idle_core(4);
    wait_frames(frames_before + 1, 20000);
    check_frame_shape(h);
    broken_header(h, 5, 8'hFF, 3, "idle cycles in the trigger sweep");
    check_trigger_sample(1, trigger_rows, 8'hFF, "idle cycles in the trigger sweep");
    send_sweeps(1, later);

    // Cycles without a row, with the sweep's missing index and garbage on the
    // row pins, end neither a sweep nor the trigger sweep
    dsc_queues = '{16 * 2 + 3};
    frames_before = frames_done;
    arm(0, 1);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweeps(1, earlier);
    send_partial(0, 6, -1, 0, first_rows);
    idle_pins(3, 7);
    send_partial(7, 7, -1, 0, spare);
    mixed = first_rows;
    mixed[7] = spare[7];
    send_partial(0, 6, 2, 3, trigger_rows);
    idle_pins(3, 7);
    send_partial(7, 7, -1, 0, spare);
    trigger_rows[7] = spare[7];
    send_sweeps(1, later);
    idle_core(4);
    wait_frames(frames_before + 1, 20000);
    check_frame_shape(h);
    broken_header(h, 2, 8'hFF, 4, "missing index on the pins without a row");
    check_sample(0, earlier[0], 8'hFF, "missing index on the pins without a row");
    check_sample_rows(1, mixed, "missing index on the pins without a row");
    check_trigger_sample(2, trigger_rows, 8'hFF, "missing index on the pins without a row");
    check_sample(3, later[0], 8'hFF, "missing index on the pins without a row");
    send_sweeps(1, later);

    hysteresis_per_row();

    // Rows in fixed orders other than 0 to 7, in this run since the bench has no run to spare
    test_sweep_order();
  endtask

  // With a falling threshold of 0 a raised lane stays high. The lane is raised
  // in every row but one before the arm, so in the armed sweep only that row
  // can cross, unless a write of another row reached its hysteresis bits.
  task automatic hysteresis_per_row();
    logic [255:0] data;
    int lane;
    int frames_before;
    longint start;
    longint number;
    header_t h;

    configure_crossings();
    send_sweep(-1, 16'd0, number);
    reg_write(REG_THRESH + 12'd4, {16'h0000, 16'h8000});
    for (int r = 0; r < 8; r++) begin
      lane = below(16);
      for (int k = 0; k < 8; k++) begin
        data = make_row(1'b0) | {16{16'h0101}};
        if (k != r) begin
          data = raise_lanes(data, 16'(1) << lane);
        end
        drive_row(k, data);
      end

      frames_before = frames_done;
      arm(0, 0);
      wait_state(S_ARMED, 200);
      @(negedge clk_core);
      for (int k = 0; k < 8; k++) begin
        drive_row(k, raise_lanes(make_row(1'b0) | {16{16'h0101}}, 16'(1) << lane));
      end
      expect_read(REG_TRIG_INFO, {21'd0, 3'(r), 1'b0, 7'(16 * r + lane)}, 32'h0000_077F,
                  $sformatf("only queue %0d could cross, TRIG_INFO", 16 * r + lane));
      idle_core(4);
      start = core_cycle;
      while (frames_done == frames_before && core_cycle - start < 2000) begin
        @(negedge clk_core);
      end
      if (check_fails(frames_done == frames_before)) begin
        fail($sformatf("queue %0d crossed with its hysteresis bit clear and did not trigger", 16 * r + lane));
        reg_write(REG_CTRL, 32'h2);
      end else begin
        check_frame_shape(h);
        if (check_fails(h.row != r || h.queue != 16 * r + lane)) begin
          fail($sformatf("only queue %0d could cross, the header gives queue %0d", 16 * r + lane, h.queue));
        end
      end

      // Lower the lane in every row
      for (int k = 0; k < 8; k++) begin
        data = make_row(1'b0);
        data[16 * lane +: 16] = 16'd0;
        drive_row(k, data);
      end
    end
    configure_crossings();
  endtask

  // ------------------------------------------------------------------
  // Rows in fixed orders other than 0 to 7
  // ------------------------------------------------------------------

  // A row in every core cycle while order_on is set, with its index taken in
  // turn from order_now. At row order_switch_at (a count of rows) the order
  // becomes order_then, from its first index. Every occupancy is below 0x40,
  // the first order_zero_rows rows are all 0, and at row order_raise_at lane
  // order_raise_lane goes to 0x8000 or above. Each row is logged, and so is the
  // model's state in each cycle.
  bit order_on = 1'b0;
  int order_now [8];
  int order_then [8];
  int order_position = 0;
  longint order_switch_at = -1;
  longint order_raise_at = -1;
  int order_raise_lane = 0;
  int order_zero_rows = 0;
  int order_row_log [$];
  logic [255:0] order_data_log [$];
  longint order_cycle_log [$];
  logic [2:0] order_state_log [longint];

  typedef logic [7:0][255:0] sweep_rows_t;

  function automatic logic [255:0] small_row();
    logic [255:0] data;
    for (int i = 0; i < 16; i++) begin
      row_random = xorshift(row_random);
      data[16 * i +: 16] = 16'(row_random % 32'h40);
    end
    return data;
  endfunction

  always @(negedge clk_core) begin
    logic [255:0] data;
    int n;
    if (order_on) begin
      order_state_log[core_cycle] = model.state;
      n = order_row_log.size();
      if (n == order_switch_at) begin
        order_now = order_then;
        order_position = 0;
      end
      data = small_row();
      if (order_zero_rows > 0) begin
        data = '0;
        order_zero_rows--;
      end
      if (n == order_raise_at) begin
        row_random = xorshift(row_random);
        data[16 * order_raise_lane +: 16] = 16'h8000 | 16'(row_random % 32'h8000);
      end
      occ_valid = 1'b1;
      occ_row = 3'(order_now[order_position]);
      occ_data = data;
      order_row_log.push_back(order_now[order_position]);
      order_data_log.push_back(data);
      order_cycle_log.push_back(core_cycle);
      order_position = (order_position + 1) % 8;
      rows_sent++;
    end
  end

  task automatic order_stop();
    order_on = 1'b0;
    @(negedge clk_core);
    occ_valid = 1'b0;
  endtask

  // The window from the specification's rule, over the logged rows from the
  // window's first row start, with the crossing at logged row raised: every
  // kept sample oldest first (rows outside a trigger sample's mask 0), with
  // its mask, the index of the trigger sample among them, and the logged row
  // that closes the window, -1 while the log does not reach it yet.
  task automatic order_plan(int start, int raised, int decim, int post, output sweep_rows_t kept_rows [$],
                            output logic [7:0] kept_masks [$], output int trigger_sample, output int closing);
    sweep_rows_t rows;
    sweep_rows_t masked;
    logic [7:0] mask;
    int phase;
    int after;
    int r;
    bit open;
    bit closed;
    bit take;
    kept_rows.delete();
    kept_masks.delete();
    trigger_sample = -1;
    closing = -1;
    rows = '0;
    mask = '0;
    phase = 0;
    after = 0;
    open = 1'b0;
    closed = 1'b0;
    for (int i = start; i < order_row_log.size() && closing < 0; i++) begin
      r = order_row_log[i];

      // A row whose index the sweep holds breaks it; an open trigger sweep is closed
      if (mask[r]) begin
        if (open) begin
          for (int k = 0; k < 8; k++) begin
            masked[k] = mask[k] ? rows[k] : 256'd0;
          end
          kept_rows.push_back(masked);
          kept_masks.push_back(mask);
          open = 1'b0;
          closed = 1'b1;
          phase = (decim == 0) ? 0 : 1;
          if (post == 0) begin
            closing = i;
            break;
          end
        end
        mask = '0;
      end
      rows[r] = order_data_log[i];
      mask[r] = 1'b1;
      if (i == raised) begin
        open = 1'b1;
        trigger_sample = kept_rows.size();
      end

      // The row that makes the sweep whole ends it
      if (mask == 8'hFF) begin
        if (open) begin
          kept_rows.push_back(rows);
          kept_masks.push_back(mask);
          open = 1'b0;
          closed = 1'b1;
          phase = (decim == 0) ? 0 : 1;
          if (post == 0) begin
            closing = i;
          end
        end else begin
          take = phase == 0;
          if (take) begin
            kept_rows.push_back(rows);
            kept_masks.push_back(mask);
          end
          phase = (phase == decim) ? 0 : phase + 1;
          if (take && closed) begin
            after++;
            if (after == post) begin
              closing = i;
            end
          end
        end
        mask = '0;
      end
    end
  endtask

  // One window in fixed orders: the rows run in order first, which becomes
  // order second at row switch_offset of the window (none when negative), and
  // the lane crosses at row trigger_offset of the window. The frame is checked
  // against the plan above, sample by sample.
  task automatic order_window(int first [8], int second [8], int switch_offset, int trigger_offset, int lane, int decim,
                              int post, string what);
    sweep_rows_t kept_rows [$];
    logic [7:0] kept_masks [$];
    int trigger_sample;
    int closing;
    int from;
    int start;
    int raised;
    int trigger_row;
    int valid;
    int oldest;
    int frames_before;
    longint limit;
    logic [31:0] data;
    logic [255:0] expected;
    header_t h;

    // The first order from its first index, then rows of zeros, which clear
    // every hysteresis bit, so the raised lane is the only crossing
    order_then = first;
    order_switch_at = order_row_log.size() + 2;
    wait_core(4);
    order_zero_rows = 8;
    wait_core(12);

    // The window starts at the first row 0 whose stage 4 falls in the armed state
    frames_before = frames_done;
    arm(decim, post);
    from = order_row_log.size();
    limit = core_cycle + 400;
    while (!(model.started && model.state == 3'(S_ARMED)) && core_cycle < limit) begin
      @(negedge clk_core);
    end
    start = -1;
    for (int i = from; i < order_row_log.size() && start < 0; i++) begin
      if (order_row_log[i] == 0 && order_state_log.exists(order_cycle_log[i] + 4)
          && order_state_log[order_cycle_log[i] + 4] == 3'(S_ARMED)) begin
        start = i;
      end
    end
    if (check_fails(start < 0)) begin
      fail($sformatf("%s: the window did not start", what));
      return;
    end
    order_then = second;
    order_raise_lane = lane;
    order_raise_at = start + trigger_offset;
    order_switch_at = (switch_offset < 0) ? -1 : start + switch_offset;
    if (check_fails(order_raise_at <= order_row_log.size() + 1
                    || (switch_offset >= 0 && order_switch_at <= order_row_log.size() + 1))) begin
      fail($sformatf("%s: the window started too late for its trigger or its change of order", what));
    end
    raised = int'(order_raise_at);

    // The window freezes at its closing row: frozen, with every kept sample counted
    closing = -1;
    limit = core_cycle + 20000;
    while (closing < 0 && core_cycle < limit) begin
      wait_core(8);
      if (order_row_log.size() > raised) begin
        order_plan(start, raised, decim, post, kept_rows, kept_masks, trigger_sample, closing);
      end
    end
    if (check_fails(closing < 0)) begin
      fail($sformatf("%s: the plan found no closing row", what));
      order_raise_at = -1;
      return;
    end
    order_raise_at = -1;
    valid = (kept_rows.size() > 128) ? 128 : kept_rows.size();
    oldest = kept_rows.size() - valid;
    trigger_row = order_row_log[raised];
    while (core_cycle < order_cycle_log[closing] + 6) begin
      @(negedge clk_core);
    end
    expect_read(REG_STATUS, {16'd0, 8'(valid), 4'd0, 1'b1, 3'(S_FROZEN)}, 32'hFFFF_FFFF,
                {what, ": STATUS after the closing row"});

    // The frame
    limit = core_cycle + 20000;
    while (frames_done == frames_before && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (check_fails(frames_done == frames_before)) begin
      reg_read(REG_STATUS, data);
      fail($sformatf("%s: no frame, STATUS %h", what, data));
      reg_write(REG_CTRL, 32'h2);
      return;
    end
    check_frame_shape(h);
    if (check_fails(h.queue != 16 * trigger_row + lane || h.row != trigger_row || h.slot != trigger_sample % 128
                    || h.valid != valid || h.decim != decim || h.post != post || h.log_count != 0
                    || h.mask != kept_masks[trigger_sample])) begin
      fail($sformatf("%s: header queue %0d row %0d slot %0d valid %0d decim %0d post %0d log %0d mask %h, expected queue %0d row %0d slot %0d valid %0d mask %h",
                     what, h.queue, h.row, h.slot, h.valid, h.decim, h.post, h.log_count, h.mask, 16 * trigger_row + lane,
                     trigger_row, trigger_sample % 128, valid, kept_masks[trigger_sample]));
    end
    if (check_fails(kept_masks[trigger_sample] == 8'hFF && h.mask != 8'hFF)) begin
      fail($sformatf("%s: the trigger sweep is whole, its row mask is %h", what, h.mask));
    end
    for (int k = 0; k < valid; k++) begin
      for (int r = 0; r < 8; r++) begin
        expected = kept_rows[oldest + k][r];
        if (check_fails(frame_row(k, r) !== expected)) begin
          fail($sformatf("%s: sample %0d of %0d row %0d differs", what, k, valid, r));
          break;
        end
      end
    end
    if (check_fails(frame_row(trigger_sample - oldest, trigger_row) !== order_data_log[raised])) begin
      fail($sformatf("%s: the trigger sample does not hold the row that crossed", what));
    end

    // Frozen from the closing row's decision edge, the first beat taken 6 cycles later
    if (check_fails(frame_first_cycle != order_cycle_log[closing] + 11)) begin
      fail($sformatf("%s: first beat in cycle %0d, the closing row was on the pins in cycle %0d", what,
                     frame_first_cycle, order_cycle_log[closing]));
    end
    expect_read(REG_STATUS, {16'd0, 8'(valid), 4'd0, 1'b1, 3'(S_DONE)}, 32'hFFFF_FFFF, {what, ": STATUS after the frame"});
    expect_read(REG_TRIG_INFO, {kept_masks[trigger_sample], 1'b0, 7'(trigger_sample % 128), 5'd0, 3'(trigger_row), 1'b0,
                                7'(16 * trigger_row + lane)}, 32'hFFFF_FFFF, {what, ": TRIG_INFO"});
    expect_read(REG_IRQ_STATUS, 32'h7, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
    $display("sweep_order: %s: window from cycle %0d, trigger row %0d at row %0d of the window, %0d samples kept, mask %h, closing row %0d in cycle %0d",
             what, order_cycle_log[start], trigger_row, raised - start, kept_rows.size(), kept_masks[trigger_sample],
             order_row_log[closing], order_cycle_log[closing]);
  endtask

  task automatic test_sweep_order();
    int even_odd [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
    int down [8] = '{7, 6, 5, 4, 3, 2, 1, 0};
    int pairs [8] = '{1, 0, 3, 2, 5, 4, 7, 6};

    for (int n = 0; n < 16; n++) begin
      reg_write(REG_MAP + 12'(4 * n), 32'h0);
    end
    for (int p = 0; p < 8; p++) begin
      reg_write(REG_THRESH + 12'(4 * p), 32'h000F_8000);
    end
    reg_write(REG_PROFILE_ENABLE, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    ready_mode = READY_HIGH;
    dsc_on = 1'b0;
    order_now = even_odd;
    order_position = 0;
    order_on = 1'b1;

    // One order for the whole window; the trigger after 12, 6, 13, 3 and 9
    // whole sweeps, at positions 5, 0, 7, 3 and 4 of its sweep. The order
    // changes once in four windows: in the trigger sweep, which breaks; in the
    // sweep after the trigger; and before the trigger, with DECIM 1. The
    // second window ends on a breaking row 5 with POST 0, so the run it leaves
    // holds a row that the next window's first sweep repeats.
    order_window(even_odd, even_odd, -1, 8 * 12 + 5, 9, 0, 3, "0,2,4,6,1,3,5,7, POST 3");
    order_window(pairs, down, 8 * 5 + 4, 8 * 5 + 2, 4, 0, 0, "1,0,3,2,5,4,7,6 then 7 down to 0 in the trigger sweep, POST 0");
    order_window(down, down, -1, 8 * 6 + 0, 2, 0, 0, "7 down to 0, POST 0, trigger on the sweep's row 0");
    order_window(pairs, pairs, -1, 8 * 13 + 7, 14, 2, 3, "1,0,3,2,5,4,7,6, DECIM 2, POST 3, trigger on the last row");
    order_window(even_odd, even_odd, -1, 8 * 3 + 3, 0, 0, 127, "0,2,4,6,1,3,5,7, POST 127, full ring");
    order_window(down, down, -1, 8 * 9 + 4, 7, 1, 2, "7 down to 0, DECIM 1, POST 2");
    order_window(even_odd, pairs, 8 * 6 + 3, 8 * 6 + 2, 5, 0, 2, "0,2,4,6,1,3,5,7 then 1,0,3,2,5,4,7,6 in the trigger sweep");
    order_window(down, pairs, 8 * 10 + 3, 8 * 9 + 4, 11, 1, 2, "7 down to 0 then 1,0,3,2,5,4,7,6 after the trigger sweep");
    order_window(down, even_odd, 8 * 4 + 5, 8 * 10 + 1, 12, 1, 1, "7 down to 0 then 0,2,4,6,1,3,5,7 before the trigger");
    order_stop();
    configure_crossings();
  endtask

  // ------------------------------------------------------------------
  // Reset helpers
  // ------------------------------------------------------------------

  localparam int RESET_CORE = 1;
  localparam int RESET_AHB = 2;
  localparam int RESET_BOTH = 3;

  // Resets at their minimum length, asserted from 4 fab cycles before an
  // address phase on. The AHB reset is released at a clk_fab falling edge
  // and followed at once by a write and a read.
  task automatic reset_during_access(int which, bit write, logic [11:0] addr, logic [31:0] value, int offset,
                                     bit fab_steps);
    logic [31:0] rdata;
    logic error;
    logic [31:0] probe;
    @(negedge clk_fab);
    fork
      begin
        repeat (4) @(negedge clk_fab);
        bus_time = $realtime;
        bus_access(write, addr, 3'd2, value, rdata, error);
      end
      begin
        if (fab_steps) begin
          repeat (offset) @(negedge clk_fab);
        end else begin
          repeat (offset) @(negedge clk_core);
        end
        if (which & RESET_CORE) begin
          rst_core_n = 1'b0;
        end
        if (which & RESET_AHB) begin
          ahb_hresetn = 1'b0;
        end
        #(RESET_MIN_NS + 0.001 * below(2500));
        if (which == RESET_CORE) begin
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end else begin
          if (which == RESET_BOTH && below(2) == 0) begin
            @(negedge clk_core);
            rst_core_n = 1'b1;
          end
          @(negedge clk_fab);
          ahb_hresetn = 1'b1;
        end
      end
    join
    if (which & RESET_AHB) begin
      // The access thread has ended during the reset, at a falling edge
      bus_time = $realtime;
      probe = rnd();
      reg_write(REG_IRQ_ENABLE, probe);
      reg_read(REG_IRQ_ENABLE, rdata);
      if (check_fails(which == RESET_AHB && rdata != (probe & 32'hF))) begin
        fail($sformatf("write and read in the first cycles after the AHB reset: read %h after writing %h", rdata, probe));
      end
      if (!rst_core_n) begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    end
    wait_core(12);
  endtask

  // Registers read back after a reset, compared by the model
  task automatic read_back();
    logic [31:0] data;
    reg_read(REG_CONFIG, data);
    reg_read(REG_IRQ_ENABLE, data);
    reg_read(REG_STATUS, data);
    reg_read(REG_MAP + 12'd20, data);
    reg_read(REG_THRESH + 12'd12, data);
  endtask

  task automatic round_trip_sweep(int which);
    logic [31:0] value;
    int last;
    last = 38;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < last; offset++) begin
        value = rnd();
        if (write == 0) begin
          reg_write(REG_IRQ_ENABLE, value);
          reg_write(REG_MAP + 12'd20, rnd());
        end
        reset_during_access(which, write[0], write ? REG_CONFIG : REG_MAP + 12'd20, value, offset, 1'b0);
        read_back();
      end
      for (int offset = 0; offset < 15; offset++) begin
        value = rnd();
        reset_during_access(which, write[0], write ? REG_THRESH + 12'd12 : REG_IRQ_ENABLE, value, offset, 1'b1);
        read_back();
      end
    end

    // An ARM in flight must land once or not at all
    for (int offset = 0; offset < last; offset += 2) begin
      reset_during_access(which, 1'b1, REG_CTRL, 32'h1, offset, 1'b0);
      read_back();
      reg_write(REG_CTRL, 32'h2);
    end
  endtask

  // A row and a descriptor in the last cycle of a core reset are ignored,
  // those in the first cycle after it are taken. The rows are 6 then 5, all
  // lanes above the zero thresholds, so only the taken row leaves its
  // hysteresis bits set.
  task automatic core_release_probe();
    logic [255:0] data;
    int frames_before;
    header_t h;
    longint number;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(RESET_MIN_NS + 0.5);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_core);
    dsc_valid = 1'b1;
    dsc_hash = rnd();
    dsc_queue = 7'(below(128));
    dsc_len = 14'(rnd());
    drive_row(6, make_row(1'b0) | {16{16'h0101}});
    data = make_row(1'b0) | {16{16'h0101}};
    occ_valid = 1'b1;
    occ_row = 3'd5;
    occ_data = data;
    dsc_hash = rnd();
    @(negedge clk_core);
    occ_valid = 1'b0;
    dsc_valid = 1'b0;

    // Every queue on profile 1, rising at 0x8000 and falling only at 0
    for (int n = 0; n < 16; n++) begin
      reg_write(REG_MAP + 12'(4 * n), 32'h1111_1111);
    end
    reg_write(REG_THRESH + 12'd4, {16'h0000, 16'h8000});
    reg_write(REG_PROFILE_ENABLE, 32'h2);
    frames_before = frames_done;
    arm(0, 0);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    for (int r = 0; r < 8; r++) begin
      data = make_row(1'b0) | {16{16'h0101}};
      if (r == 5 || r == 6) begin
        data = data | {16{16'h8000}};
      end
      drive_row(r, data);
    end
    idle_core(4);
    wait_frames(frames_before + 1, 4000);
    check_frame_shape(h);
    if (check_fails(h.row != 6)) begin
      fail($sformatf("rows at the core reset release: trigger row %0d, expected 6", h.row));
    end
    configure_crossings();
    send_sweep(-1, 16'd0, number);
  endtask

  // A window with a few flows right after a reset shows no entry that no
  // descriptor made
  task automatic phantom_window(string what);
    int unsigned flows [$];
    configure_crossings();
    make_flows(3, 1'b0, flows);
    dsc_flows = flows;
    dsc_queues = '{16 * 6 + 2};
    dsc_percent = 30;
    dsc_on = 1'b1;
    ready_mode = READY_HIGH;
    run_plain_window(0, 2, 1, 6, 2);
    check_table_hashes(flows, what);
    dsc_on = 1'b0;
  endtask

  // A window in a random state, then the reset
  task automatic reset_in_traffic(int which, int target_state);
    int unsigned flows [$];
    logic [31:0] data;
    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    make_flows(20, 1'b0, flows);
    dsc_flows = flows;
    dsc_queues = '{16 * 3 + 3, below(128)};
    dsc_percent = 80;
    dsc_on = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    row_idle_percent = 5;
    row_break_percent = 1;
    row_stream_on = 1'b1;
    arm(below(2), 10 + below(20));
    if (target_state >= S_ARMED) begin
      wait_state(S_ARMED, 200);
    end
    if (target_state >= S_POST) begin
      inject_sweep = sweep_number + 1;
      inject_row = 3;
      inject_lanes = 16'(1) << 3;
      inject_pending = 1'b1;
      while (model.state != 3'(target_state) && model.state != 3'(S_DONE)) begin
        @(negedge clk_core);
      end
    end
    wait_core(below(target_state == S_FROZEN ? 800 : 60));
    fork
      begin
        reg_read(REG_STATUS, data);
        reg_read(REG_LOG_INFO, data);
      end
      begin
        @(negedge clk_core);
        if (which & RESET_CORE) begin
          rst_core_n = 1'b0;
        end
        if (which & RESET_AHB) begin
          ahb_hresetn = 1'b0;
        end
        #(RESET_MIN_NS + 0.001 * below(5000));
        if (which & RESET_CORE) begin
          @(negedge clk_core);
          rst_core_n = 1'b1;
        end
        if (which & RESET_AHB) begin
          @(negedge clk_fab);
          ahb_hresetn = 1'b1;
          bus_time = $realtime;
        end
      end
    join
    if (which & RESET_AHB) begin
      if (bus_time != $realtime) begin
        @(negedge clk_fab);
        bus_time = $realtime;
      end
      reg_write(REG_IRQ_ENABLE, 32'h5);
      reg_read(REG_IRQ_ENABLE, data);
    end
    wait_core(200);
    stop_rows();
    dsc_on = 1'b0;
    if (which == RESET_AHB) begin
      // The core kept running, so the window is ended first
      reg_write(REG_CTRL, 32'h2);
      while (model.state == 3'(S_FROZEN)) begin
        ready_mode = READY_HIGH;
        @(negedge clk_core);
      end
    end
    read_back();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic toggle_parity_check();
    int state;
    // The ARM before the core reset leaves the request toggle at 1, then at 0
    for (int parity = 0; parity < 2; parity++) begin
      if (model.request_toggle != parity[0]) begin
        reg_write(REG_IRQ_ENABLE, 32'h0);
      end
      reg_write(REG_CTRL, 32'h1);
      wait_core(4 + below(20));
      pulse_core_reset(RESET_MIN_NS + 0.001 * below(3000));
      wait_core(40);
      read_state(state);
      if (check_fails(state != S_IDLE)) begin
        fail($sformatf("an ARM was repeated after a core reset with the request toggle at %0d", 1 - parity));
      end
    end
  endtask

  // With test_mode high the core reset reaches both domains straight from its
  // pin. The pins are steady when test_mode switches and every transfer starts
  // well after a reset edge, so the model's synchronized view still agrees.
  task automatic test_mode_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_core(10);
    @(negedge clk_fab);
    test_mode = 1'b1;
    repeat (4) @(negedge clk_fab);
    bus_time = $realtime;
    bus_access(1'b0, REG_ID, 3'd2, 32'd0, data, error);
    if (check_fails(error || data != {16'h4D42, 8'd1, 8'(TOP_ENTRIES)})) begin
      fail($sformatf("test mode, rst_core_n high: ID read gave error %0d and %h", error, data));
    end
    value = config_value(1 + below(63), 1 + below(127));
    reg_write(REG_CONFIG, value);
    expect_read(REG_CONFIG, value, 32'hFFFF_FFFF, "CONFIG written in test mode");

    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_fab);
    bus_time = $realtime;
    bus_access(1'b0, REG_ID, 3'd2, 32'd0, data, error);
    if (check_fails(!error)) begin
      fail("test mode, rst_core_n low: a read was not answered with ERROR");
    end
    #(RESET_MIN_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core(12);
    expect_read(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after a core reset in test mode");
    repeat (2) @(negedge clk_fab);
    test_mode = 1'b0;
    wait_core(4);
  endtask

  task automatic test_reset_core();
    phantom_window("first window after power-on");
    round_trip_sweep(RESET_CORE);
    toggle_parity_check();
    test_mode_core_reset();
    core_release_probe();
    for (int target = S_CLEARING; target <= S_FROZEN; target++) begin
      reset_in_traffic(RESET_CORE, target);
      phantom_window("window after a core reset");
    end
  endtask

  task automatic ahb_reset_after_toggle();
    logic [31:0] data;
    logic error;
    // The AHB reset falls 0 to 7 core cycles after the edge that changes the
    // request toggle, so that for some delay the fab reset comes before the
    // core performs the request and the core has not yet seen the reset.
    for (int delay = 0; delay < 8; delay++) begin
      for (int target = 0; target < 2; target++) begin
        reg_write(REG_MAP + 12'd20, 32'h1111_1111);
        reg_write(REG_CONFIG, 32'h0);
        reg_read(REG_MAP + 12'd20, data);
        fork
          begin
            if (target == 0) begin
              bus_access(1'b1, REG_MAP + 12'd20, 3'd2, 32'h7654_3210, data, error);
            end else begin
              bus_access(1'b1, REG_CTRL, 3'd2, 32'h1, data, error);
            end
          end
          begin
            @(negedge clk_fab);
            @(negedge clk_fab);
            @(posedge clk_fab);
            // Just after the edge, where the pin would race the fab registers
            #(ps_to_ns(after_fab_edge_ps()));
            repeat (delay) @(negedge clk_core);
            ahb_hresetn = 1'b0;
            #(RESET_MIN_NS);
            @(negedge clk_fab);
            ahb_hresetn = 1'b1;
          end
        join
        wait_core(10);
        for (int n = 0; n < 16; n++) begin
          reg_read(REG_MAP + 12'(4 * n), data);
        end
        reg_read(REG_CONFIG, data);
        reg_read(REG_ID, data);
        reg_read(REG_STATUS, data);
        reg_write(REG_CTRL, 32'h2);
      end
    end
  endtask

  task automatic test_reset_ahb();
    round_trip_sweep(RESET_AHB);
    ahb_reset_after_toggle();
    for (int target = S_CLEARING; target <= S_FROZEN; target++) begin
      reset_in_traffic(RESET_AHB, target);
    end
  endtask

  task automatic test_reset_both();
    round_trip_sweep(RESET_BOTH);
    for (int k = 0; k < 8; k++) begin
      reset_in_traffic(RESET_BOTH, S_CLEARING + below(4));
      if (k % 2 == 0) begin
        phantom_window("window after both resets");
      end
    end
    core_release_probe();

    // The two resets overlapping in either order
    for (int k = 0; k < 12; k++) begin
      fork
        pulse_core_reset(RESET_MIN_NS + 0.001 * below(8000));
        begin
          #(0.001 * below(15000));
          pulse_ahb_reset(RESET_MIN_NS + 0.001 * below(8000));
        end
      join
      wait_core(10);
      read_back();
    end
  endtask

  // ------------------------------------------------------------------
  // Backpressure
  // ------------------------------------------------------------------

  task automatic test_backpressure();
    int unsigned flows [$];
    header_t h;
    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    make_flows(48, 1'b0, flows);
    dsc_flows = flows;
    dsc_percent = 90;
    dsc_on = 1'b1;
    row_stream_on = 1'b1;

    // Full frame at half rate
    dsc_queues = '{16 * 1 + 1};
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    stream_window(0, 127, 1, 16'h0002, 1, 30000, h);

    // Ready low through the freeze, then bursts, so the credit limits the issue
    dsc_queues = '{16 * 2 + 2};
    ready_mode = READY_HIGH;
    fork
      stream_window(1, 6, 2, 16'h0004, 2, 20000, h);
      begin
        while (model.state != 3'(S_POST)) begin
          @(negedge clk_core);
        end
        ready_mode = READY_LOW;
        while (model.state != 3'(S_FROZEN)) begin
          @(negedge clk_core);
        end
        wait_core(60);
        ready_mode = READY_BURSTS;
        wait_core(100);
        ready_mode = READY_HIGH;
      end
    join

    // Bursts, sparse ready and single-cycle stalls
    dsc_queues = '{16 * 4 + 0};
    ready_mode = READY_BURSTS;
    stream_window(2, 20, 4, 16'h0001, 1, 30000, h);
    dsc_queues = '{16 * 7 + 15};
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    stream_window(0, 4, 7, 16'h8000, 3, 30000, h);
    dsc_queues = '{16 * 0 + 8};
    ready_percent = 90;
    stream_window(3, 9, 0, 16'h0100, 0, 30000, h);
    stop_rows();
  endtask

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  task automatic check_reset_values(string what);
    expect_read(REG_ID, {16'h4D42, 8'd1, 8'(TOP_ENTRIES)}, 32'hFFFF_FFFF, {what, " ID"});
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, " CTRL"});
    expect_read(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, {what, " CONFIG"});
    expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " STATUS"});
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_ENABLE"});
    expect_read(REG_TRIG_INFO, 32'h0, 32'hFFFF_FFFF, {what, " TRIG_INFO"});
    expect_read(REG_LOG_INFO, 32'h0, 32'hFFFF_FFFF, {what, " LOG_INFO"});
    for (int n = 0; n < 16; n++) begin
      expect_read(REG_MAP + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, {what, " MAP"});
    end
    for (int p = 0; p < 8; p++) begin
      expect_read(REG_THRESH + 12'(4 * p), 32'h0, 32'hFFFF_FFFF, {what, " THRESH"});
    end
    expect_read(REG_PROFILE_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, " PROFILE_ENABLE"});
  endtask

  task automatic control_in_state(logic [31:0] value, int expected, string what);
    int state;
    reg_write(REG_CTRL, value);
    read_state(state);
    if (check_fails(state != expected)) begin
      fail($sformatf("CTRL %h %s: state %0d, expected %0d", value, what, state, expected));
    end
  endtask

  // A write to IRQ_STATUS that lands at the edge of a setting event
  task automatic clear_at_event(int bit_index);
    logic [31:0] data;
    logic error;
    fork
      bus_access(1'b1, REG_IRQ_STATUS, 3'd2, 32'hF, data, error);
      begin
        // The request reaches R1 one cycle before the write lands
        while (model.request_r1 == model.request_r2) begin
          @(negedge clk_core);
        end
        // Export done is set two edges after the cycle of the last
        // handshake, and log overflow two edges after the cycle of its
        // descriptor, so either event starts in this cycle
        if (bit_index == 2) begin
          ready_mode = READY_MANUAL;
          exp_ready = 1'b1;
        end else begin
          dsc_valid = 1'b1;
          dsc_queue = model.trig_queue;
          dsc_hash = 32'hC0FF_EE00;
          dsc_len = 14'd77;
        end
        @(negedge clk_core);
        dsc_valid = 1'b0;
        if (check_fails(model.request_r2 == model.request_d
                        || !(bit_index == 2 ? model.done_pending : model.dsc_s_valid && model.dropped == 0))) begin
          fail($sformatf("the IRQ_STATUS clear did not land at the edge that sets bit %0d", bit_index));
        end
      end
    join
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    int state;
    int frames_before;
    header_t h;
    longint number;
    int unsigned flows [$];

    // Reset values, then every word address written and read
    check_reset_values("after power-on");
    for (int a = 0; a < 4096; a += 4) begin
      value = rnd();
      if (a == int'(REG_CTRL)) begin
        value[1:0] = 2'b00;
      end
      reg_write(12'(a), value);
    end
    for (int a = 0; a < 4096; a += 4) begin
      reg_read(12'(a), data);
      if ((a >= 'h20 && a < 'h100) || (a >= 'h140 && a < 'h200) || a >= 'h224) begin
        if (check_fails(data != 0)) begin
          fail($sformatf("unmapped address %h reads %h", a, data));
        end
      end
    end
    for (int n = 0; n < 16; n++) begin
      value = rnd();
      reg_write(REG_MAP + 12'(4 * n), value);
      expect_read(REG_MAP + 12'(4 * n), value & 32'h7777_7777, 32'hFFFF_FFFF, "MAP read back");
    end
    for (int p = 0; p < 8; p++) begin
      value = rnd();
      reg_write(REG_THRESH + 12'(4 * p), value);
      expect_read(REG_THRESH + 12'(4 * p), value, 32'hFFFF_FFFF, "THRESH read back");
    end
    value = rnd();
    reg_write(REG_CONFIG, value);
    expect_read(REG_CONFIG, value & 32'h7F3F, 32'hFFFF_FFFF, "CONFIG read back");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE read back");
    reg_write(REG_PROFILE_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_PROFILE_ENABLE, 32'hFF, 32'hFFFF_FFFF, "PROFILE_ENABLE read back");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_TRIG_INFO, 32'hFFFF_FFFF);
    reg_write(REG_LOG_INFO, 32'hFFFF_FFFF);
    expect_read(REG_ID, {16'h4D42, 8'd1, 8'(TOP_ENTRIES)}, 32'hFFFF_FFFF, "ID after a write");
    expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    expect_read(REG_TRIG_INFO, 32'h0, 32'hFFFF_FFFF, "TRIG_INFO after a write");

    // Non-word accesses get the two-cycle ERROR and have no effect
    reg_write(REG_CONFIG, 32'h0000_0A05);
    for (int size = 0; size < 8; size++) begin
      for (int low = 0; low < 4; low++) begin
        if (size == 2 && low == 0) begin
          continue;
        end
        bus_access(1'b1, REG_CONFIG + 12'(low), 3'(size), 32'hFFFF_FFFF, data, error);
        if (check_fails(!error)) begin
          fail($sformatf("write of size %0d at offset %0d was not answered with ERROR", size, low));
        end
        bus_access(1'b0, REG_CONFIG + 12'(low), 3'(size), 32'h0, data, error);
        if (check_fails(!error || data != 0)) begin
          fail($sformatf("read of size %0d at offset %0d: error %0d data %h", size, low, error, data));
        end
        bus_access(1'b1, REG_CTRL + 12'(low), 3'(size), 32'h1, data, error);
      end
    end
    expect_read(REG_CONFIG, 32'h0000_0A05, 32'hFFFF_FFFF, "CONFIG after non-word writes");
    read_state(state);
    if (check_fails(state != S_IDLE)) begin
      fail("a non-word write to CTRL armed the block");
    end

    // Bus cycles that are not transfers
    hready_low = 1'b1;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CONFIG;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    hready_low = 1'b0;
    ahb_htrans = 2'b01;
    ahb_hwdata = 32'h0;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    bus_time = $realtime;
    expect_read(REG_CONFIG, 32'h0000_0A05, 32'hFFFF_FFFF, "CONFIG after bus cycles without a transfer");
    bus_access(1'b1, REG_CONFIG, 3'd2, 32'h0000_0302, data, error);
    expect_read(REG_CONFIG, 32'h0000_0302, 32'hFFFF_FFFF, "CONFIG after a write");

    // ARM and DISARM in every state
    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    make_flows(6, 1'b0, flows);
    dsc_flows = flows;
    dsc_queues = '{16 * 1 + 3};
    dsc_percent = 100;
    dsc_on = 1'b1;
    ready_mode = READY_HIGH;
    control_in_state(32'h2, S_IDLE, "in idle");
    control_in_state(32'h0, S_IDLE, "in idle");
    control_in_state(32'h1, S_CLEARING, "in idle");
    control_in_state(32'h1, S_CLEARING, "in clearing");
    control_in_state(32'h2, S_IDLE, "in clearing");
    control_in_state(32'h3, S_CLEARING, "in idle");
    control_in_state(32'h3, S_IDLE, "in clearing");
    control_in_state(32'h1, S_CLEARING, "in idle");
    wait_state(S_ARMED, 200);
    control_in_state(32'h1, S_ARMED, "in armed");
    @(negedge clk_core);
    send_sweep(-1, 16'd0, number);
    expect_read(REG_STATUS, {16'd0, 8'd1, 4'd0, 1'b1, 3'(S_ARMED)}, 32'hFFFF_FFFF, "STATUS after one sweep");
    control_in_state(32'h2, S_IDLE, "in armed");
    expect_read(REG_STATUS, {16'd0, 8'd1, 4'd0, 1'b0, 3'(S_IDLE)}, 32'hFFFF_FFFF, "STATUS after a disarm");

    // ARM has no effect in post-trigger, and DISARM sends no frame
    frames_before = frames_done;
    control_in_state(32'h1, S_CLEARING, "in idle");
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweep(2, 16'h0008, number);
    send_sweep(-1, 16'd0, number);
    control_in_state(32'h1, S_POST, "in post-trigger");
    expect_read(REG_TRIG_INFO, {8'hFF, 1'b0, 7'd0, 5'd0, 3'd2, 1'b0, 7'd35}, 32'hFFFF_FFFF, "TRIG_INFO");
    control_in_state(32'h3, S_IDLE, "in post-trigger");
    wait_core(100);
    if (check_fails(frames_done != frames_before)) begin
      fail("a frame was sent after a disarm");
    end
    expect_read(REG_TRIG_INFO, {8'hFF, 1'b0, 7'd0, 5'd0, 3'd2, 1'b0, 7'd35}, 32'hFFFF_FFFF, "TRIG_INFO after a disarm");

    // Neither bit has an effect while the frozen export is held
    frames_before = frames_done;
    reg_write(REG_CONFIG, config_value(0, 1));
    control_in_state(32'h1, S_CLEARING, "in idle");
    expect_read(REG_TRIG_INFO, 32'h0, 32'hFFFF_FFFF, "TRIG_INFO after an arm");
    expect_read(REG_LOG_INFO, 32'h0, 32'hFFFF_FFFF, "LOG_INFO after an arm");
    wait_state(S_ARMED, 200);
    ready_mode = READY_LOW;
    @(negedge clk_core);
    send_sweep(6, 16'h0100, number);
    send_sweep(-1, 16'd0, number);
    control_in_state(32'h1, S_FROZEN, "in frozen");
    control_in_state(32'h2, S_FROZEN, "in frozen");
    control_in_state(32'h3, S_FROZEN, "in frozen");
    ready_mode = READY_HIGH;
    wait_frames(frames_before + 1, 4000);
    control_in_state(32'h2, S_DONE, "in done");
    control_in_state(32'h3, S_CLEARING, "in done");
    control_in_state(32'h2, S_IDLE, "in clearing");

    // CONFIG written while a window runs applies to the next one
    reg_write(REG_CONFIG, config_value(1, 2));
    control_in_state(32'h1, S_CLEARING, "in idle");
    reg_write(REG_CONFIG, config_value(3, 4));
    wait_state(S_ARMED, 200);
    frames_before = frames_done;
    @(negedge clk_core);
    send_sweep(0, 16'h0001, number);
    repeat (2 * 3) send_sweep(-1, 16'd0, number);
    wait_frames(frames_before + 1, 4000);
    check_frame_shape(h);
    if (check_fails(h.decim != 1 || h.post != 2)) begin
      fail($sformatf("header decim %0d post %0d, the arm copied 1 and 2", h.decim, h.post));
    end
    send_sweep(-1, 16'd0, number);

    // Each interrupt status bit set by its event and cleared by a write of one
    make_flows(4, 1'b0, flows);
    dsc_flows = flows;
    dsc_queues = '{16 * 5 + 5};
    dsc_percent = 100;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    frames_before = frames_done;
    arm(0, 70);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweep(5, 16'h0020, number);
    repeat (70) send_sweep(-1, 16'd0, number);
    wait_frames(frames_before + 1, 8000);
    expect_read(REG_IRQ_STATUS, 32'hF, 32'hFFFF_FFFF, "IRQ_STATUS after a window with a log overflow");
    for (int b = 0; b < 4; b++) begin
      reg_write(REG_IRQ_ENABLE, 32'(1) << b);
      wait_core(12);
      reg_write(REG_IRQ_STATUS, 32'(1) << b);
      wait_core(12);
    end
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the clears");
    send_sweep(-1, 16'd0, number);

    // Export done at the edge of the clear
    reg_write(REG_IRQ_ENABLE, 32'hF);
    dsc_on = 1'b0;
    frames_before = frames_done;
    arm(0, 0);
    wait_state(S_ARMED, 200);
    ready_mode = READY_MANUAL;
    exp_ready = 1'b1;
    @(negedge clk_core);
    send_sweep(1, 16'h0002, number);
    while (!(model.beats_issued == model.frame_total && model.beats_taken == model.frame_total - 1
             && model.frame_open && model.exp_valid)) begin
      @(negedge clk_core);
    end
    exp_ready = 1'b0;
    clear_at_event(2);
    wait_frames(frames_before + 1, 200);
    ready_mode = READY_HIGH;
    expect_read(REG_IRQ_STATUS, 32'h4, 32'h4, "export done set at the edge of its clear");
    send_sweep(-1, 16'd0, number);

    // Log overflow at the edge of the clear
    frames_before = frames_done;
    dsc_queues = '{16 * 4 + 4};
    arm(0, 1);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweep(4, 16'h0010, number);
    dsc_on = 1'b1;
    while (model.log_count < 480) begin
      @(negedge clk_core);
    end
    dsc_on = 1'b0;
    wait_core(8);
    while (model.log_count < 512) begin
      drive_descriptor(32'hBEEF_0000 + 32'(model.log_count), 16 * 4 + 4, 3);
      wait_core(4);
    end
    clear_at_event(3);
    wait_core(10);
    expect_read(REG_IRQ_STATUS, 32'h8, 32'h8, "log overflow set at the edge of its clear");
    expect_read(REG_LOG_INFO, {16'd1, 6'd0, 10'd512}, 32'hFFFF_FFFF, "LOG_INFO with one dropped descriptor");
    send_sweep(-1, 16'd0, number);
    wait_frames(frames_before + 1, 4000);
    reg_write(REG_IRQ_STATUS, 32'hF);

    // Disarm around the grant edge and the freeze edge
    registers_disarm_race();

    // Configuration writes while rows flow
    registers_live_config();
  endtask

  task automatic registers_disarm_race();
    logic [31:0] data;
    logic error;
    longint number;
    longint landing;
    int grant_hits;
    int freeze_hits;
    grant_hits = 0;
    freeze_hits = 0;
    for (int offset = 0; offset < 24; offset++) begin
      for (int freeze = 0; freeze < 2; freeze++) begin
        arm(0, 0);
        wait_state(S_ARMED, 200);
        @(negedge clk_core);

        // The disarm's address phase starts at the first fab falling edge after
        // 8 core cycles. The rows are held back by as many cycles as it lands
        // after cycle 15 from here, so that offset 8 lands it with row 3 at
        // stage 4 (the grant edge) and offset 4 with row 7 there (the freeze).
        landing = performed_in(fab_fall_after(now_ps() + 16 * core_half_ps)) - core_cycle;
        fork
          begin
            repeat (8) @(negedge clk_core);
            bus_access(1'b1, REG_CTRL, 3'd2, 32'h2, data, error);
          end
          begin
            repeat (offset + landing - 15) @(negedge clk_core);
            send_sweep(freeze ? 6 : 3, 16'h0040, number);
          end
          begin
            while (model.request_r2 == model.request_d) begin
              @(negedge clk_core);
            end
            if (model.stage_valid[4] && freeze && model.state == 3'(S_POST) && model.stage_row[4] == 7) begin
              freeze_hits++;
            end
            if (model.stage_valid[4] && !freeze && model.state == 3'(S_ARMED) && model.stage_row[4] == 3) begin
              grant_hits++;
            end
          end
        join
        wait_core(20);
        reg_read(REG_STATUS, data);
        reg_read(REG_TRIG_INFO, data);
        reg_read(REG_IRQ_STATUS, data);
        reg_write(REG_CTRL, 32'h2);
        if (model.state == 3'(S_FROZEN)) begin
          wait_frames(frames_done + 1, 4000);
        end
        reg_write(REG_IRQ_STATUS, 32'hF);
        send_sweep(-1, 16'd0, number);
      end
    end
    $display("registers: %0d disarms landed on a grant edge, %0d on a freeze edge", grant_hits, freeze_hits);
    if (check_fails(grant_hits == 0 || freeze_hits == 0)) begin
      fail("no disarm met a grant or no disarm met a freeze");
    end
  endtask

  // MAP, THRESH and PROFILE_ENABLE written in random cycles while lanes cross
  task automatic registers_live_config();
    logic [31:0] data;
    ready_mode = READY_HIGH;
    row_idle_percent = 10;
    row_break_percent = 2;
    row_stream_on = 1'b1;
    for (int w = 0; w < 6; w++) begin
      reg_write(REG_PROFILE_ENABLE, 32'h0);
      for (int p = 0; p < 8; p++) begin
        reg_write(REG_THRESH + 12'(4 * p), {16'(16'h2000 + 16'(below(16'h2000))), 16'(16'h6000 + 16'(below(16'h2000)))});
      end
      arm(below(2), below(3));
      wait_state(S_ARMED, 200);
      while (model.state == 3'(S_ARMED)) begin
        case (below(3))
          0: reg_write(REG_MAP + 12'(4 * below(16)), rnd());
          1: reg_write(REG_THRESH + 12'(4 * below(8)), {16'(16'h2000 + 16'(below(16'h2000))), 16'(16'h6000 + 16'(below(16'h2000)))});
          default: reg_write(REG_PROFILE_ENABLE, 32'(1) << below(8));
        endcase
      end
      reg_read(REG_TRIG_INFO, data);
      while (model.state != 3'(S_DONE) && model.state != 3'(S_IDLE)) begin
        @(negedge clk_core);
      end
      reg_read(REG_STATUS, data);
    end
    stop_rows();
  endtask

  // ------------------------------------------------------------------
  // Sketch and table
  // ------------------------------------------------------------------

  task automatic drive_descriptor(logic [31:0] hash, int queue, int len);
    if (!at_core_negedge()) begin
      @(negedge clk_core);
    end
    dsc_valid = 1'b1;
    dsc_hash = hash;
    dsc_queue = 7'(queue);
    dsc_len = 14'(len);
    @(negedge clk_core);
    dsc_valid = 1'b0;
  endtask

  // Hashes from a few byte values, so that flows share counters in every row
  task automatic make_crowded_flows(int count, output int unsigned flows [$]);
    int unsigned hash;
    bit seen;
    flows.delete();
    while (flows.size() < count) begin
      hash = {8'(below(2)), 8'(below(3)), 8'(below(2)), 8'(below(6))};
      seen = 1'b0;
      foreach (flows[k]) begin
        seen = seen | (flows[k] == hash);
      end
      if (!seen) begin
        flows.push_back(hash);
      end
    end
  endtask

  task automatic test_sketch();
    int unsigned flows [$];
    int unsigned fresh [$];
    int frames_before;
    header_t h;
    longint number;
    int queue;
    logic [63:0] beat;
    bit seen [4];

    phantom_window("first window after power-on");
    configure_crossings();
    reg_write(REG_IRQ_ENABLE, 32'hF);
    ready_mode = READY_HIGH;

    // Shared counters, back to back and at every spacing up to 6 cycles
    for (int w = 0; w < 4; w++) begin
      make_crowded_flows(20 + 10 * w, flows);
      dsc_flows = flows;
      queue = 16 * w + 3;
      dsc_queues = '{queue};
      dsc_percent = (w == 0) ? 100 : 60 + 10 * w;
      dsc_burst_max = (w % 2 == 0) ? 8 : 1;
      dsc_small_len = (w == 3) ? 3 : 0;
      dsc_on = 1'b1;
      run_plain_window(0, 40 + 20 * w, 1, w, 3);
      dsc_on = 1'b0;
    end
    dsc_small_len = 0;
    dsc_burst_max = 4;

    // Full table of small counts, then misses one cycle apart
    make_flows(TOP_ENTRIES + 4, 1'b1, flows);
    queue = 16 * 2 + 5;
    frames_before = frames_done;
    arm(0, 1);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweep(2, 16'h0020, number);
    idle_core(4);
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      drive_descriptor(flows[e], queue, 10 + e);
      idle_core(below(3));
    end
    idle_core(8);
    for (int k = 0; k < 4; k++) begin
      drive_descriptor(flows[TOP_ENTRIES + k], queue, 1000 + k);
    end
    idle_core(8);
    drive_descriptor(flows[0], queue, 0);
    drive_descriptor(flows[1], queue, 16383);
    drive_descriptor(flows[1], (queue + 1) % 128, 5000);
    idle_core(8);
    send_sweep(-1, 16'd0, number);
    wait_frames(frames_before + 1, 4000);
    check_frame_shape(h);
    for (int k = 0; k < 4; k++) begin
      seen[k] = 1'b0;
    end
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      beat = last_frame[1 + 32 * h.valid + e];
      for (int k = 0; k < 4; k++) begin
        seen[k] = seen[k] | (beat[63:32] == flows[TOP_ENTRIES + k]);
      end
    end
    if (check_fails(seen[0] || seen[1] || seen[2] || !seen[3])) begin
      fail($sformatf("four misses one cycle apart: only the last should hold the entry, seen %b%b%b%b", seen[3],
                     seen[2], seen[1], seen[0]));
    end

    // Random replacement with more flows than entries
    for (int w = 0; w < 3; w++) begin
      make_flows(TOP_ENTRIES * (2 + w), 1'b0, flows);
      dsc_flows = flows;
      queue = 16 * (4 + w) + 9;
      dsc_queues = '{queue, queue, queue, below(128)};
      dsc_percent = 100;
      dsc_burst_max = 1 + 3 * w;
      dsc_on = 1'b1;
      run_plain_window(0, 60, 0, 4 + w, 9);
      dsc_on = 1'b0;
    end

    // Dropped count up to saturation
    sketch_long_window();

    // Each row's counter alone as the estimate, in two windows
    sketch_row_minimum();
  endtask

  function automatic bit index_used(int unsigned hash, int row, int unsigned flows [$]);
    foreach (flows[k]) begin
      if (sketch_index(flows[k], row) == sketch_index(hash, row)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // For each sketch row and each half of its words, one target flow has a
  // counter in that row shared with no other flow, and a helper flow adds to
  // the target's counter in each other row. The estimate of the target is then
  // its counter in that row alone, and the table shows every bit of it. The
  // counters are read back from the macro at every step, since each target
  // comes round once in 8 cycles, beyond the forwarding distance.
  task automatic sketch_row_minimum();
    int unsigned targets [$];
    int target_row [$];
    int unsigned helpers [$];
    int unsigned flows [$];
    int unsigned hash;
    bit clash;
    logic [7:0] index;
    longint remaining [8];
    bit more;
    longint total;
    int len;
    int frames_before;
    longint number;
    header_t h;
    logic [63:0] beat;
    bit found;
    int queue;

    for (int i = 0; i < 4; i++) begin
      for (int half = 0; half < 2; half++) begin
        do begin
          hash = rnd();
          index = sketch_index(hash, i);
          clash = index[0] != half[0] || index_used(hash, i, flows);
          foreach (targets[k]) begin
            clash = clash | (sketch_index(hash, target_row[k]) == sketch_index(targets[k], target_row[k]));
          end
        end while (clash);
        targets.push_back(hash);
        target_row.push_back(i);
        flows.push_back(hash);
        for (int j = 0; j < 4; j++) begin
          if (j == i) begin
            continue;
          end
          do begin
            hash = rnd();
            clash = sketch_index(hash, j) != sketch_index(targets[targets.size() - 1], j);
            foreach (targets[k]) begin
              clash = clash | (sketch_index(hash, target_row[k]) == sketch_index(targets[k], target_row[k]));
            end
          end while (clash);
          helpers.push_back(hash);
          flows.push_back(hash);
        end
      end
    end

    queue = 16 * 6 + 6;
    for (int window = 0; window < 2; window++) begin
      // All ones in 25 bits first, so a bit that clearing misses shows next time
      total = (window == 0) ? 64'h1FF_FFFF : 64'(1 + below(1 << 20));
      frames_before = frames_done;
      arm(0, 1);
      wait_state(S_ARMED, 200);
      @(negedge clk_core);
      send_sweep(6, 16'h0040, number);
      idle_core(4);
      foreach (helpers[k]) begin
        drive_descriptor(helpers[k], queue, 16383);
      end
      foreach (targets[k]) begin
        remaining[k] = total;
      end
      do begin
        more = 1'b0;
        foreach (targets[k]) begin
          if (remaining[k] > 16383) begin
            len = 8192 + below(8192);
          end else begin
            len = int'(remaining[k]);
          end
          remaining[k] -= len;
          more = more | (remaining[k] > 0);
          drive_descriptor(targets[k], queue, len);
        end
      end while (more);
      idle_core(8);
      send_sweep(-1, 16'd0, number);
      wait_frames(frames_before + 1, 8000);
      check_frame_shape(h);
      foreach (targets[k]) begin
        found = 1'b0;
        for (int e = 0; e < TOP_ENTRIES; e++) begin
          beat = last_frame[1 + 32 * h.valid + e];
          if (beat[63:32] == targets[k]) begin
            found = 1'b1;
            if (check_fails(longint'(beat[31:0]) != total)) begin
              fail($sformatf("flow %h alone in sketch row %0d word half %0d: table count %h, %h were sent", targets[k],
                             target_row[k], sketch_index(targets[k], target_row[k]) % 2, beat[31:0], total));
            end
          end
        end
        if (check_fails(!found)) begin
          fail($sformatf("flow %h alone in sketch row %0d is not in the table", targets[k], target_row[k]));
        end
      end
    end
  endtask

  // The window stays in post-trigger while no sweep completes
  task automatic sketch_long_window();
    int unsigned flows [$];
    int frames_before;
    longint number;
    logic [31:0] data;
    int queue;
    make_flows(40, 1'b0, flows);
    dsc_flows = flows;
    queue = 16 * 6 + 6;
    dsc_queues = '{queue};
    dsc_percent = 100;
    dsc_burst_max = 16;
    frames_before = frames_done;
    arm(0, 1);
    wait_state(S_ARMED, 200);
    @(negedge clk_core);
    send_sweep(6, 16'h0040, number);

    // Half the log early, then a quiet stretch, so the rest saturate their offset
    dsc_on = 1'b1;
    while (model.log_count < 256) begin
      @(negedge clk_core);
    end
    dsc_on = 1'b0;
    wait_core(262200);
    dsc_on = 1'b1;
    while (model.dropped < 65535) begin
      wait_core(1000);
    end
    wait_core(100);
    dsc_on = 1'b0;
    reg_read(REG_LOG_INFO, data);
    if (check_fails(data != {16'hFFFF, 6'd0, 10'd512})) begin
      fail($sformatf("LOG_INFO %h after more than 66,047 counted descriptors", data));
    end
    send_sweep(-1, 16'd0, number);
    wait_frames(frames_before + 1, 8000);
    if (check_fails(last_frame[last_frame.size() - 1][63:46] != 18'h3FFFF
                    || last_frame[last_frame.size() - 512][63:46] > 18'd512)) begin
      fail("log offsets do not run from the trigger and saturate at 262,143");
    end
  endtask

  // ------------------------------------------------------------------
  // Random mixture
  // ------------------------------------------------------------------

  task automatic test_random();
    int unsigned flows [$];
    logic [31:0] data;
    int action;
    int trigger_queue;
    int reset_kind;
    longint start;

    make_flows(60, 1'b0, flows);
    dsc_flows = flows;
    dsc_queues = '{below(128)};
    dsc_percent = 70;
    dsc_on = 1'b1;
    row_idle_percent = 10;
    row_break_percent = 2;
    row_stream_on = 1'b1;
    for (int w = 0; w < 40; w++) begin
      if (model.state == 3'(S_IDLE) || w % 6 == 0) begin
        for (int n = 0; n < 16; n++) begin
          reg_write(REG_MAP + 12'(4 * n), rnd());
        end
        for (int p = 0; p < 8; p++) begin
          reg_write(REG_THRESH + 12'(4 * p), {16'(below(16'h5000)), 16'(16'h5000 + 16'(below(16'h3000)))});
        end
        reg_write(REG_PROFILE_ENABLE, rnd() | (32'(1) << below(8)));
        reg_write(REG_IRQ_ENABLE, rnd());
      end
      case (below(4))
        0: ready_mode = READY_HIGH;
        1: ready_mode = READY_BURSTS;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 20 + below(80);
        end
      endcase
      arm((below(5) == 0) ? 63 : below(4), below(8));
      trigger_queue = -1;
      start = core_cycle;
      while (model.state != 3'(S_DONE) && model.state != 3'(S_IDLE) && core_cycle - start < 8000) begin
        action = below(20);
        if (action == 0) begin
          reg_write(REG_THRESH + 12'(4 * below(8)), {16'(below(16'h5000)), 16'(16'h5000 + 16'(below(16'h3000)))});
        end else if (action == 1) begin
          reg_write(REG_IRQ_STATUS, rnd());
        end else if (action == 2 && below(8) == 0) begin
          reg_write(REG_CTRL, 32'h2);
        end else if (action == 3) begin
          reg_write(REG_PROFILE_ENABLE, rnd() | (32'(1) << below(8)));
        end else if (action < 10) begin
          reg_read(REG_TRIG_INFO, data);
          if (trigger_queue < 0 && data != 0) begin
            trigger_queue = int'(data[6:0]);
            dsc_queues = '{trigger_queue, trigger_queue, below(128)};
          end
        end else if (action < 14) begin
          reg_read(REG_STATUS, data);
        end else if (action < 16) begin
          reg_read(REG_LOG_INFO, data);
        end else begin
          wait_core(below(200));
        end
      end
      if (model.state != 3'(S_DONE) && model.state != 3'(S_IDLE)) begin
        reg_write(REG_CTRL, 32'h2);
        ready_mode = READY_HIGH;
        while (model.state == 3'(S_FROZEN)) begin
          @(negedge clk_core);
        end
      end

      // An occasional reset between or across windows
      if (w % 5 == 4) begin
        reset_kind = 1 + below(3);
        if (reset_kind == RESET_CORE) begin
          pulse_core_reset(RESET_MIN_NS + 0.001 * below(10000));
        end else if (reset_kind == RESET_AHB) begin
          pulse_ahb_reset(RESET_MIN_NS + 0.001 * below(10000));
          bus_time = $realtime;
          reg_read(REG_STATUS, data);
        end else begin
          fork
            pulse_core_reset(RESET_MIN_NS + 0.001 * below(10000));
            pulse_ahb_reset(RESET_MIN_NS + 0.001 * below(10000));
          join
        end
        wait_core(10);
      end
    end
    stop_rows();
    dsc_on = 1'b0;
  endtask
