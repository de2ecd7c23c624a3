// Hysteresis state of the 128 queues, read and written one row at a time
module mbd_hysteresis (
  input  logic        clk,
  input  logic        reset,
  input  logic        stage3_valid,
  input  logic [2:0]  stage3_row,
  input  logic [15:0] row_hysteresis_next,
  output logic [15:0] row_hysteresis
);

  logic [127:0] hysteresis;

  assign row_hysteresis = hysteresis[16*stage3_row+:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      hysteresis <= 128'd0;
    end else if (stage3_valid) begin
      // Decode the row rather than write a variable part-select. Yosys turns that write into a
      // shift with a negative offset, which Verilator misreads when it runs the read netlist.
      for (int r = 0; r < 8; r++) begin
        if (stage3_row == 3'(r)) begin
          hysteresis[16*r+:16] <= row_hysteresis_next;
        end
      end
    end
  end

endmodule
