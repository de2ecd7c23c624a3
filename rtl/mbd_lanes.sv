// Each of the 16 lanes follows one queue of the row down the pipeline. Stage 1 looks up the
// queue's profile, stage 2 that profile's thresholds and trigger enable, and stage 3 compares the
// occupancy against them with the queue's hysteresis bit and returns the new bit. A rising
// crossing of an enabled profile is registered for the trigger at stage 4.
module mbd_lanes
  import mbd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Row at stages 1 and 3
  input  logic [2:0]   stage1_row,
  input  logic         stage3_valid,
  input  logic [255:0] stage3_data,

  // Live configuration
  input  logic [383:0] cfg_map,
  input  logic [127:0] cfg_rise,
  input  logic [127:0] cfg_fall,
  input  logic [7:0]   cfg_enable,

  // Hysteresis bits of the stage 3 row
  input  logic [15:0]  row_hysteresis,
  output logic [15:0]  row_hysteresis_next,

  // Eligible rising crossings at stage 4
  output logic [15:0]  crossing,
  output logic         crossing_any
);

  logic [2:0]  profile [LANES];
  logic [15:0] rise [LANES];
  logic [15:0] fall [LANES];
  logic        enable [LANES];
  logic [15:0] rising;
  logic [15:0] eligible;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [15:0] occupancy;
    logic        falling;

    // Profile and threshold lookup
    always_ff @(posedge clk) begin
      profile[i] <= cfg_map[3*(LANES*stage1_row+i)+:3];
      rise[i] <= cfg_rise[16*profile[i]+:16];
      fall[i] <= cfg_fall[16*profile[i]+:16];
      enable[i] <= cfg_enable[profile[i]];
    end

    // Compare and hysteresis update
    assign occupancy = stage3_data[16*i+:16];
    assign rising[i] = !row_hysteresis[i] && occupancy >= rise[i];
    assign falling = row_hysteresis[i] && occupancy <= fall[i];
    assign row_hysteresis_next[i] = rising[i] || (row_hysteresis[i] && !falling);

    assign eligible[i] = stage3_valid && rising[i] && enable[i];
  end

  // Crossings for the arbiter, with their OR registered for the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      crossing <= 16'd0;
      crossing_any <= 1'b0;
    end else begin
      crossing <= eligible;
      crossing_any <= eligible != 16'd0;
    end
  end

endmodule
