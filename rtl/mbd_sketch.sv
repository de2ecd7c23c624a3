// Four-row count sketch of the counted descriptors, one two-port macro per row.
// D2 reads the word of each row's counter, D3 picks the 32-bit half and adds the length, and D4
// writes the sum back under a half-word mask, so the counters are written four edges after the
// descriptor is sampled. A counter still being written in D4, or written at the edge of the read,
// is read stale, so D3 takes the newer sum from D4 or D5 on index matches registered in D2.
// The estimate is the minimum of the four new counters, registered into D5 for the table.
module mbd_sketch (
  input  logic        clk,
  input  logic        reset,

  input  logic        count_valid,
  input  logic [31:0] count_hash,
  input  logic [13:0] count_length,
  input  logic [31:0] count_index,

  input  logic        clear_valid,
  input  logic [6:0]  clear_addr,

  output logic [31:0] lookup_hash,
  output logic        estimate_valid,
  output logic [31:0] estimate_hash,
  output logic [31:0] estimate
);

  localparam int ROWS = 4;

  // D2
  logic             valid2;
  logic [31:0]      hash2;
  logic [13:0]      length2;
  logic [7:0]       index2 [ROWS];
  logic [ROWS-1:0]  forward_near;
  logic [ROWS-1:0]  forward_far;

  // D3
  logic             valid3;
  logic [31:0]      hash3;
  logic [13:0]      length3;
  logic [7:0]       index3 [ROWS];
  logic [ROWS-1:0]  forward_near3;
  logic [ROWS-1:0]  forward_far3;
  logic [63:0]      read_word [ROWS];
  logic [31:0]      counter3 [ROWS];
  logic [31:0]      sum3 [ROWS];

  // D4
  logic             valid4;
  logic [31:0]      hash4;
  logic [7:0]       index4 [ROWS];
  logic [31:0]      sum4 [ROWS];
  logic [31:0]      minimum_low;
  logic [31:0]      minimum_high;
  logic [31:0]      minimum4;

  // D5
  logic [31:0]      sum5 [ROWS];

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      valid2 <= count_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      estimate_valid <= valid4;
    end
  end

  // D2 registers and forwarding compares
  always_ff @(posedge clk) begin
    hash2 <= count_hash;
    length2 <= count_length;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic [6:0]  write_address;

    always_ff @(posedge clk) begin
      index2[row] <= count_index[8*row +: 8];
    end

    assign forward_near[row] = valid3 && (index3[row] == index2[row]);
    assign forward_far[row] = valid4 && (index4[row] == index2[row]);

    // D3 half select, forwarding and add
    always_ff @(posedge clk) begin
      index3[row] <= index2[row];
      forward_near3[row] <= forward_near[row];
      forward_far3[row] <= forward_far[row];
    end

    assign counter3[row] = forward_near3[row] ? sum4[row]
                         : forward_far3[row] ? sum5[row]
                         : index3[row][0] ? read_word[row][63:32]
                         : read_word[row][31:0];

    assign sum3[row] = counter3[row] + 32'(length3);

    // D4 write back, or one word of clearing
    always_ff @(posedge clk) begin
      index4[row] <= index3[row];
      sum4[row] <= sum3[row];
      sum5[row] <= sum4[row];
    end

    assign write_address = clear_valid ? clear_addr : index4[row][7:1];
    assign write_data = clear_valid ? 64'd0 : {sum4[row], sum4[row]};
    assign write_mask = clear_valid ? {64{1'b1}} : index4[row][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    mbd_sram_tp u_counters (
      .clk           (clk),
      .read_enable   (valid2),
      .read_address  (index2[row][7:1]),
      .read_data     (read_word[row]),
      .write_enable  (valid4 || clear_valid),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  always_ff @(posedge clk) begin
    hash3 <= hash2;
    length3 <= length2;
    hash4 <= hash3;
  end

  // The table compares the hash one stage ahead of its update
  assign lookup_hash = hash4;

  // D4 estimate
  assign minimum_low = (sum4[1] < sum4[0]) ? sum4[1] : sum4[0];
  assign minimum_high = (sum4[3] < sum4[2]) ? sum4[3] : sum4[2];
  assign minimum4 = (minimum_high < minimum_low) ? minimum_high : minimum_low;

  always_ff @(posedge clk) begin
    estimate_hash <= hash4;
    estimate <= minimum4;
  end

  // Checks hold from the first reset on, since the state before it is arbitrary
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Clearing and counting never overlap, since clearing follows an arm and counting needs post-trigger
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(clear_valid && valid4));

  // The counters of a descriptor sampled at edge d+1 are written at edge d+5
  assert property (@(posedge clk) disable iff (reset || !reset_seen) valid4 == $past(count_valid, 3));
`endif

endmodule
