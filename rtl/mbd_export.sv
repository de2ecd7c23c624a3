// Once the window is frozen, beats are issued in frame order (header, samples oldest first,
// table, log), at most one a cycle and never more than EXPORT_CREDITS beats outstanding. Every
// issued beat reads its source with the same fixed latency and lands in the bus register, and
// the return FIFO and the two-entry skid buffer behind it have room for every beat in flight.
// The skid buffer's output registers drive the port, and exp_ready reaches only the skid buffer
// and the done event.
module mbd_export
  import mbd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Frozen window
  input  logic [2:0]  state,
  input  logic [6:0]  sample_pointer,
  input  logic [7:0]  valid_samples,
  input  logic [6:0]  trig_queue,
  input  logic [2:0]  trig_row,
  input  logic [6:0]  trig_slot,
  input  logic [7:0]  trig_mask,
  input  logic [5:0]  window_decim,
  input  logic [6:0]  window_post,
  input  logic [9:0]  log_count,

  // Ring read port
  output logic        ring_read_valid,
  output logic [9:0]  ring_read_address,
  output logic [1:0]  ring_read_slice,
  input  logic [63:0] ring_read_data,

  // Table and flow log reads
  output logic [5:0]  table_rd_index,
  input  logic [63:0] table_rd_data,
  output logic        log_rd_en,
  output logic [8:0]  log_rd_addr,
  input  logic [63:0] log_rd_data,

  // Stream
  output logic        exp_valid,
  output logic        exp_last,
  output logic [63:0] exp_data,
  input  logic        exp_ready,
  output logic        ev_done
);

  // Every outstanding beat that is not in the skid buffer fits in the FIFO.
  localparam int FIFO_DEPTH = EXPORT_CREDITS - 2;

  typedef enum logic [2:0] {
    SECTION_HEADER,
    SECTION_SAMPLES,
    SECTION_TABLE,
    SECTION_LOG,
    SECTION_END
  } section_t;

  typedef enum logic [2:0] {
    BEAT_ZERO,
    BEAT_HEADER,
    BEAT_RING,
    BEAT_TABLE,
    BEAT_LOG
  } beat_t;

  section_t    section;
  logic [6:0]  slot;
  logic [7:0]  samples_left;
  logic [2:0]  row;
  logic [1:0]  slice;
  logic [5:0]  table_index;
  logic [9:0]  log_index;

  logic [3:0]  outstanding;
  logic        handshake_seen;
  logic [3:0]  credit_used;
  logic        issue;
  beat_t       beat;
  logic        beat_last;
  logic        row_masked;
  logic        last_sample_beat;
  logic        last_table_beat;
  logic        last_log_beat;

  // Credit
  // The handshake is counted one cycle late through its own flop to keep exp_ready off the
  // issue logic.
  assign credit_used = outstanding - {3'd0, handshake_seen};
  assign issue = state == STATE_FROZEN && section != SECTION_END && credit_used < 4'(EXPORT_CREDITS);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= credit_used + {3'd0, issue};
    end
  end

  // Beat selection
  assign row_masked = slot == trig_slot && !trig_mask[row];
  assign last_sample_beat = samples_left == 8'd1 && row == 3'd7 && slice == 2'd3;
  assign last_table_beat = table_index == 6'(TOP_ENTRIES - 1);
  assign last_log_beat = log_index == log_count - 10'd1;

  always_comb begin
    beat = BEAT_ZERO;
    beat_last = 1'b0;
    case (section)
      SECTION_HEADER: begin
        beat = BEAT_HEADER;
      end
      SECTION_SAMPLES: begin
        if (!row_masked) begin
          beat = BEAT_RING;
        end
      end
      SECTION_TABLE: begin
        beat = BEAT_TABLE;
        beat_last = last_table_beat && log_count == 10'd0;
      end
      SECTION_LOG: begin
        beat = BEAT_LOG;
        beat_last = last_log_beat;
      end
      default: begin
        beat = BEAT_ZERO;
      end
    endcase
  end

  // Frame position
  always_ff @(posedge clk) begin
    if (reset || state != STATE_FROZEN) begin
      section <= SECTION_HEADER;
    end else if (issue) begin
      if (section == SECTION_HEADER) begin
        section <= SECTION_SAMPLES;
      end else if (section == SECTION_SAMPLES && last_sample_beat) begin
        section <= SECTION_TABLE;
      end else if (section == SECTION_TABLE && last_table_beat && !beat_last) begin
        section <= SECTION_LOG;
      end else if (beat_last) begin
        section <= SECTION_END;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 7'd0;
      samples_left <= 8'd0;
      row <= 3'd0;
      slice <= 2'd0;
    end else if (issue && section == SECTION_HEADER) begin
      slot <= sample_pointer - valid_samples[6:0];
      samples_left <= valid_samples;
      row <= 3'd0;
      slice <= 2'd0;
    end else if (issue && section == SECTION_SAMPLES) begin
      slice <= slice + 2'd1;
      if (slice == 2'd3) begin
        row <= row + 3'd1;
        if (row == 3'd7) begin
          slot <= slot + 7'd1;
          samples_left <= samples_left - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || state != STATE_FROZEN) begin
      table_index <= 6'd0;
      log_index <= 10'd0;
    end else if (issue && section == SECTION_TABLE) begin
      table_index <= table_index + 6'd1;
    end else if (issue && section == SECTION_LOG) begin
      log_index <= log_index + 10'd1;
    end
  end

  // Read requests
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_read_valid <= 1'b0;
      log_rd_en <= 1'b0;
    end else begin
      ring_read_valid <= issue && beat == BEAT_RING;
      log_rd_en <= issue && beat == BEAT_LOG;
    end
  end

  always_ff @(posedge clk) begin
    ring_read_address <= {slot, row};
    ring_read_slice <= slice;
    table_rd_index <= table_index;
    log_rd_addr <= log_index[8:0];
  end

  // Beat tags, aligned with the read data
  logic        tag_valid [4];
  logic        tag_last [4];
  beat_t       tag_beat [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        tag_valid[k] <= 1'b0;
        tag_last[k] <= 1'b0;
        tag_beat[k] <= BEAT_ZERO;
      end
    end else begin
      tag_valid[0] <= issue;
      tag_last[0] <= issue && beat_last;
      tag_beat[0] <= beat;
      for (int k = 1; k < 4; k++) begin
        tag_valid[k] <= tag_valid[k-1];
        tag_last[k] <= tag_last[k-1];
        tag_beat[k] <= tag_beat[k-1];
      end
    end
  end

  // Bus register
  logic [63:0] header;
  logic        bus_valid;
  logic        bus_last;
  logic [63:0] bus_data;

  assign header = {2'd0, trig_mask, 6'(TOP_ENTRIES), log_count, window_post, window_decim, valid_samples, trig_slot, trig_row, trig_queue};

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
      bus_last <= 1'b0;
    end else begin
      bus_valid <= tag_valid[3];
      bus_last <= tag_last[3];
    end
  end

  always_ff @(posedge clk) begin
    case (tag_beat[3])
      BEAT_HEADER: bus_data <= header;
      BEAT_RING: bus_data <= ring_read_data;
      BEAT_TABLE: bus_data <= table_rd_data;
      BEAT_LOG: bus_data <= log_rd_data;
      default: bus_data <= 64'd0;
    endcase
  end

  // Return FIFO, bypassed when empty
  logic [64:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic        fifo_push;
  logic        fifo_pop;
  logic        offer_valid;
  logic [64:0] offer;
  logic        skid_valid;
  logic [64:0] skid;
  logic        take_offer;

  assign fifo_empty = fifo_count == 3'd0;
  assign offer_valid = bus_valid || !fifo_empty;
  assign offer = fifo_empty ? {bus_last, bus_data} : fifo_entry[fifo_head];
  assign take_offer = offer_valid && !skid_valid;
  assign fifo_push = bus_valid && !(fifo_empty && !skid_valid);
  assign fifo_pop = !fifo_empty && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= 3'd0;
      fifo_tail <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_tail] <= {bus_last, bus_data};
    end
  end

  // Skid buffer and output registers
  logic        output_free;

  assign output_free = !exp_valid || exp_ready;

  // The last handshake is registered before it reaches the state, so exp_ready drives no far logic
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_done <= 1'b0;
    end else begin
      ev_done <= exp_valid && exp_ready && exp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      exp_valid <= 1'b0;
      exp_last <= 1'b0;
      exp_data <= 64'd0;
      skid_valid <= 1'b0;
      handshake_seen <= 1'b0;
    end else begin
      handshake_seen <= exp_valid && exp_ready;
      if (output_free) begin
        exp_valid <= skid_valid || take_offer;
        if (skid_valid) begin
          {exp_last, exp_data} <= skid;
        end else if (take_offer) begin
          {exp_last, exp_data} <= offer;
        end else begin
          {exp_last, exp_data} <= 65'd0;
        end
        skid_valid <= 1'b0;
      end else if (take_offer) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_offer && !output_free) begin
      skid <= offer;
    end
  end

endmodule
