// The exchange tracker keeps two ways of 256 entries in SRAM and their ages in
// flops. Every frame reads both ways in its cycle 2 and keeps a copy of its
// bucket (valid, key match, rule and age per way) that follows each later
// change of the tracker, so the copy always shows the tracker as left by every
// earlier frame. Followers and status frames decide their hit in cycle 4,
// commands decide insert or delete in cycle 5 once their action word is read,
// and every frame's change is made in its cycle 6 through the write queue, in
// frame order.
module fmc_xt (
  input  logic         clk,
  input  logic         rst,
  input  logic         lookup_start,
  input  logic [7:0]   exchange_index,
  input  logic         hdr_valid,
  input  logic [63:0]  hdr_exchange_key,
  input  logic [15:0]  hdr_lun,
  input  logic         hdr_command,
  input  logic         hdr_status,
  input  logic         hdr_follower,
  input  logic         em_hit,
  input  logic [6:0]   em_rule,
  input  logic         wc_hit,
  input  logic [6:0]   wc_rule,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  action_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         control_insert,
  input  logic         control_events,
  input  logic [15:0]  age_period,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [19:0]  cfg_address,
  input  logic [63:0]  cfg_write_data,
  output logic         lookup_hit,
  output logic [1:0]   lookup_source,
  output logic [6:0]   lookup_rule,
  output logic         tracker_insert,
  output logic         tracker_delete,
  output logic         lun_out_of_range,
  output logic         event_valid,
  output logic [127:0] event_data,
  output logic         xt_cfg_done,
  output logic [63:0]  xt_cfg_read_data
);

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [1:0] stepped(input logic [1:0] age);
    return (age == 2'd3) ? 2'd3 : age + 2'd1;
  endfunction

  // Age step timer
  logic [7:0]  age_prescale;
  logic [15:0] age_units;
  logic        age_step_later;
  logic        age_step_next;
  logic        age_step;

  // Ages step at the end of every cycle in which age_step is high. The step is
  // decided three cycles ahead, so that a lookup can count the steps that
  // fall before its own cycle 6.
  always_ff @(posedge clk) begin
    if (rst) begin
      age_prescale <= 8'd0;
      age_units <= 16'd0;
      age_step_later <= 1'b0;
      age_step_next <= 1'b0;
      age_step <= 1'b0;
    end
    else begin
      age_prescale <= age_prescale + 8'd1;
      age_step_later <= (age_prescale == 8'd252) & (age_period != 16'd0)
                      & ({1'b0, age_units} + 17'd1 >= {1'b0, age_period});
      age_step_next <= age_step_later;
      age_step <= age_step_next;
      if (age_prescale == 8'd255) begin
        age_units <= age_step ? 16'd0 : age_units + 16'd1;
      end
    end
  end

  // Reset sweep address
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    sweep_address <= rst ? sweep_address + 8'd1 : 8'd0;
  end

  // Configuration slot
  logic        command_accept;
  logic        command_mapped;
  logic        slot_valid;
  logic        slot_write;
  logic        slot_way;
  logic [7:0]  slot_index;
  logic [63:0] slot_data;
  logic        slot_push;
  logic        unmapped_done;

  assign command_accept = cfg_valid & (cfg_address[19:16] == 4'h2) & ~rst;
  assign command_mapped = cfg_address[15:9] == 7'd0;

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
      else if (slot_push) begin
        slot_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept & command_mapped) begin
      slot_write <= cfg_write;
      slot_way <= cfg_address[8];
      slot_index <= cfg_address[7:0];
      slot_data <= cfg_write_data;
    end
  end

  // Frame record of cycle 6, declared here for the update bus
  logic        stage6_valid;
  logic [63:0] stage6_key;
  logic [7:0]  stage6_index;
  logic        record_valid;
  logic        record_write;
  logic        record_insert;
  logic        record_way;
  logic [6:0]  record_rule;
  logic        stage6_lun_fail;
  logic [63:0] record_word;

  assign record_word = record_insert ? {1'b1, record_rule, stage6_key[63:56], stage6_key[47:0]} : 64'd0;

  // Update bus: the one change of this cycle, applied at its end. A frame's
  // change goes first and a configuration command waits for a cycle without
  // one, so the ages and every bucket copy see one change at a time.
  logic        update_valid;
  logic        update_write;
  logic        update_way;
  logic [7:0]  update_index;
  logic [63:0] update_word;

  assign update_valid = record_valid | (slot_push & slot_write);
  assign update_write = record_valid ? record_write : slot_write;
  assign update_way = record_valid ? record_way : slot_way;
  assign update_index = record_valid ? stage6_index : slot_index;
  assign update_word = record_valid ? record_word : slot_data;

  // Write queue in a ring of four slots. Frame changes come at most every
  // second cycle, a lookup cycle is followed by a free one, and a
  // configuration command is queued only behind at most one entry, so the
  // ring holds at most three entries. A lookup takes a queued word by its
  // slot number in the cycle after it looks, and no push reaches that slot
  // before then.
  logic        queue_write [QUEUE_DEPTH];
  logic        queue_config [QUEUE_DEPTH];
  logic        queue_way [QUEUE_DEPTH];
  logic [7:0]  queue_index [QUEUE_DEPTH];
  logic [63:0] queue_word [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic [1:0]  queue_tail;
  logic        queue_pop;
  logic        queue_push;

  // A configuration command also waits while the queue holds two or more
  // entries. Frames that change the tracker back to back use every macro
  // cycle that their lookups leave, so each command queued among them would
  // stay in the count until they leave a cycle free.
  assign slot_push = slot_valid & ~record_valid & (queue_count <= 3'd1);

  assign queue_tail = queue_head + queue_count[1:0];
  assign queue_pop = (queue_count != 3'd0) & ~lookup_start;
  assign queue_push = (record_valid & record_write) | slot_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end
    else begin
      queue_head <= queue_head + {1'b0, queue_pop};
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_write[queue_tail] <= update_write;
      queue_config[queue_tail] <= ~record_valid;
      queue_way[queue_tail] <= update_way;
      queue_index[queue_tail] <= update_index;
      queue_word[queue_tail] <= update_word;
    end
  end

  // Macro control, lookups own their cycle 2
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 2'b11;
      ram_write <= 1'b1;
      ram_address <= sweep_address;
      ram_write_data <= 64'd0;
    end
    else if (lookup_start) begin
      ram_enable <= 2'b11;
      ram_write <= 1'b0;
      ram_address <= exchange_index;
    end
    else if (queue_count != 3'd0) begin
      ram_enable <= queue_way[queue_head] ? 2'b10 : 2'b01;
      ram_write <= queue_write[queue_head];
      ram_address <= queue_index[queue_head];
      ram_write_data <= queue_word[queue_head];
    end
    else begin
      ram_enable <= 2'b00;
      ram_write <= 1'b0;
    end
  end

  sram_256x64 u_way0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  sram_256x64 u_way1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  // Configuration completion
  logic issue_write;
  logic issue_read;
  logic read_return;
  logic read_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_write <= 1'b0;
      issue_read <= 1'b0;
      read_return <= 1'b0;
      xt_cfg_done <= 1'b0;
    end
    else begin
      issue_write <= queue_pop & queue_config[queue_head] & queue_write[queue_head];
      issue_read <= queue_pop & queue_config[queue_head] & ~queue_write[queue_head];
      read_return <= issue_read;
      xt_cfg_done <= issue_write | read_return | unmapped_done;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop & queue_config[queue_head] & ~queue_write[queue_head]) begin
      read_way <= queue_way[queue_head];
    end
    if (read_return) begin
      xt_cfg_read_data <= ram_read_data[read_way];
    end
    else if (unmapped_done) begin
      xt_cfg_read_data <= 64'd0;
    end
  end

  // Ages, set to 0 by every change of their entry
  logic [1:0] age [2][256];

  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      for (int i = 0; i < 256; i++) begin
        if (rst) begin
          age[way][i] <= 2'd0;
        end
        else if (update_valid && update_way == way[0] && update_index == 8'(i)) begin
          age[way][i] <= 2'd0;
        end
        else if (age_step) begin
          age[way][i] <= stepped(age[way][i]);
        end
      end
    end
  end

  // Stage 3 bucket view: the newest queued word of each way, including this
  // cycle's change, is laid over the words read in cycle 2, and the ages are
  // read now
  logic        lookup_read;
  logic [7:0]  stage2_index;
  logic [7:0]  age_index;
  logic        stage3_valid;
  logic        stage3_command;
  logic        stage3_status;
  logic        stage3_follower;
  logic [63:0] stage3_key;
  logic [7:0]  stage3_index;
  logic [15:0] stage3_lun;
  logic [1:0]  overlay_valid;
  logic [1:0]  overlay_slot [2];
  logic [1:0]  stage3_age [2];
  logic        overlay_next_valid [2];
  logic [1:0]  overlay_next_slot [2];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      overlay_next_valid[way] = 1'b0;
      overlay_next_slot[way] = queue_tail;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        logic [1:0] slot;
        slot = queue_head + 2'(k);
        if (3'(k) < queue_count && queue_write[slot] && queue_way[slot] == way[0] && queue_index[slot] == stage2_index) begin
          overlay_next_valid[way] = 1'b1;
          overlay_next_slot[way] = slot;
        end
      end
      if (update_valid && update_write && update_way == way[0] && update_index == stage2_index) begin
        overlay_next_valid[way] = 1'b1;
        overlay_next_slot[way] = queue_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      lookup_read <= lookup_start;
      stage3_valid <= hdr_valid;
    end
  end

  // The index is kept apart from the macro address register, which is placed
  // at the macros, and the 256-way age select has its own copy of it.
  always_ff @(posedge clk) begin
    if (lookup_start) begin
      stage2_index <= exchange_index;
      age_index <= exchange_index;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      stage3_command <= hdr_command;
      stage3_status <= hdr_status;
      stage3_follower <= hdr_follower;
      stage3_key <= hdr_exchange_key;
      stage3_index <= stage2_index;
      stage3_lun <= hdr_lun;
      for (int way = 0; way < 2; way++) begin
        overlay_valid[way] <= overlay_next_valid[way];
        overlay_slot[way] <= overlay_next_slot[way];
        if (update_valid && update_way == way[0] && update_index == stage2_index) begin
          stage3_age[way] <= 2'd0;
        end
        else if (age_step) begin
          stage3_age[way] <= stepped(age[way][age_index]);
        end
        else begin
          stage3_age[way] <= age[way][age_index];
        end
      end
    end
  end

  // Stage 3 tag compare
  logic [63:0] stage3_word [2];
  logic [1:0]  stage3_entry_valid;
  logic [1:0]  stage3_match;
  logic [6:0]  stage3_rule [2];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      stage3_word[way] = overlay_valid[way] ? queue_word[overlay_slot[way]] : ram_read_data[way];
      stage3_entry_valid[way] = stage3_word[way][63];
      stage3_match[way] = stage3_word[way][63] & (stage3_word[way][55:0] == {stage3_key[63:56], stage3_key[47:0]});
      stage3_rule[way] = stage3_word[way][62:56];
    end
  end

  // Stage 4 copy, following the change at the end of cycle 3
  logic        stage4_valid;
  logic        stage4_command;
  logic        stage4_status;
  logic        stage4_follower;
  logic [63:0] stage4_key;
  logic [7:0]  stage4_index;
  logic [15:0] stage4_lun;
  logic [1:0]  stage4_entry_valid;
  logic [1:0]  stage4_match;
  logic [6:0]  stage4_rule [2];
  logic [1:0]  stage4_age [2];
  logic        stage4_em_hit;
  logic [6:0]  stage4_em_rule;
  logic        stage4_wc_hit;
  logic [6:0]  stage4_wc_rule;
  logic        ahead_same_index;
  logic        ahead_same_key;
  logic        update_match3;
  logic        stage5_valid;
  logic [63:0] stage5_key;
  logic [7:0]  stage5_index;

  assign update_match3 = update_word[63] & (update_word[55:0] == {stage3_key[63:56], stage3_key[47:0]});

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end
    else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_command <= stage3_command;
      stage4_status <= stage3_status;
      stage4_follower <= stage3_follower;
      stage4_key <= stage3_key;
      stage4_index <= stage3_index;
      stage4_lun <= stage3_lun;
      stage4_em_hit <= em_hit;
      stage4_em_rule <= em_rule;
      stage4_wc_hit <= wc_hit;
      stage4_wc_rule <= wc_rule;
      ahead_same_index <= stage5_valid & (stage5_index == stage3_index);
      ahead_same_key <= stage5_key == stage3_key;
      for (int way = 0; way < 2; way++) begin
        if (update_valid && update_way == way[0] && update_index == stage3_index) begin
          stage4_age[way] <= 2'd0;
          if (update_write) begin
            stage4_entry_valid[way] <= update_word[63];
            stage4_match[way] <= update_match3;
            stage4_rule[way] <= update_word[62:56];
          end
          else begin
            stage4_entry_valid[way] <= stage3_entry_valid[way];
            stage4_match[way] <= stage3_match[way];
            stage4_rule[way] <= stage3_rule[way];
          end
        end
        else begin
          stage4_age[way] <= age_step ? stepped(stage3_age[way]) : stage3_age[way];
          stage4_entry_valid[way] <= stage3_entry_valid[way];
          stage4_match[way] <= stage3_match[way];
          stage4_rule[way] <= stage3_rule[way];
        end
      end
    end
  end

  // Stage 4 hit of followers and status frames. The frame two cycles ahead
  // changes the tracker only at the end of this cycle, so its record is laid
  // over the copy here. Age steps up to the end of cycle 6 are counted.
  logic       pending_here [2];
  logic [1:0] view_valid;
  logic [1:0] view_match;
  logic [6:0] view_rule [2];
  logic [1:0] view_expired;
  logic [1:0] view_hit;
  logic       step_window4;
  logic       tracker_hit;
  logic       tracker_way;
  logic [6:0] tracker_rule;

  assign step_window4 = age_step | age_step_next | age_step_later;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      pending_here[way] = record_valid & ahead_same_index & (record_way == way[0]);
      if (pending_here[way] && record_write) begin
        view_valid[way] = record_insert;
        view_match[way] = record_insert & ahead_same_key;
        view_rule[way] = record_rule;
      end
      else begin
        view_valid[way] = stage4_entry_valid[way];
        view_match[way] = stage4_match[way];
        view_rule[way] = stage4_rule[way];
      end
      view_expired[way] = ~pending_here[way]
                        & ((stage4_age[way] == 2'd3) | ((stage4_age[way] == 2'd2) & step_window4));
      view_hit[way] = view_valid[way] & view_match[way] & ~view_expired[way];
    end
  end

  assign tracker_hit = stage4_valid & (stage4_follower | stage4_status) & (|view_hit);
  assign tracker_way = ~view_hit[0];
  assign tracker_rule = view_hit[0] ? view_rule[0] : view_rule[1];

  // Source priority
  always_comb begin
    if (tracker_hit) begin
      lookup_source = 2'd1;
      lookup_rule = tracker_rule;
    end
    else if (stage4_em_hit) begin
      lookup_source = 2'd2;
      lookup_rule = stage4_em_rule;
    end
    else if (stage4_wc_hit) begin
      lookup_source = 2'd3;
      lookup_rule = stage4_wc_rule;
    end
    else begin
      lookup_source = 2'd0;
      lookup_rule = 7'd0;
    end
  end

  assign lookup_hit = lookup_source != 2'd0;

  // Stage 5 copy, following the change at the end of cycle 4
  logic        stage5_command;
  logic [15:0] stage5_lun;
  logic [1:0]  stage5_entry_valid;
  logic [1:0]  stage5_match;
  logic [6:0]  stage5_rule [2];
  logic [1:0]  stage5_age [2];
  logic        stage5_rule_hit;
  logic [6:0]  stage5_command_rule;
  logic        stage5_record_valid;
  logic        stage5_record_write;
  logic        stage5_record_way;
  logic [6:0]  stage5_record_rule;
  logic        update_match4;

  assign update_match4 = update_word[63] & (update_word[55:0] == {stage4_key[63:56], stage4_key[47:0]});

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end
    else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_command <= stage4_command;
      stage5_key <= stage4_key;
      stage5_index <= stage4_index;
      stage5_lun <= stage4_lun;
      stage5_rule_hit <= stage4_em_hit | stage4_wc_hit;
      stage5_command_rule <= stage4_em_hit ? stage4_em_rule : stage4_wc_rule;
      stage5_record_valid <= tracker_hit;
      stage5_record_write <= stage4_status;
      stage5_record_way <= tracker_way;
      stage5_record_rule <= tracker_rule;
      for (int way = 0; way < 2; way++) begin
        if (update_valid && update_way == way[0] && update_index == stage4_index) begin
          stage5_age[way] <= 2'd0;
          if (update_write) begin
            stage5_entry_valid[way] <= update_word[63];
            stage5_match[way] <= update_match4;
            stage5_rule[way] <= update_word[62:56];
          end
          else begin
            stage5_entry_valid[way] <= stage4_entry_valid[way];
            stage5_match[way] <= stage4_match[way];
            stage5_rule[way] <= stage4_rule[way];
          end
        end
        else begin
          stage5_age[way] <= age_step ? stepped(stage4_age[way]) : stage4_age[way];
          stage5_entry_valid[way] <= stage4_entry_valid[way];
          stage5_match[way] <= stage4_match[way];
          stage5_rule[way] <= stage4_rule[way];
        end
      end
    end
  end

  // Stage 5 command decision, on the action word read in cycle 4
  logic [1:0] command_age [2];
  logic [1:0] command_present;
  logic [1:0] command_free;
  logic       command_way;
  logic       command_lun_fail;
  logic       command_insert;
  logic       command_delete;
  logic [6:0] command_record_rule;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      command_age[way] = (age_step | age_step_next) ? stepped(stage5_age[way]) : stage5_age[way];
      command_present[way] = stage5_entry_valid[way] & stage5_match[way] & (command_age[way] != 2'd3);
      command_free[way] = ~stage5_entry_valid[way] | (command_age[way] == 2'd3);
    end

    if (command_present[0]) begin
      command_way = 1'b0;
    end
    else if (command_present[1]) begin
      command_way = 1'b1;
    end
    else if (command_free[0]) begin
      command_way = 1'b0;
    end
    else if (command_free[1]) begin
      command_way = 1'b1;
    end
    else begin
      command_way = command_age[1] > command_age[0];
    end
  end

  assign command_lun_fail = stage5_rule_hit & action_entry[34]
                          & ((stage5_lun < action_entry[15:0]) | (stage5_lun > action_entry[31:16]));
  assign command_insert = stage5_rule_hit & action_entry[48] & ~command_lun_fail & control_insert;
  assign command_delete = (|command_present) & ~command_insert;
  assign command_record_rule = command_insert ? stage5_command_rule
                             : command_present[0] ? stage5_rule[0] : stage5_rule[1];

  // Stage 6 record
  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
      record_valid <= 1'b0;
    end
    else begin
      stage6_valid <= stage5_valid;
      if (stage5_command) begin
        record_valid <= stage5_valid & (command_insert | command_delete);
      end
      else begin
        record_valid <= stage5_valid & stage5_record_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6_key <= stage5_key;
      stage6_index <= stage5_index;
      stage6_lun_fail <= stage5_command & command_lun_fail;
      if (stage5_command) begin
        record_write <= 1'b1;
        record_insert <= command_insert;
        record_way <= command_way;
        record_rule <= command_record_rule;
      end
      else begin
        record_write <= stage5_record_write;
        record_insert <= 1'b0;
        record_way <= stage5_record_way;
        record_rule <= stage5_record_rule;
      end
    end
  end

  assign tracker_insert = record_valid & record_insert;
  assign tracker_delete = record_valid & record_write & ~record_insert;
  assign lun_out_of_range = stage6_valid & stage6_lun_fail;

  // Tracker events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end
    else begin
      event_valid <= record_valid & record_write & control_events;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      event_data <= {stage6_key, 33'd0, record_rule, stage6_index, 6'd0, record_way, record_insert, 8'h03};
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_read && ram_write));
      assert (!(queue_push && queue_count == 3'd3 && !queue_pop));
      assert (!(command_accept && slot_valid));
    end
  end

endmodule
