// Descriptor front end of the contributor count.
// Stage D0 registers the descriptor pins, and stage D1 decides whether the descriptor counts,
// which needs the post-trigger state and a queue equal to the trigger queue, and folds its hash
// into the four sketch indices. The D1 results go on to the sketch and the flow log, which
// register them in their own first stages.
module mbd_dsc
  import mbd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        dsc_valid,
  input  logic [31:0] dsc_hash,
  input  logic [6:0]  dsc_queue,
  input  logic [13:0] dsc_len,

  input  logic [2:0]  state,
  input  logic [6:0]  trig_queue,

  output logic        count_valid,
  output logic [31:0] count_hash,
  output logic [13:0] count_length,
  output logic [31:0] count_index
);

  logic        descriptor_valid;
  logic [31:0] descriptor_hash;
  logic [6:0]  descriptor_queue;
  logic [13:0] descriptor_length;

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // D0
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= dsc_valid;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_hash <= dsc_hash;
    descriptor_queue <= dsc_queue;
    descriptor_length <= dsc_len;
  end

  // D1 match
  assign count_valid = descriptor_valid && (state == STATE_POST_TRIGGER) && (descriptor_queue == trig_queue);
  assign count_hash = descriptor_hash;
  assign count_length = descriptor_length;

  // D1 index folds, row i in bits 8i+7:8i
  for (genvar row = 0; row < 4; row++) begin : g_index
    assign count_index[8*row +: 8] = descriptor_hash[7:0]
                                   ^ rotate_left(descriptor_hash[15:8], row)
                                   ^ rotate_left(descriptor_hash[23:16], (2 * row) % 8)
                                   ^ rotate_left(descriptor_hash[31:24], (3 * row) % 8);
  end

endmodule
