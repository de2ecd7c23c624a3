// Register file in clk_core, reached through the AHB bridge one request at a time.
// A request is performed in a single cycle: a write lands at the end of it and a read returns the
// selected register in the same cycle. Map and thresholds are clock gated as two groups, with the
// core reset in each gate enable so that the reset still reaches them.
module mbd_regs
  import mbd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         perform,
  input  logic [11:2]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic [31:0]  read_data,

  output logic [383:0] cfg_map,
  output logic [127:0] cfg_rise,
  output logic [127:0] cfg_fall,
  output logic [7:0]   cfg_enable,
  output logic [5:0]   cfg_decim,
  output logic [6:0]   cfg_post,
  output logic         cmd_arm,
  output logic         cmd_disarm,

  input  logic [2:0]   state,
  input  logic         started,
  input  logic [7:0]   valid_samples,
  input  logic [6:0]   trig_queue,
  input  logic [2:0]   trig_row,
  input  logic [6:0]   trig_slot,
  input  logic [7:0]   trig_mask,
  input  logic [9:0]   log_count,
  input  logic [15:0]  dropped_count,

  input  logic         ev_trigger,
  input  logic         ev_frozen,
  input  logic         ev_done,
  input  logic         ev_log_overflow,
  output logic         irq_core
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDRESS_TRIG_INFO = 10'h006;
  localparam logic [9:0] ADDRESS_LOG_INFO = 10'h007;
  localparam logic [9:0] ADDRESS_MAP = 10'h040;
  localparam logic [9:0] ADDRESS_THRESH = 10'h080;
  localparam logic [9:0] ADDRESS_PROFILE_ENABLE = 10'h088;

  localparam logic [15:0] ID_CODE = 16'h4D42;
  localparam logic [7:0]  VERSION = 8'd1;

  logic [9:0]  word_address;
  logic        write;
  logic [15:0] map_write;
  logic [7:0]  thresh_write;
  logic        map_clk;
  logic        thresh_clk;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [31:0] map_word [16];
  logic        map_range;
  logic        thresh_range;
  logic [31:0] map_read;
  logic [31:0] thresh_read;

  assign word_address = request_address;
  assign write = perform && request_write;

  // Commands
  assign cmd_arm = write && word_address == ADDRESS_CTRL && request_data[0];
  assign cmd_disarm = write && word_address == ADDRESS_CTRL && request_data[1];

  // CONFIG, IRQ_ENABLE, PROFILE_ENABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_decim <= '0;
      cfg_post <= '0;
    end else if (write && word_address == ADDRESS_CONFIG) begin
      cfg_decim <= request_data[5:0];
      cfg_post <= request_data[14:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= '0;
    end else if (write && word_address == ADDRESS_IRQ_ENABLE) begin
      irq_enable <= request_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= '0;
    end else if (write && word_address == ADDRESS_PROFILE_ENABLE) begin
      cfg_enable <= request_data[7:0];
    end
  end

  // IRQ_STATUS, an event wins over a clear at the same edge
  assign irq_set = {ev_log_overflow, ev_done, ev_frozen, ev_trigger};
  assign irq_clear = (write && word_address == ADDRESS_IRQ_STATUS) ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // MAP, gated
  for (genvar n = 0; n < 16; n++) begin : g_map_write
    assign map_write[n] = write && word_address == ADDRESS_MAP + 10'(n);
  end

  mbd_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (reset || |map_write),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (reset) begin
      cfg_map <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        for (int j = 0; j < 8; j++) begin
          if (map_write[n]) begin
            cfg_map[3*(8*n+j) +: 3] <= request_data[4*j +: 3];
          end
        end
      end
    end
  end

  // THRESH, gated
  for (genvar p = 0; p < 8; p++) begin : g_thresh_write
    assign thresh_write[p] = write && word_address == ADDRESS_THRESH + 10'(p);
  end

  mbd_clock_gate u_thresh_gate (
    .clk         (clk),
    .enable      (reset || |thresh_write),
    .test_enable (test_enable),
    .gated_clk   (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (reset) begin
      cfg_rise <= '0;
      cfg_fall <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (thresh_write[p]) begin
          cfg_rise[16*p +: 16] <= request_data[15:0];
          cfg_fall[16*p +: 16] <= request_data[31:16];
        end
      end
    end
  end

  // Read
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      map_word[n] = '0;
      for (int j = 0; j < 8; j++) begin
        map_word[n][4*j +: 3] = cfg_map[3*(8*n+j) +: 3];
      end
    end
  end

  assign map_range = word_address[9:4] == ADDRESS_MAP[9:4];
  assign thresh_range = word_address[9:3] == ADDRESS_THRESH[9:3];
  assign map_read = map_word[word_address[3:0]];
  assign thresh_read = {cfg_fall[16*word_address[2:0] +: 16], cfg_rise[16*word_address[2:0] +: 16]};

  always_comb begin
    read_data = '0;
    case (word_address)
      ADDRESS_ID: read_data = {ID_CODE, VERSION, 8'(TOP_ENTRIES)};
      ADDRESS_CONFIG: read_data = {17'd0, cfg_post, 2'd0, cfg_decim};
      ADDRESS_STATUS: read_data = {16'd0, valid_samples, 4'd0, started, state};
      ADDRESS_IRQ_STATUS: read_data = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      ADDRESS_TRIG_INFO: read_data = {trig_mask, 1'b0, trig_slot, 5'd0, trig_row, 1'b0, trig_queue};
      ADDRESS_LOG_INFO: read_data = {dropped_count, 6'd0, log_count};
      ADDRESS_PROFILE_ENABLE: read_data = {24'd0, cfg_enable};
      default: begin
        if (map_range) begin
          read_data = map_read;
        end else if (thresh_range) begin
          read_data = thresh_read;
        end
      end
    endcase
  end

endmodule
