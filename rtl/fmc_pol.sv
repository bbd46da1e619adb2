// The policers are 32 token buckets with a burst, a rate and a signed 25-bit
// level. Refill visits one bucket per cycle in three steps: its operands are
// selected two cycles ahead, level plus rate is formed one cycle ahead, and
// the refill cycle subtracts the debits made since the select and compares
// with the burst. A frame's debit is taken into a one-entry register in its
// debit cycle and subtracted in the next, and a refill in that next cycle
// takes it as well, so every level matches a debit made in its own cycle. No
// conformance check can fall in the cycle between.
module fmc_pol (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         policer_frame,
  input  logic         policer_check,
  input  logic [4:0]   policer_index,
  input  logic         frame_end,
  input  logic [11:0]  frame_bytes,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [19:0]  cfg_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  cfg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         policer_nonconforming,
  output logic         policed,
  output logic         pol_cfg_done,
  output logic [63:0]  pol_cfg_read_data
);

  localparam int BUCKETS = 32;
  localparam int LENGTH_DEPTH = 4;

  logic signed [24:0] level [BUCKETS];
  logic [23:0]        burst [BUCKETS];
  logic [15:0]        rate [BUCKETS];

  // Configuration command. A read waits until its bucket's operands have
  // been selected for a refill and returns them, which saves a second
  // 32-way select of every bucket. A write waits while its bucket is between
  // that select and its refill, so the refill never misses it.
  logic        command_valid;
  logic        command_write;
  logic        command_mapped;
  logic [4:0]  command_bucket;
  logic        command_level;
  logic [39:0] command_data;
  logic        command_ready;
  logic        command_blocked;
  logic        level_write;
  logic        settings_write;
  logic [4:0]  refill_bucket;
  logic [4:0]  select_bucket;
  logic signed [24:0] select_level;
  logic [15:0] select_rate;
  logic [23:0] select_burst;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end
    else if (cfg_valid & (cfg_address[19:16] == 4'h5)) begin
      command_valid <= 1'b1;
    end
    else if (command_ready) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid & (cfg_address[19:16] == 4'h5)) begin
      command_write <= cfg_write;
      command_mapped <= cfg_address[15:6] == 10'd0;
      command_bucket <= cfg_address[5:1];
      command_level <= cfg_address[0];
      command_data <= cfg_write_data[39:0];
    end
  end

  assign command_blocked = (command_bucket == refill_bucket + 5'd1) | (command_bucket == refill_bucket + 5'd2);
  assign command_ready = command_valid
                       & (~command_mapped
                          | (command_write & ~command_blocked)
                          | (~command_write & (command_bucket == refill_bucket + 5'd1)));
  assign level_write = command_ready & command_write & command_mapped & command_level;
  assign settings_write = command_ready & command_write & command_mapped & ~command_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      pol_cfg_done <= 1'b0;
    end
    else begin
      pol_cfg_done <= command_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (command_ready) begin
      if (command_write || !command_mapped) begin
        pol_cfg_read_data <= 64'd0;
      end
      else if (command_level) begin
        pol_cfg_read_data <= {{39{select_level[24]}}, select_level};
      end
      else begin
        pol_cfg_read_data <= {24'd0, select_rate, select_burst};
      end
    end
  end

  // Refill and select pointers. Bucket 0 is refilled in the first cycle
  // after reset. The select pointer runs two buckets ahead in its own
  // register so that the operand selects start at a flop.
  always_ff @(posedge clk) begin
    refill_bucket <= rst ? 5'd0 : refill_bucket + 5'd1;
    select_bucket <= rst ? 5'd2 : select_bucket + 5'd1;
  end

  // Frame lengths waiting for their frame's cycle 7
  logic [11:0] length_queue [LENGTH_DEPTH];
  logic [2:0]  length_count;
  logic        length_pop;
  logic        length_push;
  logic [11:0] length_head;
  logic        waiting;
  logic        waiting_debit;
  logic [4:0]  waiting_bucket;

  assign length_head = length_queue[0];
  assign length_pop = policer_frame & (length_count != 3'd0);
  assign length_push = frame_end & ~waiting & ~(policer_frame & (length_count == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      length_count <= 3'd0;
    end
    else begin
      length_count <= length_count + {2'd0, length_push} - {2'd0, length_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LENGTH_DEPTH; i++) begin
      if (length_push && 3'(i) == length_count - {2'd0, length_pop}) begin
        length_queue[i] <= frame_bytes;
      end
      else if (length_pop) begin
        length_queue[i] <= length_queue[(i + 1) % LENGTH_DEPTH];
      end
    end
  end

  // A frame that reaches cycle 7 before its last beat waits for its end
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end
    else if (policer_frame & (length_count == 3'd0) & ~frame_end) begin
      waiting <= 1'b1;
    end
    else if (frame_end) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (policer_frame) begin
      waiting_debit <= policer_check & ~level[policer_index][24];
      waiting_bucket <= policer_index;
    end
  end

  // Conformance, on the level at the start of cycle 7
  assign policer_nonconforming = policer_check & level[policer_index][24];

  always_ff @(posedge clk) begin
    if (rst) begin
      policed <= 1'b0;
    end
    else begin
      policed <= policer_nonconforming;
    end
  end

  // Debit of this cycle
  logic        debit_now;
  logic [4:0]  debit_bucket;
  logic [11:0] debit_bytes;

  always_comb begin
    if (waiting) begin
      debit_now = frame_end & waiting_debit;
      debit_bucket = waiting_bucket;
      debit_bytes = frame_bytes;
    end
    else begin
      debit_now = policer_check & ~level[policer_index][24] & ((length_count != 3'd0) | frame_end);
      debit_bucket = policer_index;
      debit_bytes = (length_count != 3'd0) ? length_head : frame_bytes;
    end
  end

  // Pending debit
  logic               pending_valid;
  logic               pending_on_refill;
  logic [4:0]         pending_bucket;
  logic [11:0]        pending_bytes;
  logic signed [24:0] pending_base;
  logic signed [24:0] pending_result;
  logic               pending_apply;

  assign pending_result = pending_base - $signed({13'd0, pending_bytes});
  assign pending_apply = pending_valid & ~pending_on_refill & ~(level_write & (command_bucket == pending_bucket));

  // Refill pipeline
  logic signed [25:0] sum_value;
  logic signed [25:0] sum_excess;
  logic [23:0]        sum_burst;
  logic [12:0]        sum_debits;
  logic [11:0]        applied_early;
  logic [11:0]        applied_late;
  logic               debit_late;

  // Debits applied to the level after its select, and a debit made in the
  // cycle before the refill, are taken off in the refill. Debits are two
  // cycles apart, so at most the first and the last of these three meet.
  assign applied_late = (pending_apply & (pending_bucket == refill_bucket + 5'd1)) ? pending_bytes : 12'd0;
  assign debit_late = debit_now & (debit_bucket == refill_bucket + 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      select_level <= 25'sd0;
      select_rate <= 16'd0;
      select_burst <= 24'd0;
      applied_early <= 12'd0;
      sum_value <= 26'sd0;
      sum_excess <= 26'sd0;
      sum_burst <= 24'd0;
      sum_debits <= 13'd0;
    end
    else begin
      select_level <= level[select_bucket];
      select_rate <= rate[select_bucket];
      select_burst <= burst[select_bucket];
      applied_early <= (pending_apply & (pending_bucket == select_bucket)) ? pending_bytes : 12'd0;
      sum_value <= 26'(select_level) + $signed({10'd0, select_rate});
      sum_excess <= 26'(select_level) + $signed({10'd0, select_rate}) - $signed({2'd0, select_burst});
      sum_burst <= select_burst;
      sum_debits <= debit_late ? {1'b0, applied_early | applied_late} + {1'b0, debit_bytes}
                               : {1'b0, applied_early | applied_late};
    end
  end

  // Refill of this cycle
  // verilator lint_off UNUSEDSIGNAL
  logic signed [25:0] refill_sum;
  logic signed [25:0] refill_excess;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [24:0] refill_result;

  assign refill_sum = sum_value - $signed({13'd0, sum_debits});
  assign refill_excess = sum_excess - $signed({13'd0, sum_debits});
  assign refill_result = refill_excess[25] ? refill_sum[24:0] : $signed({1'b0, sum_burst});

  // Debit register
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_on_refill <= 1'b0;
    end
    else begin
      pending_valid <= debit_now & ~(level_write & (command_bucket == debit_bucket));
      pending_on_refill <= debit_now & ~(level_write & (command_bucket == debit_bucket))
                         & (debit_bucket == refill_bucket + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (debit_now) begin
      pending_bucket <= debit_bucket;
      pending_bytes <= debit_bytes;
      pending_base <= (debit_bucket == refill_bucket) ? refill_result : level[debit_bucket];
    end
  end

  // Buckets, each behind clock gates for its settings and its level
  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
    logic               settings_clk;
    logic               level_clk;
    logic [23:0]        stored_burst;
    logic [15:0]        stored_rate;
    logic signed [24:0] stored_level;
    logic               settings_enable;
    logic               level_enable;
    logic               level_refill;

    assign settings_enable = settings_write & (command_bucket == 5'(b));
    assign level_refill = refill_bucket == 5'(b);
    assign level_enable = level_refill
                        | (level_write & (command_bucket == 5'(b)))
                        | (pending_apply & (pending_bucket == 5'(b)));

    clock_gate u_settings_gate (
      .clk         (clk),
      .enable      (settings_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (settings_clk)
    );

    clock_gate u_level_gate (
      .clk         (clk),
      .enable      (level_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    always_ff @(posedge settings_clk) begin
      if (rst) begin
        stored_burst <= 24'd0;
        stored_rate <= 16'd0;
      end
      else begin
        stored_burst <= command_data[23:0];
        stored_rate <= command_data[39:24];
      end
    end

    // A level write replaces the refill and the debit of its cycle
    always_ff @(posedge level_clk) begin
      if (rst) begin
        stored_level <= 25'sd0;
      end
      else if (level_write && command_bucket == 5'(b)) begin
        stored_level <= command_data[24:0];
      end
      else if (level_refill) begin
        stored_level <= refill_result;
      end
      else begin
        stored_level <= pending_result;
      end
    end

    assign burst[b] = stored_burst;
    assign rate[b] = stored_rate;
    assign level[b] = stored_level;
  end

  // Two debits are at least two cycles apart, so one register holds them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(debit_now && pending_valid));
      assert (!(length_push && length_count == 3'(LENGTH_DEPTH) && !length_pop));
    end
  end

endmodule
