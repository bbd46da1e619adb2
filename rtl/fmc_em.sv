// The exact-match table holds four ways of 256 flow entries, one SRAM per way.
// A frame reads all four ways in its cycle 2 at the way hashes and compares
// the words in cycle 3, where the lowest hitting way gives the rule. A
// configuration command waits in a one-entry slot for a cycle that no lookup
// owns, and a lookup that reads its address meanwhile takes the slot's data.
// While rst is high every way is written with 0 at a counter address.
module fmc_em (
  input  logic         clk,
  input  logic         rst,
  input  logic         lookup_start,
  input  logic [31:0]  flow_hash,
  input  logic [47:0]  hdr_flow_key,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [19:0]  cfg_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  cfg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         em_hit,
  output logic [6:0]   em_rule,
  output logic         em_cfg_done,
  output logic [63:0]  em_cfg_read_data
);

  logic [7:0]  sweep_address;
  logic        command_accept;
  logic        command_mapped;
  logic        slot_valid;
  logic        slot_write;
  logic [1:0]  slot_way;
  logic [7:0]  slot_index;
  logic [63:0] slot_data;
  logic        slot_issue;
  logic        unmapped_done;
  logic [3:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address [4];
  logic [63:0] ram_read_data [4];
  logic        issue_write;
  logic        issue_read;
  logic        read_return;
  logic [1:0]  read_way;
  logic        lookup_read;
  logic        compare_valid;
  logic [47:0] compare_key;
  logic [3:0]  forward;
  logic [63:0] entry [4];
  logic [3:0]  way_hit;

  // Reset sweep address
  always_ff @(posedge clk) begin
    sweep_address <= rst ? sweep_address + 8'd1 : 8'd0;
  end

  // Configuration slot
  assign command_accept = cfg_valid & (cfg_address[19:16] == 4'h1) & ~rst;
  assign command_mapped = cfg_address[15:10] == 6'd0;
  assign slot_issue = slot_valid & ~lookup_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      unmapped_done <= 1'b0;
    end
    else begin
      unmapped_done <= command_accept & ~command_mapped;
      if (command_accept & command_mapped) begin
        slot_valid <= 1'b1;
      end
      else if (slot_issue) begin
        slot_valid <= 1'b0;
      end
    end
  end

  // The slot data also drives the macro data pins, so it is cleared during
  // reset and the sweep writes zero words.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_data <= 64'd0;
    end
    else if (command_accept & command_mapped) begin
      slot_write <= cfg_write;
      slot_way <= cfg_address[9:8];
      slot_index <= cfg_address[7:0];
      slot_data <= {cfg_write_data[63], 8'd0, cfg_write_data[54:0]};
    end
  end

  // Macro control, lookups own their cycle 2
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 4'b1111;
      ram_write <= 1'b1;
    end
    else if (lookup_start) begin
      ram_enable <= 4'b1111;
      ram_write <= 1'b0;
    end
    else if (slot_valid) begin
      ram_enable <= 4'b0001 << slot_way;
      ram_write <= slot_write;
    end
    else begin
      ram_enable <= 4'b0000;
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      if (rst) begin
        ram_address[way] <= sweep_address;
      end
      else if (lookup_start) begin
        ram_address[way] <= flow_hash[8*way +: 8];
      end
      else begin
        ram_address[way] <= slot_index;
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    sram_256x64 u_way (
      .clk        (clk),
      .enable     (ram_enable[way]),
      .write      (ram_write),
      .address    (ram_address[way]),
      .write_data (slot_data),
      .read_data  (ram_read_data[way])
    );
  end

  // Command completion
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      read_return <= 1'b0;
      em_cfg_done <= 1'b0;
    end
    else begin
      issue_write <= slot_issue & slot_write;
      issue_read <= slot_issue & ~slot_write;
      read_return <= issue_read;
      em_cfg_done <= issue_write | read_return | unmapped_done;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_issue) begin
      read_way <= slot_way;
    end
    if (read_return) begin
      em_cfg_read_data <= ram_read_data[read_way];
    end
    else if (unmapped_done) begin
      em_cfg_read_data <= 64'd0;
    end
  end

  // Lookup pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read <= 1'b0;
      compare_valid <= 1'b0;
    end
    else begin
      lookup_read <= lookup_start;
      compare_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      compare_key <= hdr_flow_key;
      for (int way = 0; way < 4; way++) begin
        forward[way] <= slot_valid & slot_write & (slot_way == 2'(way))
                      & (slot_index == ram_address[way]);
      end
    end
  end

  // Tag compare, lowest way wins
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      entry[way] = forward[way] ? slot_data : ram_read_data[way];
      way_hit[way] = entry[way][63] & (entry[way][47:0] == compare_key);
    end
  end

  assign em_hit = compare_valid & (|way_hit);

  always_comb begin
    em_rule = entry[3][54:48];
    for (int way = 2; way >= 0; way--) begin
      if (way_hit[way]) begin
        em_rule = entry[way][54:48];
      end
    end
  end

  // A configuration write must never take a cycle that a lookup reads.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_read && ram_write));
    end
  end

endmodule
