// Configuration decoder in the core domain. It pops one command at a time from
// the command FIFO and keeps it in the configuration bus registers until it is
// finished. Table addresses go out on the bus and wait for the table's done,
// while ID, CONTROL, AGE_PERIOD, CAPTURE_STATUS, the counters and unmapped
// addresses are answered here. Every read ends with a response to the drain.
module fmc_cfg #(
  parameter int WC_ENTRIES = 20
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_fifo_rst,

  input  logic         command_valid,
  input  logic [84:0]  command_data,
  output logic         command_ready,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [19:0]  cfg_address,
  output logic [63:0]  cfg_write_data,
  input  logic         em_cfg_done,
  input  logic [63:0]  em_cfg_read_data,
  input  logic         xt_cfg_done,
  input  logic [63:0]  xt_cfg_read_data,
  input  logic         act_cfg_done,
  input  logic [63:0]  act_cfg_read_data,
  input  logic         wc_cfg_done,
  input  logic [63:0]  wc_cfg_read_data,
  input  logic         pol_cfg_done,
  input  logic [63:0]  pol_cfg_read_data,

  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  input  logic         rsp_ready,

  output logic         control_capture,
  output logic         control_mirror,
  output logic         control_insert,
  output logic         control_events,
  output logic [15:0]  age_period,

  input  logic         frame_seen,
  input  logic         captured,
  input  logic         capture_drop,
  input  logic         mirrored,
  input  logic         mirror_drop,
  input  logic         policed,
  input  logic         event_drop,
  input  logic         drain_restart,

  input  logic [9:0]   capture_write_pointer,
  input  logic [9:0]   capture_read_pointer,
  input  logic [10:0]  capture_free
);

  localparam logic [63:0] ID_VALUE = 64'h0000_0000_464D_4301;

  localparam logic [3:0] REGION_LOCAL = 4'h0;
  localparam logic [3:0] REGION_EXACT = 4'h1;
  localparam logic [3:0] REGION_TRACKER = 4'h2;
  localparam logic [3:0] REGION_ACTION = 4'h3;
  localparam logic [3:0] REGION_WILDCARD = 4'h4;
  localparam logic [3:0] REGION_POLICER = 4'h5;

  localparam logic [15:0] OFFSET_ID = 16'h0000;
  localparam logic [15:0] OFFSET_CONTROL = 16'h0001;
  localparam logic [15:0] OFFSET_AGE_PERIOD = 16'h0002;
  localparam logic [15:0] OFFSET_CAPTURE_STATUS = 16'h0003;
  localparam logic [15:0] OFFSET_COUNTERS = 16'h0010;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;

  logic        command_read;
  logic [19:0] command_address;
  logic [3:0]  command_region;
  logic [15:0] command_offset;
  logic        counter_selected;
  logic        local_mapped;
  logic        table_mapped;
  logic        local_write;
  logic [63:0] local_read_data;

  logic [3:0]  control;
  logic [31:0] counters [8];
  logic [7:0]  counter_pulses;

  logic        table_done;
  logic [63:0] table_read_data;
  logic [63:0] read_value;
  logic        read_unmapped;
  logic        response_dropped;

  // Command decode
  assign command_read = command_data[84];
  assign command_address = command_data[83:64];
  assign command_region = command_address[19:16];
  assign command_offset = command_address[15:0];
  assign counter_selected = command_offset[15:3] == OFFSET_COUNTERS[15:3];

  assign local_mapped = command_region == REGION_LOCAL
                     && (command_offset == OFFSET_ID
                      || command_offset == OFFSET_CONTROL
                      || command_offset == OFFSET_AGE_PERIOD
                      || command_offset == OFFSET_CAPTURE_STATUS
                      || counter_selected);

  always_comb begin
    case (command_region)
      REGION_EXACT:    table_mapped = command_offset < 16'h0400;
      REGION_TRACKER:  table_mapped = command_offset < 16'h0200;
      REGION_ACTION:   table_mapped = command_offset < 16'h0080;
      REGION_WILDCARD: table_mapped = command_offset < 16'(WC_ENTRIES);
      REGION_POLICER:  table_mapped = command_offset < 16'h0040;
      default:         table_mapped = 1'b0;
    endcase
  end

  assign command_ready = state == STATE_IDLE;
  assign local_write = state == STATE_IDLE && command_valid && !command_read && local_mapped;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      cfg_valid <= 1'b0;
    end
    else begin
      cfg_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (command_valid && table_mapped) begin
            cfg_valid <= 1'b1;
            state <= STATE_WAIT;
          end
          else if (command_valid && command_read) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_WAIT: begin
          if (table_done && cfg_write) begin
            state <= STATE_IDLE;
          end
          else if (table_done) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (rsp_ready || response_dropped) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // The bus registers hold the command until it is finished, and a read
  // carries its tag in the low byte of the write data.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && command_valid) begin
      cfg_write <= !command_read;
      cfg_address <= command_address;
      cfg_write_data <= command_data[63:0];
    end
  end

  // Local registers
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 4'd0;
      age_period <= 16'd0;
    end
    else if (local_write && command_offset == OFFSET_CONTROL) begin
      control <= command_data[3:0];
    end
    else if (local_write && command_offset == OFFSET_AGE_PERIOD) begin
      age_period <= command_data[15:0];
    end
  end

  assign control_capture = control[0];
  assign control_mirror = control[1];
  assign control_insert = control[2];
  assign control_events = control[3];

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_pulses <= 8'd0;
    end
    else begin
      counter_pulses <= {drain_restart, event_drop, policed, mirror_drop, mirrored, capture_drop, captured, frame_seen};
    end
  end

  // A clearing write and an event in the same cycle leave the counter at 1,
  // so no event is lost.
  for (genvar index = 0; index < 8; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counters[index] <= 32'd0;
      end
      else if (local_write && counter_selected && command_offset[2:0] == 3'(index)) begin
        counters[index] <= 32'(counter_pulses[index]);
      end
      else begin
        counters[index] <= counters[index] + 32'(counter_pulses[index]);
      end
    end
  end

  always_comb begin
    local_read_data = 64'd0;
    if (counter_selected) begin
      local_read_data = {32'd0, counters[command_offset[2:0]]};
    end
    else if (command_offset == OFFSET_ID) begin
      local_read_data = ID_VALUE;
    end
    else if (command_offset == OFFSET_CONTROL) begin
      local_read_data = {60'd0, control};
    end
    else if (command_offset == OFFSET_AGE_PERIOD) begin
      local_read_data = {48'd0, age_period};
    end
    else if (command_offset == OFFSET_CAPTURE_STATUS) begin
      local_read_data = {21'd0, capture_free, 6'd0, capture_read_pointer, 6'd0, capture_write_pointer};
    end
  end

  // Table answers
  always_comb begin
    case (cfg_address[19:16])
      REGION_EXACT: begin
        table_done = em_cfg_done;
        table_read_data = em_cfg_read_data;
      end
      REGION_TRACKER: begin
        table_done = xt_cfg_done;
        table_read_data = xt_cfg_read_data;
      end
      REGION_ACTION: begin
        table_done = act_cfg_done;
        table_read_data = act_cfg_read_data;
      end
      REGION_WILDCARD: begin
        table_done = wc_cfg_done;
        table_read_data = wc_cfg_read_data;
      end
      // Policer, the only other region that waits for a done
      default: begin
        table_done = pol_cfg_done;
        table_read_data = pol_cfg_read_data;
      end
    endcase
  end

  // Read response
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && command_valid && command_read && !table_mapped) begin
      read_value <= local_mapped ? local_read_data : 64'd0;
      read_unmapped <= !local_mapped;
    end
    else if (state == STATE_WAIT && table_done) begin
      read_value <= table_read_data;
      read_unmapped <= 1'b0;
    end
  end

  // A management reset empties the response FIFO and returns every read
  // credit, so a read that it meets on its way gets no response, even when
  // its table answers after the reset.
  always_ff @(posedge clk) begin
    if (rst || (state == STATE_IDLE && !core_fifo_rst)) begin
      response_dropped <= 1'b0;
    end
    else if (core_fifo_rst) begin
      response_dropped <= 1'b1;
    end
  end

  assign rsp_valid = state == STATE_RESPOND && !response_dropped;
  assign rsp_data = {read_value, 12'd0, cfg_address, 15'd0, read_unmapped, cfg_write_data[7:0], 8'h02};

endmodule
