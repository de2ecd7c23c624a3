// The logic that release 1.1 adds to the released netlist, with the released registers it reads as
// inputs. Flop outputs come in as the QN nets of the layout's scan flops. The ECO script instantiates the
// synthesized module cell by cell and renames its flops after the patched RTL's registers.
module mbd_eco1_change (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_core_n,
  input  logic        ahb_hresetn,

  // QN of the released registers
  input  logic        core_reset_sync_qn,
  input  logic        fab_reset_sync_qn,
  input  logic        request_sync_qn,
  input  logic        request_seen_qn,
  input  logic        request_write_qn,
  input  logic [9:0]  request_address_qn,
  input  logic        request_data_15_qn,
  input  logic [2:0]  state_qn,
  input  logic        ev_done_qn,
  input  logic [15:0] dropped_count_qn,

  // Nets cut open: the inverted CTRL.ARM command, and the D input of each holding register bit
  input  logic        cmd_arm_n_in,
  output logic        cmd_arm_n_out,
  input  logic [31:0] holding_d_in,
  output logic [31:0] holding_d_out
);

  logic        core_reset;
  logic        fab_reset_seen;
  logic        perform;
  logic        read;
  logic        write;
  logic [9:0]  address;
  logic [2:0]  state;
  logic        frame_end;
  logic        cfg_auto_arm;
  logic [31:0] last_frame;
  logic [31:0] read_set;
  logic [31:0] read_clear;

  // Released control, recomputed from its registers
  assign core_reset = test_mode ? !rst_core_n : core_reset_sync_qn;
  assign fab_reset_seen = test_mode ? !ahb_hresetn : fab_reset_sync_qn;
  assign perform = (request_sync_qn != request_seen_qn) && !core_reset && !fab_reset_seen;
  assign write = perform && !request_write_qn;
  assign read = perform && request_write_qn;
  assign address = ~request_address_qn;
  assign state = ~state_qn;

  // CONFIG.AUTO_ARM
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_auto_arm <= 1'b0;
    end else if (write && address == 10'h002) begin
      cfg_auto_arm <= !request_data_15_qn;
    end
  end

  // LAST_FRAME
  assign frame_end = !ev_done_qn && state == 3'd4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_frame <= '0;
    end else if (frame_end) begin
      last_frame <= {last_frame[31:16] + 16'd1, ~dropped_count_qn};
    end
  end

  // Re-arm in state done
  assign cmd_arm_n_out = cmd_arm_n_in && !(cfg_auto_arm && state == 3'd5);

  // Read data: LAST_FRAME, CONFIG[15] and ID.version 2 over the released read mux
  always_comb begin
    read_set = '0;
    read_clear = '0;
    if (read && address == 10'h008) begin
      read_set = last_frame;
    end
    if (read && address == 10'h002) begin
      read_set[15] = cfg_auto_arm;
    end
    if (read && address == 10'h000) begin
      read_clear[8] = 1'b1;
      read_set[9] = 1'b1;
    end
  end

  assign holding_d_out = (holding_d_in & ~read_clear) | read_set;

endmodule
