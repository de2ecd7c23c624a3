// The export against sign-off's tag_last mutant, with the core reset held for a minimum length
module mutant_proof_miter
  import mbd_pkg::*;
#(
  parameter int FIRST_RESET = 19,
  parameter int LATER_RESET = 19
) (
  input  logic        clk,
  input  logic        reset,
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
  input  logic [63:0] ring_read_data,
  input  logic [63:0] table_rd_data,
  input  logic [63:0] log_rd_data,
  input  logic        exp_ready
);

  localparam int FIFO_DEPTH = EXPORT_CREDITS - 2;

  // Outputs of both copies
  logic        design_ring_read_valid, mutant_ring_read_valid;
  logic [9:0]  design_ring_read_address, mutant_ring_read_address;
  logic [1:0]  design_ring_read_slice, mutant_ring_read_slice;
  logic [5:0]  design_table_rd_index, mutant_table_rd_index;
  logic        design_log_rd_en, mutant_log_rd_en;
  logic [8:0]  design_log_rd_addr, mutant_log_rd_addr;
  logic        design_exp_valid, mutant_exp_valid;
  logic        design_exp_last, mutant_exp_last;
  logic [63:0] design_exp_data, mutant_exp_data;
  logic        design_ev_done, mutant_ev_done;

  mbd_export u_design (
    .clk, .reset, .state, .sample_pointer, .valid_samples, .trig_queue, .trig_row, .trig_slot, .trig_mask,
    .window_decim, .window_post, .log_count, .ring_read_data, .table_rd_data, .log_rd_data, .exp_ready,
    .ring_read_valid   (design_ring_read_valid),
    .ring_read_address (design_ring_read_address),
    .ring_read_slice   (design_ring_read_slice),
    .table_rd_index    (design_table_rd_index),
    .log_rd_en         (design_log_rd_en),
    .log_rd_addr       (design_log_rd_addr),
    .exp_valid         (design_exp_valid),
    .exp_last          (design_exp_last),
    .exp_data          (design_exp_data),
    .ev_done           (design_ev_done)
  );

  mbd_export_mutant u_mutant (
    .clk, .reset, .state, .sample_pointer, .valid_samples, .trig_queue, .trig_row, .trig_slot, .trig_mask,
    .window_decim, .window_post, .log_count, .ring_read_data, .table_rd_data, .log_rd_data, .exp_ready,
    .ring_read_valid   (mutant_ring_read_valid),
    .ring_read_address (mutant_ring_read_address),
    .ring_read_slice   (mutant_ring_read_slice),
    .table_rd_index    (mutant_table_rd_index),
    .log_rd_en         (mutant_log_rd_en),
    .log_rd_addr       (mutant_log_rd_addr),
    .exp_valid         (mutant_exp_valid),
    .exp_last          (mutant_exp_last),
    .exp_data          (mutant_exp_data),
    .ev_done           (mutant_ev_done)
  );

  // Reset length
  // The copies start from unrelated states, so nothing is compared before the first reset has lasted
  // FIRST_RESET cycles. Later resets must last LATER_RESET cycles.
  logic [7:0] reset_run = 8'd0;
  logic       primed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_run <= 8'd0;
    end else if (reset_run < 8'd255) begin
      reset_run <= reset_run + 8'd1;
    end
    if (reset && reset_run >= 8'(FIRST_RESET - 1)) begin
      primed <= 1'b1;
    end
  end

  always_comb begin
    if (!reset && reset_run != 8'd0) begin
      assume (reset_run >= 8'(primed ? LATER_RESET : FIRST_RESET));
    end
  end

  // Outputs
  always_comb begin
    if (primed) begin
      assert (design_ring_read_valid == mutant_ring_read_valid);
      assert (design_ring_read_address == mutant_ring_read_address);
      assert (design_ring_read_slice == mutant_ring_read_slice);
      assert (design_table_rd_index == mutant_table_rd_index);
      assert (design_log_rd_en == mutant_log_rd_en);
      assert (design_log_rd_addr == mutant_log_rd_addr);
      assert (design_exp_valid == mutant_exp_valid);
      assert (design_exp_last == mutant_exp_last);
      assert (design_exp_data == mutant_exp_data);
      assert (design_ev_done == mutant_ev_done);
    end
  end

  // Helper invariants
  // One reset edge clears the registers that load the registers without a reset, and a second one makes
  // the copies agree on every register that can still reach a port. From then on they agree through resets
  // of any length, and tag_last[1] can differ only beside a clear tag_valid[1].
  logic related;
  logic [3:0] in_flight;
  logic [2:0] fifo_end;

  assign related = primed || reset_run >= 8'd2;
  assign in_flight = 4'(u_design.tag_valid[0]) + 4'(u_design.tag_valid[1]) + 4'(u_design.tag_valid[2])
                   + 4'(u_design.tag_valid[3]) + 4'(u_design.bus_valid) + 4'(u_design.fifo_count)
                   + 4'(u_design.skid_valid) + 4'(u_design.exp_valid) + 4'(u_design.handshake_seen);
  assign fifo_end = 3'((32'(u_design.fifo_head) + 32'(u_design.fifo_count)) % FIFO_DEPTH);

  function automatic logic occupied(int index, logic [2:0] head, logic [2:0] count);
    return 32'((index - int'(head) + FIFO_DEPTH) % FIFO_DEPTH) < int'(count);
  endfunction

  always_comb begin
    if (reset_run >= 8'd1 || related) begin
      assert (u_design.slot == u_mutant.slot);
      assert (u_design.row == u_mutant.row);
      assert (u_design.slice == u_mutant.slice);
      assert (u_design.table_index == u_mutant.table_index);
      assert (u_design.log_index == u_mutant.log_index);
      assert (3'(u_design.tag_beat[3]) == 3'(u_mutant.tag_beat[3]));
    end

    if (related) begin
      // Credit and return FIFO of the design
      assert (u_design.outstanding == in_flight);
      assert (u_design.outstanding <= 4'(EXPORT_CREDITS));
      assert (!u_design.skid_valid || u_design.exp_valid);
      assert (u_design.fifo_head < 3'(FIFO_DEPTH));
      assert (u_design.fifo_count <= 3'(FIFO_DEPTH));
      assert (u_design.fifo_tail == fifo_end);

      // Registers that agree
      assert (u_design.outstanding == u_mutant.outstanding);
      assert (u_design.handshake_seen == u_mutant.handshake_seen);
      assert (3'(u_design.section) == 3'(u_mutant.section));
      assert (u_design.samples_left == u_mutant.samples_left);
      assert (u_design.ring_read_valid == u_mutant.ring_read_valid);
      assert (u_design.ring_read_address == u_mutant.ring_read_address);
      assert (u_design.ring_read_slice == u_mutant.ring_read_slice);
      assert (u_design.table_rd_index == u_mutant.table_rd_index);
      assert (u_design.log_rd_en == u_mutant.log_rd_en);
      assert (u_design.log_rd_addr == u_mutant.log_rd_addr);
      for (int k = 0; k < 4; k++) begin
        assert (u_design.tag_valid[k] == u_mutant.tag_valid[k]);
        assert (3'(u_design.tag_beat[k]) == 3'(u_mutant.tag_beat[k]));
      end
      assert (u_design.tag_last[0] == u_mutant.tag_last[0]);
      assert (u_design.bus_valid == u_mutant.bus_valid);
      assert (u_design.bus_data == u_mutant.bus_data);
      assert (u_design.fifo_head == u_mutant.fifo_head);
      assert (u_design.fifo_tail == u_mutant.fifo_tail);
      assert (u_design.fifo_count == u_mutant.fifo_count);
      assert (u_design.skid_valid == u_mutant.skid_valid);
      assert (u_design.exp_valid == u_mutant.exp_valid);
      assert (u_design.exp_last == u_mutant.exp_last);
      assert (u_design.exp_data == u_mutant.exp_data);
      assert (u_design.ev_done == u_mutant.ev_done);

      // Registers that agree only where they are read
      for (int k = 1; k < 4; k++) begin
        assert (!u_design.tag_valid[k] || u_design.tag_last[k] == u_mutant.tag_last[k]);
      end
      assert (!u_design.bus_valid || u_design.bus_last == u_mutant.bus_last);
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        assert (!occupied(i, u_design.fifo_head, u_design.fifo_count)
                || u_design.fifo_entry[i] == u_mutant.fifo_entry[i]);
      end
      assert (!u_design.skid_valid || u_design.skid == u_mutant.skid);
    end
  end

endmodule
