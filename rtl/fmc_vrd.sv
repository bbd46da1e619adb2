// The verdict unit carries each frame's lookup results from cycle 4 to the
// port. The action fields are registered in cycle 6, the policer is consulted
// in cycle 7, the verdict is assembled in cycle 8 and the port registers load
// at the end of cycle 9. The time of day and port of each frame wait in a
// four-entry ring from cycle 1, because at most four frames are in flight.
module fmc_vrd (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic         beat_sof,
  input  logic [1:0]   beat_port,
  input  logic [63:0]  beat_tod,
  input  logic         hdr_valid,
  input  logic         hdr_command,
  input  logic         lookup_hit,
  input  logic [1:0]   lookup_source,
  input  logic [6:0]   lookup_rule,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  action_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         tracker_insert,
  input  logic         tracker_delete,
  input  logic         lun_out_of_range,
  input  logic         policer_nonconforming,
  output logic         policer_frame,
  output logic         policer_check,
  output logic [4:0]   policer_index,
  output logic         vrd_valid,
  output logic [15:0]  vrd_data,
  output logic         desc_valid,
  output logic [15:0]  desc_verdict,
  output logic [1:0]   desc_dest,
  output logic [6:0]   desc_trunc,
  output logic [1:0]   desc_port,
  output logic [63:0]  desc_tod,
  output logic [31:0]  desc_frame_number
);

  // Stage valids
  logic [9:3] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[8:3], hdr_valid};
    end
  end

  // Frame kind
  logic stage3_command;
  logic stage4_command;
  logic stage5_command;
  logic stage6_command;

  always_ff @(posedge clk) begin
    stage3_command <= hdr_command;
    stage4_command <= stage3_command;
    stage5_command <= stage4_command;
    stage6_command <= stage5_command;
  end

  // Lookup result
  logic       stage5_hit;
  logic [1:0] stage5_source;
  logic [6:0] stage5_rule;
  logic       stage6_hit;
  logic [1:0] stage6_source;
  logic [6:0] stage6_rule;
  logic       stage7_hit;
  logic [1:0] stage7_source;
  logic [6:0] stage7_rule;

  always_ff @(posedge clk) begin
    stage5_hit <= lookup_hit;
    stage5_source <= lookup_source;
    stage5_rule <= lookup_rule;
    stage6_hit <= stage5_hit;
    stage6_source <= stage5_source;
    stage6_rule <= stage5_rule;
    stage7_hit <= stage6_hit;
    stage7_source <= stage6_source;
    stage7_rule <= stage6_rule;
  end

  // Action fields. A command read its word a cycle early, so it is held here.
  logic [14:0] command_action;
  logic [14:0] read_action;
  logic [14:0] stage6_action;
  logic [1:0]  stage7_dest;
  logic        stage7_police;
  logic [4:0]  stage7_bucket;
  logic [6:0]  stage7_trunc;
  logic        stage7_insert;
  logic        stage7_delete;
  logic        stage7_lun_fail;

  assign read_action = {action_entry[47:35], action_entry[33:32]};

  always_ff @(posedge clk) begin
    if (stage_valid[5] & stage5_command) begin
      command_action <= read_action;
    end
  end

  assign stage6_action = stage6_command ? command_action : read_action;

  always_ff @(posedge clk) begin
    stage7_dest <= stage6_action[1:0] & {2{stage6_hit}};
    stage7_police <= stage6_action[7] & stage6_hit;
    stage7_bucket <= stage6_action[6:2];
    stage7_trunc <= stage6_action[14:8] & {7{stage6_hit}};
    stage7_insert <= tracker_insert;
    stage7_delete <= tracker_delete;
    stage7_lun_fail <= lun_out_of_range;
  end

  // Policer
  assign policer_frame = stage_valid[7];
  assign policer_check = stage_valid[7] & stage7_police;
  assign policer_index = stage7_bucket;

  // Stage 8 registers
  logic       stage8_hit;
  logic [1:0] stage8_source;
  logic [6:0] stage8_rule;
  logic [1:0] stage8_dest;
  logic [6:0] stage8_trunc;
  logic       stage8_nonconforming;
  logic       stage8_lun_fail;
  logic       stage8_insert;
  logic       stage8_delete;

  always_ff @(posedge clk) begin
    stage8_hit <= stage7_hit;
    stage8_source <= stage7_source;
    stage8_rule <= stage7_rule;
    stage8_dest <= stage7_dest;
    stage8_trunc <= stage7_trunc;
    stage8_nonconforming <= policer_nonconforming;
    stage8_lun_fail <= stage7_lun_fail;
    stage8_insert <= stage7_insert;
    stage8_delete <= stage7_delete;
  end

  // Verdict assembly
  logic [1:0]  final_dest;
  logic [15:0] stage9_verdict;
  logic [1:0]  stage9_dest;
  logic [6:0]  stage9_trunc;

  always_comb begin
    final_dest = 2'd0;
    if (!stage8_lun_fail && !stage8_nonconforming && (stage8_dest == 2'd1 || stage8_dest == 2'd2)) begin
      final_dest = stage8_dest;
    end
  end

  always_ff @(posedge clk) begin
    stage9_verdict <= {stage8_delete, stage8_insert, stage8_lun_fail, stage8_nonconforming,
                       final_dest, stage8_source, stage8_hit, stage8_rule};
    stage9_dest <= final_dest;
    stage9_trunc <= stage8_trunc;
  end

  // Time of day and port ring
  logic [63:0] ring_tod [4];
  logic [1:0]  ring_port [4];
  logic [1:0]  ring_write;
  logic [1:0]  ring_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write <= 2'd0;
      ring_read <= 2'd0;
    end
    else begin
      if (beat_valid & beat_sof) begin
        ring_write <= ring_write + 2'd1;
      end
      if (stage_valid[9]) begin
        ring_read <= ring_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_sof) begin
      ring_tod[ring_write] <= beat_tod;
      ring_port[ring_write] <= beat_port;
    end
  end

  // Port registers
  logic [31:0] frame_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_valid <= 1'b0;
      desc_valid <= 1'b0;
      frame_number <= 32'd0;
    end
    else begin
      vrd_valid <= stage_valid[9];
      desc_valid <= stage_valid[9];
      if (stage_valid[9]) begin
        frame_number <= frame_number + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      vrd_data <= stage9_verdict;
      desc_verdict <= stage9_verdict;
      desc_dest <= stage9_dest;
      desc_trunc <= stage9_trunc;
      desc_port <= ring_port[ring_read];
      desc_tod <= ring_tod[ring_read];
      desc_frame_number <= frame_number;
    end
  end

endmodule
