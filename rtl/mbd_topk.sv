// Top-contributor table, updated in D5 with the estimate of each counted descriptor.
// A hit loads the estimate into its entry, a miss fills the lowest invalid entry, and with no
// entry free it replaces the candidate when the estimate is larger. The candidate comes out of a
// three-stage min tree over the keys, so it is exactly the table state of three cycles before.
// The hash is compared with the entries in D4, one cycle ahead, and the entry that the previous
// descriptor loads at that same edge is corrected in D5 by a compare with its hash.
// Hash and count flops are clock gated by groups of eight entries and carry no reset, because the
// valid bits on the free-running clock decide what the tree and the export read port see.
module mbd_topk
  import mbd_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic                         clear_valid,

  input  logic [31:0]                  lookup_hash,
  input  logic                         estimate_valid,
  input  logic [31:0]                  estimate_hash,
  input  logic [31:0]                  estimate,

  input  logic [TABLE_INDEX_WIDTH-1:0] table_rd_index,
  output logic [63:0]                  table_rd_data
);

  localparam int GROUPS = (TOP_ENTRIES + 7) / 8;
  localparam int LEVEL1 = (TOP_ENTRIES + 3) / 4;
  localparam int LEVEL2 = (LEVEL1 + 3) / 4;

  // Tree nodes carry {key, index}
  localparam int NODE_WIDTH = 32 + TABLE_INDEX_WIDTH;

  // Smaller key wins, the left one (lower index) on a tie
  function automatic logic [NODE_WIDTH-1:0] smaller(input logic [NODE_WIDTH-1:0] left, input logic [NODE_WIDTH-1:0] right);
    if (right[NODE_WIDTH-1:TABLE_INDEX_WIDTH] < left[NODE_WIDTH-1:TABLE_INDEX_WIDTH]) begin
      return right;
    end
    return left;
  endfunction

  // Smallest of four in one compare level: all six pairs side by side, then a one-hot pick.
  // The first stage starts from the gated entry flops, where two compares in a row missed 1 ns.
  // The key of an entry is its count when valid and 0 when not, but the compares take the raw counts
  // and the valid bits join only at their ends: with the count masked ahead of the compares, each
  // valid bit drove all 32 mask gates of its entry in front of six 32-bit compares, and that path
  // missed setup at SS after routing. "Key j below key i" decomposes exactly as
  //   valid_i && (valid_j ? count_j < count_i : count_i != 0),
  // so ties, and the zero key of an invalid entry, come out as before.
  function automatic logic [NODE_WIDTH-1:0] smallest(input logic [3:0] valid, input logic [31:0] count [4],
                                                      input logic [TABLE_INDEX_WIDTH-1:0] index [4]);
    logic [3:0]            nonzero;
    logic [3:0]            below [4];
    logic [3:0]            wins;
    logic [NODE_WIDTH-1:0] result;

    for (int i = 0; i < 4; i++) begin
      nonzero[i] = |count[i];
    end

    // below[i][j]: the key of node j is strictly smaller than the key of node i
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        below[i][j] = valid[i] && (valid[j] ? count[j] < count[i] : nonzero[i]);
      end
    end

    wins[0] = !below[0][1] && !below[0][2] && !below[0][3];
    wins[1] = below[0][1] && !below[1][2] && !below[1][3];
    wins[2] = below[0][2] && below[1][2] && !below[2][3];
    wins[3] = below[0][3] && below[1][3] && below[2][3];

    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | ({NODE_WIDTH{wins[i]}} & {valid[i] ? count[i] : 32'd0, index[i]});
    end
    return result;
  endfunction

  logic [TOP_ENTRIES-1:0] entry_valid;
  logic [31:0]            entry_hash [TOP_ENTRIES];
  logic [31:0]            entry_count [TOP_ENTRIES];

  logic [TOP_ENTRIES-1:0] early_hit;
  logic                   previous_hit;
  logic [TOP_ENTRIES-1:0] previous_load;
  logic [TOP_ENTRIES-1:0] hit;
  logic [TOP_ENTRIES-1:0] first_free;
  logic                   all_valid;
  logic                   replace;
  logic [TOP_ENTRIES-1:0] load;
  logic [8*GROUPS-1:0]    group_load;

  logic [NODE_WIDTH-1:0]  tree_level1 [LEVEL1];
  logic [NODE_WIDTH-1:0]  tree_level1_padded [4*LEVEL2];
  logic [NODE_WIDTH-1:0]  tree_level2 [LEVEL2];
  logic [NODE_WIDTH-1:0]  tree_level2_padded [4];
  logic [31:0]            candidate_key;
  logic [TABLE_INDEX_WIDTH-1:0] candidate_index;

  logic [TABLE_INDEX_WIDTH-1:0] read_index;
  logic [TOP_ENTRIES-1:0]       read_select;
  logic [63:0]                  read_word;

  // D4 compare against the table as it stands, and against the hash loaded at the same edge
  always_ff @(posedge clk) begin
    if (reset || clear_valid) begin
      early_hit <= '0;
      previous_hit <= 1'b0;
      previous_load <= '0;
    end else begin
      for (int i = 0; i < TOP_ENTRIES; i++) begin
        early_hit[i] <= entry_valid[i] && (entry_hash[i] == lookup_hash);
      end
      previous_hit <= estimate_valid && (estimate_hash == lookup_hash);
      previous_load <= load;
    end
  end

  // D5 hit, free entry and replacement
  always_comb begin
    for (int i = 0; i < TOP_ENTRIES; i++) begin
      hit[i] = previous_load[i] ? previous_hit : early_hit[i];
    end
  end

  always_comb begin
    all_valid = 1'b1;
    for (int i = 0; i < TOP_ENTRIES; i++) begin
      first_free[i] = all_valid && !entry_valid[i];
      all_valid = all_valid && entry_valid[i];
    end
  end

  assign replace = estimate > candidate_key;

  always_comb begin
    for (int i = 0; i < TOP_ENTRIES; i++) begin
      load[i] = estimate_valid && (hit[i] || (!(|hit) && (first_free[i] || (all_valid && replace && candidate_index == TABLE_INDEX_WIDTH'(i)))));
    end
  end

  // Valid bits on the free-running clock
  always_ff @(posedge clk) begin
    if (reset || clear_valid) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | load;
    end
  end

  // Gated entry data, one gate for eight entries
  assign group_load = (8 * GROUPS)'(load);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clk;

    mbd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (|group_load[8*group +: 8]),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    for (genvar member = 0; member < 8 && 8 * group + member < TOP_ENTRIES; member++) begin : g_entry
      localparam int ENTRY = 8 * group + member;
      logic [31:0] hash_q;
      logic [31:0] count_q;

      always_ff @(posedge group_clk) begin
        if (load[ENTRY]) begin
          hash_q <= estimate_hash;
          count_q <= estimate;
        end
      end

      assign entry_hash[ENTRY] = hash_q;
      assign entry_count[ENTRY] = count_q;
    end
  end

  // Min tree inputs: valid bit, count and index of each entry; padding nodes are valid with all-ones
  // count and index, so they lose every tie
  logic [4*LEVEL1-1:0]          tree_valid;
  logic [31:0]                  tree_count [4*LEVEL1];
  logic [TABLE_INDEX_WIDTH-1:0] tree_index [4*LEVEL1];

  for (genvar i = 0; i < 4 * LEVEL1; i++) begin : g_tree_input
    if (i < TOP_ENTRIES) begin : g_entry
      assign tree_valid[i] = entry_valid[i];
      assign tree_count[i] = entry_count[i];
      assign tree_index[i] = TABLE_INDEX_WIDTH'(i);
    end else begin : g_padding
      assign tree_valid[i] = 1'b1;
      assign tree_count[i] = '1;
      assign tree_index[i] = '1;
    end
  end

  // Three stages of four to one
  for (genvar i = 0; i < LEVEL1; i++) begin : g_tree_level1
    always_ff @(posedge clk) begin
      tree_level1[i] <= smallest(tree_valid[4*i +: 4], tree_count[4*i +: 4], tree_index[4*i +: 4]);
    end
  end

  for (genvar i = 0; i < 4 * LEVEL2; i++) begin : g_tree_level1_padded
    if (i < LEVEL1) begin : g_node
      assign tree_level1_padded[i] = tree_level1[i];
    end else begin : g_padding
      assign tree_level1_padded[i] = '1;
    end
  end

  for (genvar i = 0; i < LEVEL2; i++) begin : g_tree_level2
    always_ff @(posedge clk) begin
      tree_level2[i] <= smaller(smaller(tree_level1_padded[4*i], tree_level1_padded[4*i+1]), smaller(tree_level1_padded[4*i+2], tree_level1_padded[4*i+3]));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_tree_level2_padded
    if (i < LEVEL2) begin : g_node
      assign tree_level2_padded[i] = tree_level2[i];
    end else begin : g_padding
      assign tree_level2_padded[i] = '1;
    end
  end

  always_ff @(posedge clk) begin
    {candidate_key, candidate_index} <= smaller(smaller(tree_level2_padded[0], tree_level2_padded[1]), smaller(tree_level2_padded[2], tree_level2_padded[3]));
  end

  // Export read: index, then one-hot select, then AND-OR of the entries
  always_ff @(posedge clk) begin
    read_index <= table_rd_index;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TOP_ENTRIES; i++) begin
      read_select[i] <= (read_index == TABLE_INDEX_WIDTH'(i));
    end
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < TOP_ENTRIES; i++) begin
      read_word = read_word | ({64{read_select[i] && entry_valid[i]}} & {entry_hash[i], entry_count[i]});
    end
  end

  always_ff @(posedge clk) begin
    table_rd_data <= read_word;
  end

endmodule
