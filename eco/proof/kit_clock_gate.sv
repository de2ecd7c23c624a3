// The kit's gate cell is a wire here. Only the map and threshold flops sit behind it, and the proof
// does not look at them, so the single formal clock can drive every flop.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
