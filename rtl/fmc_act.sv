// The action table holds 128 rule words in one SRAM. A command reads its rule
// in cycle 4, straight from the exact-match or wildcard result, so that its
// tracker decision is made by cycle 5. Every other frame reads in cycle 5
// after the tracker result, and since frames are at least two cycles apart the
// two kinds of read never meet. A configuration command waits in a one-entry
// slot for a free cycle and is forwarded to a lookup of its rule.
module fmc_act (
  input  logic         clk,
  input  logic         rst,
  input  logic         hdr_valid,
  input  logic         hdr_command,
  input  logic         em_hit,
  input  logic [6:0]   em_rule,
  input  logic [6:0]   wc_rule,
  input  logic [6:0]   lookup_rule,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [19:0]  cfg_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  cfg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0]  action_entry,
  output logic         act_cfg_done,
  output logic [63:0]  act_cfg_read_data
);

  logic        stage3_valid;
  logic        stage3_command;
  logic        stage4_valid;
  logic        stage4_command;
  logic        command_read;
  logic        frame_read;
  logic        command_accept;
  logic        command_mapped;
  logic        slot_valid;
  logic        slot_write;
  logic [6:0]  slot_index;
  logic [63:0] slot_data;
  logic        slot_issue;
  logic        unmapped_done;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_read_data;
  logic        lookup_read;
  logic        forward;
  logic        issue_write;
  logic        issue_read;
  logic        read_return;

  // Frame stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end
    else begin
      stage3_valid <= hdr_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_command <= hdr_command;
    stage4_command <= stage3_command;
  end

  assign command_read = stage3_valid & stage3_command;
  assign frame_read = stage4_valid & ~stage4_command;

  // Configuration slot
  assign command_accept = cfg_valid & (cfg_address[19:16] == 4'h3) & ~rst;
  assign command_mapped = cfg_address[15:7] == 9'd0;
  assign slot_issue = slot_valid & ~command_read & ~frame_read;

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

  always_ff @(posedge clk) begin
    if (command_accept & command_mapped) begin
      slot_write <= cfg_write;
      slot_index <= cfg_address[6:0];
      slot_data <= {15'd0, cfg_write_data[48:0]};
    end
  end

  // Macro control
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
    else begin
      ram_enable <= command_read | frame_read | slot_valid;
      ram_write <= ~command_read & ~frame_read & slot_valid & slot_write;
    end
  end

  always_ff @(posedge clk) begin
    if (command_read) begin
      ram_address <= em_hit ? em_rule : wc_rule;
    end
    else if (frame_read) begin
      ram_address <= lookup_rule;
    end
    else begin
      ram_address <= slot_index;
    end
  end

  sram_128x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (slot_data),
    .read_data  (ram_read_data)
  );

  // Lookup read and forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read <= 1'b0;
    end
    else begin
      lookup_read <= command_read | frame_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      forward <= slot_valid & slot_write & (slot_index == ram_address);
    end
  end

  assign action_entry = forward ? slot_data : ram_read_data;

  // Command completion
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      read_return <= 1'b0;
      act_cfg_done <= 1'b0;
    end
    else begin
      issue_write <= slot_issue & slot_write;
      issue_read <= slot_issue & ~slot_write;
      read_return <= issue_read;
      act_cfg_done <= issue_write | read_return | unmapped_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_return) begin
      act_cfg_read_data <= ram_read_data;
    end
    else if (unmapped_done) begin
      act_cfg_read_data <= 64'd0;
    end
  end

  // A configuration write must never take a cycle that a lookup reads.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_read && ram_write));
      assert (!(command_read && frame_read));
    end
  end

endmodule
