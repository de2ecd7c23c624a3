// Occupancy row input register and delay line
module mbd_ingest (
  input  logic         clk,
  input  logic         reset,

  // Pins
  input  logic         occ_valid,
  input  logic [2:0]   occ_row,
  input  logic [255:0] occ_data,

  // Row at each stage
  output logic [2:0]   stage1_row,
  output logic         stage3_valid,
  output logic [2:0]   stage3_row,
  output logic [255:0] stage3_data,
  output logic         stage4_valid,
  output logic [2:0]   stage4_row
);

  logic         stage1_valid;
  logic         stage2_valid;
  logic [2:0]   stage2_row;
  logic [255:0] stage1_data;
  logic [255:0] stage2_data;

  // Row index and valid
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage1_row <= 3'd0;
      stage2_row <= 3'd0;
      stage3_row <= 3'd0;
      stage4_row <= 3'd0;
    end else begin
      stage1_valid <= occ_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage1_row <= occ_row;
      stage2_row <= stage1_row;
      stage3_row <= stage2_row;
      stage4_row <= stage3_row;
    end
  end

  // Occupancy data
  // The fourth stage of this line is the ring's macro input register.
  always_ff @(posedge clk) begin
    stage1_data <= occ_data;
    stage2_data <= stage1_data;
    stage3_data <= stage2_data;
  end

endmodule
