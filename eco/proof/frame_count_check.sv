// LAST_FRAME assertions, bound into mbd_regs for the release 1.1 proof
module frame_count_check
  import mbd_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        perform,
  input logic [11:2] request_address,
  input logic        request_write,
  input logic [31:0] read_data,
  input logic [2:0]  state,
  input logic        ev_done,
  input logic [15:0] dropped_count,
  input logic [31:0] last_frame
);

  localparam logic [9:0] ADDRESS_LAST_FRAME = 10'h008;

  // The history flag is the only value with a known start. LAST_FRAME and the rest of the
  // register file start at any value, with no reset.
  logic        history = 1'b0;
  logic        prior_reset;
  logic        prior_frame_end;
  logic [15:0] prior_dropped;
  logic [31:0] prior_last_frame;

  always_ff @(posedge clk) begin
    history <= 1'b1;
    prior_reset <= reset;
    prior_frame_end <= ev_done && state == STATE_FROZEN;
    prior_dropped <= dropped_count;
    prior_last_frame <= last_frame;
  end

  // Update at each edge
  always_comb begin
    if (history) begin
      if (prior_reset) begin
        reset_clears: assert (last_frame == 32'd0);
      end else if (prior_frame_end) begin
        frame_end_counts: assert (last_frame == {prior_last_frame[31:16] + 16'd1, prior_dropped});
      end else begin
        otherwise_holds: assert (last_frame == prior_last_frame);
      end
    end
  end

  // Read in the same cycle
  always_comb begin
    if (perform && !request_write && request_address == ADDRESS_LAST_FRAME) begin
      read_returns: assert (read_data == last_frame);
    end
  end

endmodule

bind mbd_regs frame_count_check u_frame_count_check (.*);
