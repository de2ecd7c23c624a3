// Every row of the window is written into the slot at the sample pointer, at its own index, and
// the pointer moves on when a sweep closes as a kept sample: a whole sweep (all eight indices) at
// decimation phase 0, or the trigger sweep when it becomes whole or at the row that breaks it. A
// sweep is a run of rows with different indices, so a row whose index the run already holds
// breaks it. Because the write happens at the edge that also decides the previous row, the stage 3
// row takes its slot from the stage 4 outcome in the same cycle. After the freeze the single port
// serves the export's reads instead.
module mbd_ring
  import mbd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Row at stage 3, written at the edge after stage 4
  input  logic         stage3_valid,
  input  logic [2:0]   stage3_row,
  input  logic [255:0] stage3_data,

  // Row at stage 4
  input  logic [2:0]   stage4_row,

  // Window control
  input  logic         arm,
  input  logic         in_window,
  input  logic         grant,
  input  logic         window_next,
  input  logic         armed_next,
  input  logic [5:0]   window_decim,
  input  logic [6:0]   window_post,

  // Sweep results
  output logic         sample_closed,
  output logic         trigger_closed,
  output logic [7:0]   closed_mask,
  output logic [6:0]   sample_pointer,
  output logic [7:0]   valid_samples,

  // Export read port
  input  logic         ring_read_valid,
  input  logic [9:0]   ring_read_address,
  input  logic [1:0]   ring_read_slice,
  output logic [63:0]  ring_read_data
);

  logic [7:0]  run_mask;
  logic [5:0]  phase;
  logic        trigger_open;

  logic        continuing;
  logic [7:0]  row_mask;
  logic        last_in_sweep;
  logic        trigger_break;
  logic        trigger_end;
  logic        whole_sweep;
  logic        decimated_sweep;
  logic        trigger_open_next;
  logic [7:0]  run_mask_next;

  logic        write_continuing;
  logic        write_break;
  logic        write;
  logic [6:0]  write_slot;

  // Stage 4 sweep tracking
  // The stage 4 row's continuation flag is the one it got at stage 3 for its write address,
  // which keeps the mask lookup off the path into the macro input registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      continuing <= 1'b0;
    end else begin
      continuing <= write_continuing;
    end
  end

  assign row_mask = continuing ? run_mask | (8'd1 << stage4_row) : 8'd1 << stage4_row;
  assign last_in_sweep = row_mask == 8'hFF;

  assign trigger_break = in_window && trigger_open && !continuing;
  assign trigger_end = in_window && last_in_sweep && (grant || (trigger_open && continuing));
  assign trigger_closed = trigger_break || trigger_end;
  assign closed_mask = trigger_break ? run_mask : row_mask;

  assign whole_sweep = in_window && last_in_sweep;
  assign decimated_sweep = whole_sweep && !trigger_open && !grant;
  assign sample_closed = trigger_closed || (decimated_sweep && phase == 6'd0);

  assign trigger_open_next = in_window ? (trigger_open && !trigger_closed) || (grant && !last_in_sweep) : trigger_open;
  assign run_mask_next = in_window ? row_mask : run_mask;

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      run_mask <= 8'd0;
      trigger_open <= 1'b0;
    end else begin
      run_mask <= run_mask_next;
      trigger_open <= trigger_open_next;
    end
  end

  // Pointer, valid count and decimation phase
  always_ff @(posedge clk) begin
    if (reset || arm) begin
      sample_pointer <= 7'd0;
      valid_samples <= 8'd0;
    end else if (sample_closed) begin
      sample_pointer <= sample_pointer + 7'd1;
      if (valid_samples != 8'(SLOTS)) begin
        valid_samples <= valid_samples + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      phase <= 6'd0;
    end else if (trigger_closed) begin
      phase <= window_decim == 6'd0 ? 6'd0 : 6'd1;
    end else if (decimated_sweep) begin
      phase <= phase == window_decim ? 6'd0 : phase + 6'd1;
    end
  end

  // Write of the stage 3 row
  // A row that breaks the open trigger sweep starts the next slot. When POST is 0 that row
  // also freezes the window, and it is dropped so that it cannot land on the oldest sample.
  // A stage 3 row continues the run unless the stage 4 row made it whole or already holds its index.
  assign write_continuing = run_mask_next != 8'hFF && !run_mask_next[stage3_row];
  assign write_break = trigger_open_next && !write_continuing;
  assign write_slot = sample_closed || write_break ? sample_pointer + 7'd1 : sample_pointer;
  assign write = stage3_valid && (window_next || (armed_next && stage3_row == 3'd0)) && !(write_break && window_post == 7'd0);

  // Read pipeline control
  logic        read_valid_input;
  logic        read_valid_macro;
  logic [1:0]  read_group_input;
  logic [1:0]  read_slice_input;
  logic [1:0]  read_group_macro;
  logic [1:0]  read_slice_macro;
  logic [3:0]  channel_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_input <= 1'b0;
      read_valid_macro <= 1'b0;
      channel_select <= 4'd0;
    end else begin
      read_valid_input <= ring_read_valid;
      read_valid_macro <= read_valid_input;
      channel_select <= read_valid_macro ? 4'd1 << read_slice_macro : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_group_input <= ring_read_address[9:8];
    read_slice_input <= ring_read_slice;
    read_group_macro <= read_group_input;
    read_slice_macro <= read_slice_input;
  end

  // Slice channels
  logic [7:0]  macro_address [RING_SLICES];
  logic [3:0]  macro_enable [RING_SLICES];
  logic        macro_write [RING_SLICES];
  logic [63:0] macro_data [RING_SLICES];
  logic [63:0] macro_read [RING_GROUPS][RING_SLICES];
  logic [63:0] channel_data [RING_SLICES];

  for (genvar s = 0; s < RING_SLICES; s++) begin : g_channel
    always_ff @(posedge clk) begin
      if (ring_read_valid) begin
        macro_address[s] <= ring_read_address[7:0];
      end else begin
        macro_address[s] <= {write_slot[4:0], stage3_row};
      end
      macro_data[s] <= stage3_data[64*s+:64];
      channel_data[s] <= macro_read[read_group_macro][s];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        macro_enable[s] <= 4'd0;
        macro_write[s] <= 1'b0;
      end else begin
        for (int g = 0; g < RING_GROUPS; g++) begin
          macro_enable[s][g] <= (write && write_slot[6:5] == 2'(g)) || (ring_read_valid && ring_read_address[9:8] == 2'(g) && ring_read_slice == 2'(s));
        end
        macro_write[s] <= write;
      end
    end
  end

  // Macros
  for (genvar g = 0; g < RING_GROUPS; g++) begin : g_group
    for (genvar s = 0; s < RING_SLICES; s++) begin : g_slice
      mbd_sram_sp u_ram (
        .clk        (clk),
        .enable     (macro_enable[s][g]),
        .write      (macro_write[s]),
        .address    (macro_address[s]),
        .write_data (macro_data[s]),
        .read_data  (macro_read[g][s])
      );
    end
  end

  // Read bus
  always_comb begin
    ring_read_data = 64'd0;
    for (int s = 0; s < RING_SLICES; s++) begin
      ring_read_data = ring_read_data | (channel_data[s] & {64{channel_select[s]}});
    end
  end

endmodule
