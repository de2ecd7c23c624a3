// An arm passes through 128 clearing cycles into the armed state, and the window starts at the
// first row 0 that reaches stage 4 while armed. In the armed state the eligible crossings of the
// stage 4 row go to a round-robin arbiter over the 16 lanes, and the grant records the trigger
// and moves to post-trigger in the same cycle. The ring reports each sample it closes, so the
// freeze is taken here once the POST-th kept sample after the trigger sample has closed.
module mbd_trigger
  import mbd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Commands and live configuration
  input  logic        cmd_arm,
  input  logic        cmd_disarm,
  input  logic [5:0]  cfg_decim,
  input  logic [6:0]  cfg_post,

  // Row at stage 4
  input  logic        stage4_valid,
  input  logic [2:0]  stage4_row,
  input  logic [15:0] crossing,
  input  logic        crossing_any,

  // Sweep results of the ring for the stage 4 row
  input  logic        sample_closed,
  input  logic        trigger_closed,
  input  logic [7:0]  closed_mask,
  input  logic [6:0]  sample_pointer,

  // Last handshake of the frame
  input  logic        ev_done,

  output logic [2:0]  state,
  output logic        started,
  output logic        clear_valid,
  output logic [6:0]  clear_addr,
  output logic [6:0]  trig_queue,
  output logic [2:0]  trig_row,
  output logic [6:0]  trig_slot,
  output logic [7:0]  trig_mask,
  output logic        ev_trigger,
  output logic        ev_frozen,

  // Window control for the ring and the export
  output logic [5:0]  window_decim,
  output logic [6:0]  window_post,
  output logic        arm,
  output logic        in_window,
  output logic        grant,
  output logic        window_next,
  output logic        armed_next
);

  logic        disarm;
  logic        freeze;
  logic        kept_after_trigger;
  logic        trigger_sweep_open;
  logic [6:0]  post_remaining;
  logic [2:0]  next_state;
  logic        started_next;
  logic [3:0]  arbiter_pointer;
  logic [15:0] crossing_upper;
  logic [3:0]  lane;

  // Accepted commands
  assign arm = cmd_arm && (state == STATE_IDLE || state == STATE_DONE);
  assign disarm = cmd_disarm && (state == STATE_CLEARING || state == STATE_ARMED || state == STATE_POST_TRIGGER);

  // Stage 4 row in the window
  assign in_window = stage4_valid && (state == STATE_POST_TRIGGER || (state == STATE_ARMED && (started || stage4_row == 3'd0)));
  assign grant = in_window && state == STATE_ARMED && crossing_any;

  // Round-robin lane choice
  assign crossing_upper = crossing & ~((16'd1 << arbiter_pointer) - 16'd1);

  always_comb begin
    lane = 4'd0;
    if (crossing_upper != 16'd0) begin
      for (int i = LANES - 1; i >= 0; i--) begin
        if (crossing_upper[i]) begin
          lane = 4'(i);
        end
      end
    end else begin
      for (int i = LANES - 1; i >= 0; i--) begin
        if (crossing[i]) begin
          lane = 4'(i);
        end
      end
    end
  end

  // Freeze decision
  assign kept_after_trigger = state == STATE_POST_TRIGGER && sample_closed && !trigger_closed;
  assign freeze = (trigger_closed && window_post == 7'd0) || (kept_after_trigger && post_remaining == 7'd1);

  assign ev_trigger = grant;
  assign ev_frozen = freeze;

  // Next state
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (arm) begin
          next_state = STATE_CLEARING;
        end
      end
      STATE_CLEARING: begin
        if (disarm) begin
          next_state = STATE_IDLE;
        end else if (clear_addr == 7'd127) begin
          next_state = STATE_ARMED;
        end
      end
      STATE_ARMED: begin
        if (disarm) begin
          next_state = STATE_IDLE;
        end else if (freeze) begin
          next_state = STATE_FROZEN;
        end else if (grant) begin
          next_state = STATE_POST_TRIGGER;
        end
      end
      STATE_POST_TRIGGER: begin
        if (disarm) begin
          next_state = STATE_IDLE;
        end else if (freeze) begin
          next_state = STATE_FROZEN;
        end
      end
      STATE_FROZEN: begin
        if (ev_done) begin
          next_state = STATE_DONE;
        end
      end
      STATE_DONE: begin
        if (arm) begin
          next_state = STATE_CLEARING;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  assign started_next = !arm && !disarm && (started || in_window);

  // The ring decides in this cycle whether the stage 3 row writes at the next edge, so it gets
  // the window as it will stand in the next cycle. These are decoded without the frozen to done
  // step to keep exp_ready off the ring's enable path.
  assign window_next = !disarm && !freeze && (state == STATE_POST_TRIGGER || (state == STATE_ARMED && started_next));
  assign armed_next = !disarm && ((state == STATE_ARMED && !grant) || (state == STATE_CLEARING && clear_addr == 7'd127));

  // State and window start
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      started <= 1'b0;
    end else begin
      state <= next_state;
      started <= started_next;
    end
  end

  // Clearing sequence
  assign clear_valid = state == STATE_CLEARING;

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      clear_addr <= 7'd0;
    end else if (clear_valid) begin
      clear_addr <= clear_addr + 7'd1;
    end
  end

  // Window configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      window_decim <= 6'd0;
      window_post <= 7'd0;
    end else if (arm) begin
      window_decim <= cfg_decim;
      window_post <= cfg_post;
    end
  end

  // Trigger record
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      trig_queue <= 7'd0;
      trig_row <= 3'd0;
      trig_slot <= 7'd0;
    end else if (grant) begin
      trig_queue <= {stage4_row, lane};
      trig_row <= stage4_row;
      trig_slot <= sample_pointer;
    end
  end

  // The row mask follows the trigger sweep row by row until it closes.
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      trigger_sweep_open <= 1'b0;
    end else if (in_window) begin
      trigger_sweep_open <= (trigger_sweep_open || grant) && !trigger_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      trig_mask <= 8'd0;
    end else if (in_window && (grant || trigger_sweep_open)) begin
      trig_mask <= closed_mask;
    end
  end

  // Arbiter pointer, kept across windows
  always_ff @(posedge clk) begin
    if (reset) begin
      arbiter_pointer <= 4'd0;
    end else if (grant) begin
      arbiter_pointer <= lane + 4'd1;
    end
  end

  // Kept samples still to come after the trigger sample
  always_ff @(posedge clk) begin
    if (reset) begin
      post_remaining <= 7'd0;
    end else if (trigger_closed) begin
      post_remaining <= window_post;
    end else if (kept_after_trigger) begin
      post_remaining <= post_remaining - 7'd1;
    end
  end

endmodule
