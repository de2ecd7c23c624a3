// Flow log of the first 512 counted descriptors of a window, in two 256x64 macros.
// The count, the dropped count and the overflow event are decided in D1 with the descriptor,
// and the entry (hash, length, cycle offset from the first post-trigger cycle) is written in the
// next cycle. The export reads an entry back three cycles after it presents the address.
module mbd_flowlog
  import mbd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [2:0]  state,
  input  logic        arm,

  input  logic        count_valid,
  input  logic [31:0] count_hash,
  input  logic [13:0] count_length,

  input  logic        log_rd_en,
  input  logic [8:0]  log_rd_addr,
  output logic [63:0] log_rd_data,

  output logic [9:0]  log_count,
  output logic [15:0] dropped_count,
  output logic        log_overflow
);

  localparam int BANKS = 2;

  logic [17:0] offset;
  logic        log_full;
  logic        log_write;
  logic        log_drop;

  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_entry;

  logic        read_valid;
  logic [8:0]  read_address;
  logic        read_bank;
  logic [63:0] bank_data [BANKS];

  // Cycle offset, 0 in the first post-trigger cycle
  always_ff @(posedge clk) begin
    if (reset || state != STATE_POST_TRIGGER) begin
      offset <= '0;
    end else if (offset != '1) begin
      offset <= offset + 18'd1;
    end
  end

  // D1 bookkeeping
  assign log_full = log_count == 10'(LOG_ENTRIES);
  assign log_write = count_valid && !log_full;
  assign log_drop = count_valid && log_full;
  assign log_overflow = log_drop && dropped_count == '0;

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      log_count <= '0;
    end else if (log_write) begin
      log_count <= log_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      dropped_count <= '0;
    end else if (log_drop && dropped_count != '1) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // D2 entry write
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= log_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= log_count[8:0];
    write_entry <= {offset, count_length, count_hash};
  end

  // Read address and bank
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= log_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= log_rd_addr;
    read_bank <= read_address[8];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_address[8] == bank[0];
    assign read_here = read_valid && read_address[8] == bank[0];

    mbd_sram_sp u_entries (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (write_here ? write_address[7:0] : read_address[7:0]),
      .write_data (write_entry),
      .read_data  (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    log_rd_data <= bank_data[read_bank];
  end

  // Checks hold from the first reset on, since the state before it is arbitrary
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The export reads the log only after the last counted descriptor is written
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(write_valid && read_valid));
`endif

endmodule
