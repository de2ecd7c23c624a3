// Reference model of the microburst detector, cycle by cycle at its ports
module mbd_model #(
  parameter int TOP_ENTRIES = 32
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         occ_valid,
  input  logic [2:0]   occ_row,
  input  logic [255:0] occ_data,
  input  logic         dsc_valid,
  input  logic [31:0]  dsc_hash,
  input  logic [6:0]   dsc_queue,
  input  logic [13:0]  dsc_len,
  output logic         exp_valid,
  output logic         exp_last,
  output logic [63:0]  exp_data,
  input  logic         exp_ready,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq
);

  // State codes as read in STATUS
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEARING = 3'd1;
  localparam logic [2:0] ARMED = 3'd2;
  localparam logic [2:0] POST_TRIGGER = 3'd3;
  localparam logic [2:0] FROZEN = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  localparam int CLEAR_CYCLES = 128;
  localparam int SLOTS = 128;
  localparam int LOG_ENTRIES = 512;
  localparam int CREDITS = 8;
  localparam int READ_LATENCY = 6;
  localparam int OFFSET_MAX = 262143;
  localparam int DROPPED_MAX = 65535;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_TRIG_INFO = 12'h018;
  localparam logic [11:0] ADDR_LOG_INFO = 12'h01C;
  localparam logic [11:0] ADDR_PROFILE_ENABLE = 12'h220;

  // Fab-side transfer phases
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_SEND,
    BUS_WAIT,
    BUS_OKAY,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_phase_t;

  // ------------------------------------------------------------------
  // Signals that cross between the domains
  // ------------------------------------------------------------------

  logic        request_toggle;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] holding;
  logic        irq_core;

  // ------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------

  // Synchronizers, toggle sampling and edge detector
  logic core_reset_s1;
  logic core_reset_s2;
  logic fab_reset_s1;
  logic fab_reset_s2;
  logic request_r1;
  logic request_r2;
  logic request_d;

  longint unsigned core_cycle = 0;
  logic done_pending;

  // Registers
  logic [2:0]  state;
  logic        started;
  logic [5:0]  config_decim;
  logic [6:0]  config_post;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [31:0] map_reg [16];
  logic [31:0] thresh_reg [8];
  logic [7:0]  profile_enable;
  logic [6:0]  trig_queue;
  logic [2:0]  trig_row;
  logic [6:0]  trig_slot;
  logic [7:0]  trig_mask;
  int          log_count;
  int          dropped;
  int          valid_samples;
  int          clear_count;

  // Row path
  logic        hysteresis [128];
  int          rr_pointer;
  logic        stage_valid [1:4];
  logic [2:0]  stage_row [1:4];
  logic [255:0] stage_data [1:4];
  logic [2:0]  stage_profile [1:4][16];
  logic [15:0] stage_eligible [1:4];

  // Window
  int          decim;
  int          post;
  int          pointer;
  int          phase;
  int          kept_after_trigger;
  logic        trigger_open;
  logic        run_active;
  logic [7:0]  run_mask;
  logic [255:0] run_rows [8];

  // A sweep is copied into its slot only when it closes as a kept sample, so
  // the frame shows each sample as it was kept and never a row written later.
  logic [255:0] sample_rows [SLOTS][8];
  longint unsigned first_post_cycle;

  // Descriptors, sketch and table
  logic        dsc_s_valid;
  logic [31:0] dsc_s_hash;
  logic [6:0]  dsc_s_queue;
  logic [13:0] dsc_s_len;
  logic [31:0] sketch [4][256];
  logic [31:0] log_hash [LOG_ENTRIES];
  logic [13:0] log_len [LOG_ENTRIES];
  logic [17:0] log_offset [LOG_ENTRIES];
  logic        table_valid [TOP_ENTRIES];
  logic [31:0] table_hash [TOP_ENTRIES];
  logic [31:0] table_count [TOP_ENTRIES];
  int          candidate_index [4];
  logic [31:0] candidate_key [4];
  logic        update_valid [1:4];
  logic [31:0] update_hash [1:4];
  logic [31:0] update_estimate [1:4];

  // Export
  logic        frame_open;
  int          frame_pointer;
  int          frame_valid;
  int          frame_total;
  int          beats_issued;
  int          beats_taken;
  logic [63:0] beat_data [16];
  longint unsigned beat_ready_cycle [16];

  function automatic logic [7:0] rotl8(logic [7:0] value, int amount);
    logic [15:0] doubled;
    doubled = {value, value} << (amount % 8);
    return doubled[15:8];
  endfunction

  function automatic logic [7:0] sketch_index(logic [31:0] hash, int i);
    return hash[7:0] ^ rotl8(hash[15:8], i) ^ rotl8(hash[23:16], (2 * i) % 8) ^ rotl8(hash[31:24], (3 * i) % 8);
  endfunction

  function automatic logic [31:0] read_register(logic [11:0] addr);
    logic [31:0] value;
    value = '0;
    if (addr == ADDR_ID) begin
      value = {16'h4D42, 8'd1, 8'(TOP_ENTRIES)};
    end else if (addr == ADDR_CONFIG) begin
      value = {17'd0, config_post, 2'd0, config_decim};
    end else if (addr == ADDR_STATUS) begin
      value = {16'd0, 8'(valid_samples), 4'd0, started, state};
    end else if (addr == ADDR_IRQ_STATUS) begin
      value = {28'd0, irq_status};
    end else if (addr == ADDR_IRQ_ENABLE) begin
      value = {28'd0, irq_enable};
    end else if (addr == ADDR_TRIG_INFO) begin
      value = {trig_mask, 1'b0, trig_slot, 5'd0, trig_row, 1'b0, trig_queue};
    end else if (addr == ADDR_LOG_INFO) begin
      value = {16'(dropped), 6'd0, 10'(log_count)};
    end else if (addr >= 12'h100 && addr < 12'h140) begin
      value = map_reg[addr[5:2]];
    end else if (addr >= 12'h200 && addr < 12'h220) begin
      value = thresh_reg[addr[4:2]];
    end else if (addr == ADDR_PROFILE_ENABLE) begin
      value = {24'd0, profile_enable};
    end
    return value;
  endfunction

  function automatic logic [63:0] frame_beat(int n);
    int k;
    int slot;
    int row;
    int part;
    int entry;
    if (n == 0) begin
      return {2'd0, trig_mask, 6'(TOP_ENTRIES), 10'(log_count), 7'(post), 6'(decim), 8'(frame_valid), trig_slot, trig_row, trig_queue};
    end
    n = n - 1;
    if (n < 32 * frame_valid) begin
      k = n / 32;
      slot = (frame_pointer - frame_valid + k + SLOTS) % SLOTS;
      row = (n % 32) / 4;
      part = n % 4;
      return sample_rows[slot][row][64 * part +: 64];
    end
    n = n - 32 * frame_valid;
    if (n < TOP_ENTRIES) begin
      entry = n;
      return table_valid[entry] ? {table_hash[entry], table_count[entry]} : 64'd0;
    end
    entry = n - TOP_ENTRIES;
    return {log_offset[entry], log_len[entry], log_hash[entry]};
  endfunction

  // Core reset of every core register
  task automatic core_reset();
    state = IDLE;
    started = 1'b0;
    config_decim = '0;
    config_post = '0;
    irq_status = '0;
    irq_enable = '0;
    for (int n = 0; n < 16; n++) begin
      map_reg[n] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      thresh_reg[p] = '0;
    end
    profile_enable = '0;
    trig_queue = '0;
    trig_row = '0;
    trig_slot = '0;
    trig_mask = '0;
    log_count = 0;
    dropped = 0;
    valid_samples = 0;
    clear_count = 0;
    for (int q = 0; q < 128; q++) begin
      hysteresis[q] = 1'b0;
    end
    rr_pointer = 0;
    for (int k = 1; k <= 4; k++) begin
      stage_valid[k] = 1'b0;
      update_valid[k] = 1'b0;
    end
    decim = 0;
    post = 0;
    pointer = 0;
    phase = 0;
    kept_after_trigger = 0;
    trigger_open = 1'b0;
    run_active = 1'b0;
    dsc_s_valid = 1'b0;
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      table_valid[e] = 1'b0;
    end
    frame_open = 1'b0;
    beats_issued = 0;
    beats_taken = 0;
    frame_total = 0;
  endtask

  // Arm, which copies the configuration and clears the window
  task automatic start_arm();
    decim = int'(config_decim);
    post = int'(config_post);
    trig_queue = '0;
    trig_row = '0;
    trig_slot = '0;
    trig_mask = '0;
    log_count = 0;
    dropped = 0;
    valid_samples = 0;
    started = 1'b0;
    pointer = 0;
    phase = 0;
    kept_after_trigger = 0;
    trigger_open = 1'b0;
    run_active = 1'b0;
    clear_count = 0;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 256; c++) begin
        sketch[i][c] = '0;
      end
    end
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      table_valid[e] = 1'b0;
    end
  endtask

  task automatic commit_sample(logic [7:0] mask);
    for (int r = 0; r < 8; r++) begin
      sample_rows[pointer][r] = mask[r] ? run_rows[r] : '0;
    end
    pointer = (pointer + 1) % SLOTS;
    if (valid_samples < SLOTS) begin
      valid_samples++;
    end
  endtask

  // Close the trigger sweep as the trigger sample
  task automatic close_trigger(output logic freeze);
    trig_mask = run_mask;
    commit_sample(run_mask);
    trigger_open = 1'b0;
    phase = (decim == 0) ? 0 : 1;
    freeze = (post == 0);
  endtask

  // Stage 4: ring write, sweep tracking and trigger decision
  task automatic row_stage4(input logic [2:0] state_now, output logic grant, output logic freeze);
    int r;
    int lane;
    logic closed_freeze;
    grant = 1'b0;
    freeze = 1'b0;
    r = int'(stage_row[4]);
    if (!(state_now == POST_TRIGGER || (state_now == ARMED && (started || r == 0)))) begin
      return;
    end
    started = 1'b1;

    // Sweep continuity: a row whose index the run already holds breaks it
    if (!run_active || run_mask[r]) begin
      if (trigger_open) begin
        close_trigger(closed_freeze);
        freeze = closed_freeze;
      end
      run_active = 1'b1;
      run_mask = '0;
    end
    run_rows[r] = stage_data[4];
    run_mask[r] = 1'b1;
    if (trigger_open) begin
      trig_mask = run_mask;
    end

    // Trigger arbiter
    if (state_now == ARMED && stage_eligible[4] != 0) begin
      for (int k = 0; k < 16; k++) begin
        lane = (rr_pointer + k) % 16;
        if (stage_eligible[4][lane]) begin
          break;
        end
      end
      rr_pointer = (lane + 1) % 16;
      trig_queue = 7'(16 * r + lane);
      trig_row = 3'(r);
      trig_slot = 7'(pointer);
      trig_mask = run_mask;
      trigger_open = 1'b1;
      first_post_cycle = core_cycle + 1;
      grant = 1'b1;
    end

    // Sweep end, at the row that makes the run whole
    if (run_mask == 8'hFF) begin
      if (trigger_open) begin
        close_trigger(closed_freeze);
        freeze = freeze | closed_freeze;
      end else begin
        if (phase == 0) begin
          commit_sample(8'hFF);
          if (state_now == POST_TRIGGER) begin
            kept_after_trigger++;
            if (kept_after_trigger == post) begin
              freeze = 1'b1;
            end
          end
        end
        phase = (phase == decim) ? 0 : phase + 1;
      end
      run_active = 1'b0;
    end
  endtask

  // Stage 2: thresholds and hysteresis
  task automatic row_stage2();
    int q;
    int p;
    logic [15:0] occupancy;
    logic [15:0] rise;
    logic [15:0] fall;
    stage_eligible[2] = '0;
    for (int i = 0; i < 16; i++) begin
      q = 16 * int'(stage_row[2]) + i;
      p = int'(stage_profile[2][i]);
      occupancy = stage_data[2][16 * i +: 16];
      rise = thresh_reg[p][15:0];
      fall = thresh_reg[p][31:16];
      if (!hysteresis[q] && occupancy >= rise) begin
        hysteresis[q] = 1'b1;
        stage_eligible[2][i] = profile_enable[p];
      end else if (hysteresis[q] && occupancy <= fall) begin
        hysteresis[q] = 1'b0;
      end
    end
  endtask

  // Stage 1: profile lookup
  task automatic row_stage1();
    int q;
    for (int i = 0; i < 16; i++) begin
      q = 16 * int'(stage_row[1]) + i;
      stage_profile[1][i] = map_reg[q / 8][4 * (q % 8) +: 3];
    end
  endtask

  // Counted descriptor: sketch, log and the table update it schedules
  task automatic count_descriptor(output logic first_drop);
    logic [31:0] estimate;
    logic [7:0] index;
    first_drop = 1'b0;
    for (int i = 0; i < 4; i++) begin
      index = sketch_index(dsc_s_hash, i);
      sketch[i][index] = sketch[i][index] + 32'(dsc_s_len);
      if (i == 0 || sketch[i][index] < estimate) begin
        estimate = sketch[i][index];
      end
    end
    update_valid[1] = 1'b1;
    update_hash[1] = dsc_s_hash;
    update_estimate[1] = estimate;

    if (log_count < LOG_ENTRIES) begin
      log_hash[log_count] = dsc_s_hash;
      log_len[log_count] = dsc_s_len;
      log_offset[log_count] = 18'((core_cycle - first_post_cycle > OFFSET_MAX) ? OFFSET_MAX : core_cycle - first_post_cycle);
      log_count++;
    end else begin
      first_drop = (dropped == 0);
      if (dropped < DROPPED_MAX) begin
        dropped++;
      end
    end
  endtask

  // Table update in cycle d+5 with the candidate of cycle d+2
  task automatic table_update(logic [31:0] hash, logic [31:0] estimate);
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      if (table_valid[e] && table_hash[e] == hash) begin
        table_count[e] = estimate;
        return;
      end
    end
    for (int e = 0; e < TOP_ENTRIES; e++) begin
      if (!table_valid[e]) begin
        table_valid[e] = 1'b1;
        table_hash[e] = hash;
        table_count[e] = estimate;
        return;
      end
    end
    if (estimate > candidate_key[3]) begin
      table_hash[candidate_index[3]] = hash;
      table_count[candidate_index[3]] = estimate;
    end
  endtask

  always @(posedge clk_core) begin
    logic in_reset;
    logic fab_reset_seen;
    logic perform;
    logic [2:0] state_now;
    logic [3:0] irq_status_now;
    logic [3:0] irq_enable_now;
    logic [3:0] irq_set;
    logic [3:0] irq_clear;
    logic grant;
    logic freeze;
    logic first_drop;
    logic arm;
    logic disarm;
    logic handshake;
    logic last_handshake;
    logic done_event;
    int outstanding;
    int head;
    int best;

    in_reset = !core_reset_s2;
    fab_reset_seen = !fab_reset_s2;
    core_reset_s2 = core_reset_s1;
    core_reset_s1 = rst_core_n;
    fab_reset_s2 = fab_reset_s1;
    fab_reset_s1 = ahb_hresetn;

    // Request edge detector follows the toggle in every cycle
    perform = (request_r2 != request_d) && !in_reset && !fab_reset_seen;
    request_d = request_r2;
    request_r2 = request_r1;
    request_r1 = request_toggle;

    if (in_reset && fab_reset_seen) begin
      ack_toggle <= 1'b0;
    end

    if (in_reset) begin
      core_reset();
      done_pending = 1'b0;
      irq_core <= 1'b0;
      exp_valid <= 1'b0;
      exp_last <= 1'b0;
      exp_data <= '0;
    end else begin
      state_now = state;
      irq_status_now = irq_status;
      irq_enable_now = irq_enable;
      irq_set = '0;
      irq_clear = '0;
      arm = 1'b0;
      disarm = 1'b0;

      // Register read into the holding register
      if (perform && !request_write) begin
        holding <= read_register(request_addr);
      end
      if (perform) begin
        ack_toggle <= !ack_toggle;
      end

      // Export handshake and issue
      handshake = exp_valid && exp_ready;
      last_handshake = 1'b0;
      outstanding = beats_issued - beats_taken;
      if (handshake) begin
        beats_taken++;
        last_handshake = (beats_taken == frame_total);
      end
      done_event = done_pending;
      done_pending = last_handshake;
      if (state_now == FROZEN && !frame_open) begin
        frame_open = 1'b1;
        frame_total = 1 + 32 * frame_valid + TOP_ENTRIES + log_count;
      end
      if (state_now == FROZEN && beats_issued < frame_total && outstanding < CREDITS) begin
        beat_data[beats_issued % 16] = frame_beat(beats_issued);
        beat_ready_cycle[beats_issued % 16] = core_cycle + READ_LATENCY;
        beats_issued++;
      end
      head = beats_taken;
      if (frame_open && head < beats_issued && beat_ready_cycle[head % 16] <= core_cycle + 1) begin
        exp_valid <= 1'b1;
        exp_last <= (head == frame_total - 1);
        exp_data <= beat_data[head % 16];
      end else begin
        exp_valid <= 1'b0;
        exp_last <= 1'b0;
        exp_data <= '0;
      end
      if (last_handshake) begin
        frame_open = 1'b0;
      end
      if (done_event) begin
        irq_set[2] = 1'b1;
      end

      // Stage 4 row
      grant = 1'b0;
      freeze = 1'b0;
      if (stage_valid[4]) begin
        row_stage4(state_now, grant, freeze);
      end
      if (grant) begin
        irq_set[0] = 1'b1;
      end
      if (freeze) begin
        irq_set[1] = 1'b1;
        frame_pointer = pointer;
        frame_valid = valid_samples;
        beats_issued = 0;
        beats_taken = 0;
        frame_total = 0;
        frame_open = 1'b0;
      end

      // Table: candidate history, then the update due in this cycle
      best = 0;
      for (int e = 1; e < TOP_ENTRIES; e++) begin
        if ((table_valid[e] ? table_count[e] : 32'd0) < (table_valid[best] ? table_count[best] : 32'd0)) begin
          best = e;
        end
      end
      for (int k = 3; k > 0; k--) begin
        candidate_index[k] = candidate_index[k - 1];
        candidate_key[k] = candidate_key[k - 1];
      end
      candidate_index[0] = best;
      candidate_key[0] = table_valid[best] ? table_count[best] : 32'd0;
      if (update_valid[4]) begin
        table_update(update_hash[4], update_estimate[4]);
      end
      for (int k = 4; k > 1; k--) begin
        update_valid[k] = update_valid[k - 1];
        update_hash[k] = update_hash[k - 1];
        update_estimate[k] = update_estimate[k - 1];
      end
      update_valid[1] = 1'b0;

      // Descriptor sampled at the previous edge
      if (dsc_s_valid && state_now == POST_TRIGGER && dsc_s_queue == trig_queue) begin
        count_descriptor(first_drop);
        if (first_drop) begin
          irq_set[3] = 1'b1;
        end
      end
      dsc_s_valid = dsc_valid;
      dsc_s_hash = dsc_hash;
      dsc_s_queue = dsc_queue;
      dsc_s_len = dsc_len;

      // Row stages 1 and 2 see the registers of this cycle
      if (stage_valid[2]) begin
        row_stage2();
      end
      if (stage_valid[1]) begin
        row_stage1();
      end

      // Register write
      if (perform && request_write) begin
        case (request_addr)
          ADDR_CTRL: begin
            arm = request_wdata[0] && (state_now == IDLE || state_now == DONE);
            disarm = request_wdata[1] && (state_now == CLEARING || state_now == ARMED || state_now == POST_TRIGGER);
          end
          ADDR_CONFIG: begin
            config_decim = request_wdata[5:0];
            config_post = request_wdata[14:8];
          end
          ADDR_IRQ_STATUS: irq_clear = request_wdata[3:0];
          ADDR_IRQ_ENABLE: irq_enable = request_wdata[3:0];
          ADDR_PROFILE_ENABLE: profile_enable = request_wdata[7:0];
          default: begin
            if (request_addr >= 12'h100 && request_addr < 12'h140) begin
              map_reg[request_addr[5:2]] = request_wdata & 32'h7777_7777;
            end else if (request_addr >= 12'h200 && request_addr < 12'h220) begin
              thresh_reg[request_addr[4:2]] = request_wdata;
            end
          end
        endcase
      end

      // State
      case (state_now)
        CLEARING: begin
          clear_count++;
          if (clear_count == CLEAR_CYCLES) begin
            state = ARMED;
          end
        end
        ARMED: begin
          if (grant) begin
            state = freeze ? FROZEN : POST_TRIGGER;
          end
        end
        POST_TRIGGER: begin
          if (freeze) begin
            state = FROZEN;
          end
        end
        FROZEN: begin
          if (done_event) begin
            state = DONE;
          end
        end
        default: ;
      endcase
      if (arm) begin
        start_arm();
        state = CLEARING;
      end
      if (disarm) begin
        state = IDLE;
        started = 1'b0;
      end

      // Interrupt status, set wins over clear
      irq_status = (irq_status_now & ~irq_clear) | irq_set;
      irq_core <= |(irq_status_now & irq_enable_now);

      // Row pipeline advance
      for (int k = 4; k > 1; k--) begin
        stage_valid[k] = stage_valid[k - 1];
        stage_row[k] = stage_row[k - 1];
        stage_data[k] = stage_data[k - 1];
        stage_profile[k] = stage_profile[k - 1];
        stage_eligible[k] = stage_eligible[k - 1];
      end
      stage_valid[1] = occ_valid;
      stage_row[1] = occ_row;
      stage_data[1] = occ_data;
    end
    core_cycle++;
  end

  // ------------------------------------------------------------------
  // Fab domain
  // ------------------------------------------------------------------

  logic       core_seen_s1;
  logic       core_seen_s2;
  logic       ack_a1;
  logic       ack_a2;
  logic       ack_e;
  logic       irq_s1;
  logic       irq_s2;
  bus_phase_t bus_phase;

  always @(posedge clk_fab) begin
    logic core_reset_seen;
    logic ack_arrived;
    logic taken;
    logic word;
    bus_phase_t next_phase;

    core_reset_seen = !core_seen_s2;
    core_seen_s2 = core_seen_s1;
    core_seen_s1 = rst_core_n;
    ack_arrived = (ack_a2 != ack_e);
    ack_e = ack_a2;
    ack_a2 = ack_a1;
    ack_a1 = ack_toggle;

    // Interrupt stages, only the output register has the fab reset
    irq <= ahb_hresetn ? irq_s2 : 1'b0;
    irq_s2 = irq_s1;
    irq_s1 = irq_core;

    if (!ahb_hresetn) begin
      bus_phase = BUS_IDLE;
      ahb_hrdata <= '0;
      if (core_reset_seen) begin
        request_toggle <= 1'b0;
      end
    end else begin
      next_phase = bus_phase;
      ahb_hrdata <= '0;
      case (bus_phase)
        BUS_SEND: begin
          if (core_reset_seen) begin
            next_phase = BUS_ERROR_FIRST;
          end else begin
            request_wdata <= ahb_hwdata;
            request_toggle <= !request_toggle;
            next_phase = BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (core_reset_seen) begin
            next_phase = BUS_ERROR_FIRST;
          end else if (ack_arrived) begin
            ahb_hrdata <= request_write ? 32'd0 : holding;
            next_phase = BUS_OKAY;
          end
        end
        BUS_ERROR_FIRST: next_phase = BUS_ERROR_SECOND;
        default: next_phase = BUS_IDLE;
      endcase

      // Address phase
      taken = (bus_phase == BUS_IDLE || bus_phase == BUS_OKAY || bus_phase == BUS_ERROR_SECOND)
              && ahb_hsel && ahb_htrans[1] && ahb_hready;
      if (taken) begin
        word = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
        request_addr <= ahb_haddr;
        request_write <= ahb_hwrite;
        next_phase = (!word || core_reset_seen) ? BUS_ERROR_FIRST : BUS_SEND;
      end
      bus_phase = next_phase;
    end
    ahb_hreadyout <= (bus_phase == BUS_IDLE || bus_phase == BUS_OKAY || bus_phase == BUS_ERROR_SECOND);
    ahb_hresp <= (bus_phase == BUS_ERROR_FIRST || bus_phase == BUS_ERROR_SECOND);
  end

endmodule
