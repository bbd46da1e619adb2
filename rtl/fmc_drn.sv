// Drain of read responses, tracker events and capture records to the AXI4-Stream port.
// In the core domain the capture reader copies each closed record from the capture ring,
// low half of each beat first, into the drain FIFO, and responses and events share a second
// FIFO. The management side sends one packet at a time and lets responses and events go
// ahead only between capture packets. A core reset closes an open capture packet with an
// abort transfer, and a management reset rewinds the reader to the start of its record.
module fmc_drn (
  input  logic         scan_en,

  input  logic         clk,
  input  logic         rst,
  input  logic         core_fifo_rst,

  // capture ring reader
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [255:0] read_data,
  input  logic         read_first,
  input  logic         read_last,
  output logic         rewind,
  output logic         record_done,

  // responses and events
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         rsp_ready,
  input  logic         event_valid,
  input  logic [127:0] event_data,

  // counter pulses
  output logic         event_drop,
  output logic         drain_restart,

  input  logic         mgmt_clk,
  input  logic         mgmt_rst,
  input  logic         mgmt_fifo_rst,

  output logic         drn_tvalid,
  input  logic         drn_tready,
  output logic [127:0] drn_tdata,
  output logic [15:0]  drn_tkeep,
  output logic         drn_tlast,

  output logic         credit_return
);

  localparam int MESSAGE_DEPTH = 16;
  localparam int RECORD_DEPTH = 8;
  localparam int EVENT_RESERVE = 5;
  localparam logic [7:0] TYPE_RESPONSE = 8'h02;
  localparam logic [7:0] TYPE_ABORT = 8'hFF;

  // Core side

  logic         reader_stopped;
  logic         high_half;
  logic         record_started;
  logic         record_push;
  logic [128:0] record_entry;
  logic [3:0]   record_free;
  logic         record_valid;
  logic [128:0] record_head;
  logic         record_pop;

  logic [4:0]   message_free;
  logic         event_room;
  logic         event_write;
  logic         message_write;
  logic [127:0] message_entry;
  logic         message_valid;
  logic [127:0] message_head;
  logic         message_pop;

  // Capture reader
  assign reader_stopped = rst || core_fifo_rst;
  assign record_push = read_valid && record_free != 4'd0 && !reader_stopped;
  assign read_ready = record_push && high_half;
  assign record_done = read_ready && read_last;
  assign record_entry = high_half ? {read_last, read_data[255:128]} : {1'b0, read_data[127:0]};

  // The ring reader is held at the start of its record for as long as the
  // drain FIFO is in reset, so the first transfer afterwards is a header.
  assign rewind = core_fifo_rst && !rst;

  always_ff @(posedge clk) begin
    if (reader_stopped) begin
      high_half <= 1'b0;
      record_started <= 1'b0;
    end
    else if (record_push) begin
      high_half <= !high_half;
      record_started <= !record_done;
    end
  end

  // Record boundaries
  always_ff @(posedge clk) begin
    if (record_push && !high_half && !record_started) begin
      assert (read_first) else $error("capture record without its header");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_restart <= 1'b0;
    end
    else begin
      drain_restart <= core_fifo_rst && record_started;
    end
  end

  async_fifo #(
    .WIDTH (129),
    .DEPTH (RECORD_DEPTH)
  ) u_record_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_rst     (core_fifo_rst),
    .write_valid   (record_push),
    .write_data    (record_entry),
    .write_publish (1'b1),
    .write_cancel  (1'b0),
    .write_free    (record_free),
    .read_clk      (mgmt_clk),
    .read_rst      (mgmt_fifo_rst),
    .read_valid    (record_valid),
    .read_data     (record_head),
    .read_ready    (record_pop)
  );

  // Responses and events
  assign event_room = message_free >= 5'(EVENT_RESERVE);
  assign event_write = event_valid && event_room;
  assign event_drop = event_valid && !event_room;
  assign rsp_ready = !event_valid && message_free != 5'd0;
  assign message_write = event_write || (rsp_valid && rsp_ready);
  assign message_entry = event_valid ? event_data : rsp_data;

  async_fifo #(
    .WIDTH (128),
    .DEPTH (MESSAGE_DEPTH)
  ) u_message_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_rst     (core_fifo_rst),
    .write_valid   (message_write),
    .write_data    (message_entry),
    .write_publish (1'b1),
    .write_cancel  (1'b0),
    .write_free    (message_free),
    .read_clk      (mgmt_clk),
    .read_rst      (mgmt_fifo_rst),
    .read_valid    (message_valid),
    .read_data     (message_head),
    .read_ready    (message_pop)
  );

  // Management side

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_OPEN,
    PACKET_CUT
  } packet_t;

  packet_t      packet;
  logic         output_load;
  logic         send_abort;
  logic         output_credited;

  // Transfer select
  assign output_load = !drn_tvalid || drn_tready;
  assign send_abort = packet == PACKET_CUT;
  assign message_pop = output_load && !mgmt_fifo_rst && !send_abort && packet == PACKET_IDLE && message_valid;
  assign record_pop = output_load && !mgmt_fifo_rst && !send_abort && !message_pop && record_valid;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      drn_tvalid <= 1'b0;
      drn_tkeep <= 16'hFFFF;
      drn_tlast <= 1'b0;
    end
    else if (output_load) begin
      drn_tvalid <= send_abort || message_pop || record_pop;
      drn_tkeep <= send_abort ? 16'h0000 : 16'hFFFF;
      drn_tlast <= send_abort || message_pop || (record_pop && record_head[128]);
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (output_load && send_abort) begin
      drn_tdata <= {120'd0, TYPE_ABORT};
    end
    else if (message_pop) begin
      drn_tdata <= message_head;
    end
    else if (record_pop) begin
      drn_tdata <= record_head[127:0];
    end
  end

  // Capture packet state
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      packet <= PACKET_IDLE;
    end
    else if (packet == PACKET_OPEN && mgmt_fifo_rst) begin
      packet <= PACKET_CUT;
    end
    else if (output_load && send_abort) begin
      packet <= PACKET_IDLE;
    end
    else if (record_pop && record_head[128]) begin
      packet <= PACKET_IDLE;
    end
    else if (record_pop) begin
      packet <= PACKET_OPEN;
    end
  end

  // Credit return
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst || mgmt_fifo_rst) begin
      output_credited <= 1'b0;
    end
    else if (output_load) begin
      output_credited <= message_pop && message_head[7:0] == TYPE_RESPONSE;
    end
  end

  // A response dropped by a reset of the FIFOs returns no credit, because the
  // node clears its credits with the same reset.
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= drn_tvalid && drn_tready && output_credited && !mgmt_fifo_rst;
    end
  end

endmodule
