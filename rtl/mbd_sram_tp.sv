// Two-port 128x64 register file with a bit write mask, both ports on one clock
module mbd_sram_tp (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wclk      (clk)
  );

endmodule
