// The wildcard table holds WC_ENTRIES byte-masked flow entries in flops. Every
// entry is compared with the frame's flow key in cycle 2 and the hit vector is
// registered. In cycle 3 a tree of pairwise selects picks the lowest hitting
// entry and its rule. Each entry sits behind its own clock gate, which opens
// only for a configuration write or during reset.
module fmc_wc #(
  parameter int WC_ENTRIES = 20
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hdr_valid,
  input  logic [47:0]  hdr_flow_key,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [19:0]  cfg_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  cfg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         wc_hit,
  output logic [6:0]   wc_rule,
  output logic         wc_cfg_done,
  output logic [63:0]  wc_cfg_read_data
);

  localparam int TREE_LEVELS = $clog2(WC_ENTRIES);
  localparam int TREE_WIDTH = 1 << TREE_LEVELS;

  logic [47:0]           entry_key [WC_ENTRIES];
  logic [5:0]            entry_mask [WC_ENTRIES];
  logic [6:0]            entry_rule [WC_ENTRIES];
  logic [WC_ENTRIES-1:0] entry_valid;
  logic [WC_ENTRIES-1:0] entry_write;
  logic [WC_ENTRIES-1:0] entry_match;
  logic [WC_ENTRIES-1:0] hit_vector;
  logic                  select_valid;
  logic                  command_valid;
  logic                  command_write;
  logic [15:0]           command_entry;
  logic [61:0]           command_data;
  logic                  command_apply;

  // Configuration command
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end
    else if (cfg_valid & (cfg_address[19:16] == 4'h4)) begin
      command_valid <= 1'b1;
    end
    else if (command_apply) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid & (cfg_address[19:16] == 4'h4)) begin
      command_write <= cfg_write;
      command_entry <= cfg_address[15:0];
      command_data <= {cfg_write_data[63], cfg_write_data[60:0]};
    end
  end

  // A frame compares in cycle 2 and takes the rule from the entry in cycle 3,
  // so a write is applied only at the end of a cycle without a frame in
  // cycle 2. Each frame then sees an entry whole.
  assign command_apply = command_valid & ~(command_write & hdr_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      wc_cfg_done <= 1'b0;
    end
    else begin
      wc_cfg_done <= command_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (command_apply) begin
      wc_cfg_read_data <= 64'd0;
      for (int i = 0; i < WC_ENTRIES; i++) begin
        if (!command_write && command_entry == 16'(i)) begin
          wc_cfg_read_data <= {entry_valid[i], 2'd0, entry_rule[i], entry_mask[i], entry_key[i]};
        end
      end
    end
  end

  // Entries
  for (genvar i = 0; i < WC_ENTRIES; i++) begin : g_entry
    logic        gated_clk;
    logic        stored_valid;
    logic [6:0]  stored_rule;
    logic [5:0]  stored_mask;
    logic [47:0] stored_key;

    assign entry_write[i] = command_apply & command_write & (command_entry == 16'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        stored_valid <= 1'b0;
        stored_rule <= 7'd0;
        stored_mask <= 6'd0;
        stored_key <= 48'd0;
      end
      else begin
        stored_valid <= command_data[61];
        stored_rule <= command_data[60:54];
        stored_mask <= command_data[53:48];
        stored_key <= command_data[47:0];
      end
    end

    assign entry_valid[i] = stored_valid;
    assign entry_rule[i] = stored_rule;
    assign entry_mask[i] = stored_mask;
    assign entry_key[i] = stored_key;

    // Compare, masked bytes always match
    always_comb begin
      entry_match[i] = entry_valid[i];
      for (int k = 0; k < 6; k++) begin
        if (entry_mask[i][k] && entry_key[i][8*k +: 8] != hdr_flow_key[8*k +: 8]) begin
          entry_match[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end
    else begin
      select_valid <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      hit_vector <= entry_match;
    end
  end

  // Priority tree, the lower half wins at every node
  logic       node_hit [TREE_LEVELS+1][TREE_WIDTH];
  logic [6:0] node_rule [TREE_LEVELS+1][TREE_WIDTH];

  always_comb begin
    for (int i = 0; i < TREE_WIDTH; i++) begin
      node_hit[0][i] = 1'b0;
      node_rule[0][i] = 7'd0;
      if (i < WC_ENTRIES) begin
        node_hit[0][i] = hit_vector[i];
        node_rule[0][i] = entry_rule[i];
      end
    end
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      for (int i = 0; i < TREE_WIDTH; i++) begin
        node_hit[level][i] = 1'b0;
        node_rule[level][i] = 7'd0;
        if (i < (TREE_WIDTH >> level)) begin
          node_hit[level][i] = node_hit[level-1][2*i] | node_hit[level-1][2*i+1];
          node_rule[level][i] = node_hit[level-1][2*i] ? node_rule[level-1][2*i] : node_rule[level-1][2*i+1];
        end
      end
    end
  end

  assign wc_hit = select_valid & node_hit[TREE_LEVELS][0];
  assign wc_rule = node_rule[TREE_LEVELS][0];

endmodule
