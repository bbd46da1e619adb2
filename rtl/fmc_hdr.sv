// Header extract and hashing of the first beat (lookup cycle 1)
module fmc_hdr (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic         beat_sof,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] beat_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         lookup_start,
  output logic [31:0]  flow_hash,
  output logic [7:0]   exchange_index,
  output logic         hdr_valid,
  output logic [47:0]  hdr_flow_key,
  output logic [63:0]  hdr_exchange_key,
  output logic [15:0]  hdr_lun,
  output logic         hdr_command,
  output logic         hdr_status,
  output logic         hdr_follower
);

  logic [7:0]  r_ctl;
  logic [23:0] d_id;
  logic [23:0] s_id;
  logic [7:0]  frame_type;
  logic        exchange_context;
  logic [15:0] ox_id;
  logic [15:0] lun;
  logic [47:0] flow_key;
  logic [63:0] exchange_key;
  logic        fcp;

  // Header fields, big-endian across bytes
  assign r_ctl = beat_data[7:0];
  assign d_id = {beat_data[15:8], beat_data[23:16], beat_data[31:24]};
  assign s_id = {beat_data[47:40], beat_data[55:48], beat_data[63:56]};
  assign frame_type = beat_data[71:64];
  assign exchange_context = beat_data[79];
  assign ox_id = {beat_data[135:128], beat_data[143:136]};
  assign lun = {beat_data[199:192], beat_data[207:200]};

  // Keys
  assign flow_key = {s_id, d_id};
  assign exchange_key = exchange_context ? {ox_id, s_id, d_id} : {ox_id, d_id, s_id};

  // Exact-match way hashes
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [7:0] hash;
      hash = 8'd0;
      for (int k = 0; k < 6; k++) begin
        logic [7:0] key_byte;
        int         amount;
        key_byte = flow_key[8*k +: 8];
        amount = (way * (k + 1)) % 8;
        hash = hash ^ ((key_byte << amount) | (key_byte >> (8 - amount)));
      end
      flow_hash[8*way +: 8] = hash;
    end
  end

  // Tracker index, the same in both directions of an exchange
  assign exchange_index = ox_id[7:0] ^ ox_id[15:8]
                        ^ s_id[23:16] ^ s_id[15:8] ^ s_id[7:0]
                        ^ d_id[23:16] ^ d_id[15:8] ^ d_id[7:0];

  assign lookup_start = beat_valid & beat_sof;
  assign fcp = frame_type == 8'h08;

  // Stage 2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end
    else begin
      hdr_valid <= lookup_start;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      hdr_flow_key <= flow_key;
      hdr_exchange_key <= exchange_key;
      hdr_lun <= lun;
      hdr_command <= fcp & (r_ctl == 8'h06);
      hdr_status <= fcp & (r_ctl == 8'h07);
      hdr_follower <= fcp & (r_ctl != 8'h06) & (r_ctl != 8'h07);
    end
  end

endmodule
