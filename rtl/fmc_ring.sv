// Management ring node. Every word passes through an input and an output
// register, so it leaves two cycles after it enters, and only header words are
// changed on the way. A packet addressed to this unit is taken or refused at its
// header. A taken write writes its data words into the command FIFO as they pass
// and publishes them at the last word, or cancels them when the packet is cut.
module fmc_ring (
  input  logic        scan_en,

  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        mgmt_fifo_rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic        ring_in_last,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic        ring_out_last,
  output logic [63:0] ring_out_data,

  input  logic        credit_return,

  input  logic        clk,
  input  logic        core_fifo_rst,
  output logic        command_valid,
  output logic [84:0] command_data,
  input  logic        command_ready
);

  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_READ = 4'd2;
  localparam int READ_CREDITS = 4;

  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [63:0] in_data;

  logic [19:0] header_address;
  logic [7:0]  header_tag;
  logic [2:0]  header_words;
  logic [3:0]  header_command;
  logic        header_refused;
  logic        header_taken;
  logic        header_broadcast;
  logic [7:0]  header_hops;

  logic        header;
  logic        addressed;
  logic        write_fits;
  logic        read_fits;
  logic        accept;
  logic        take;
  logic        refuse;
  logic        take_write;
  logic        take_read;
  logic [63:0] out_header;

  logic        collecting;
  logic [2:0]  words_expected;
  logic [2:0]  words_received;
  logic [19:0] word_address;
  logic        data_word;
  logic        word_stored;
  logic        packet_complete;

  logic [2:0]  credits_used;
  logic [4:0]  command_free;

  logic        fifo_write;
  logic [84:0] fifo_data;
  logic        fifo_publish;
  logic        fifo_cancel;

  // Input register
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end
    else begin
      in_valid <= ring_in_valid;
      in_first <= ring_in_first;
      in_last <= ring_in_last;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    in_data <= ring_in_data;
  end

  // Header fields
  assign header_address = in_data[19:0];
  assign header_tag = in_data[39:32];
  assign header_words = in_data[42:40];
  assign header_command = in_data[47:44];
  assign header_refused = in_data[53];
  assign header_taken = in_data[54];
  assign header_broadcast = in_data[55];
  assign header_hops = in_data[63:56];

  // Take or refuse
  assign header = in_valid && in_first;
  assign addressed = header_broadcast || (header_hops == 8'd0 && !header_taken && !header_refused);

  // A write header counts its data words against the FIFO room and a read
  // needs one entry. A malformed packet (a write without data, a read with
  // data) is refused.
  assign write_fits = header_command == COMMAND_WRITE
                   && !in_last
                   && header_words != 3'd0
                   && header_words <= 3'd4
                   && 5'(header_words) <= command_free;
  assign read_fits = header_command == COMMAND_READ
                  && in_last
                  && header_words == 3'd0
                  && command_free != 5'd0
                  && credits_used < 3'(READ_CREDITS);

  // The command FIFO side is in reset whenever this side sees the core domain
  // in reset, so that reset is also the refusal condition.
  assign accept = !mgmt_fifo_rst && (write_fits || read_fits);
  assign take = header && addressed && accept;
  assign refuse = header && addressed && !accept;
  assign take_write = take && header_command == COMMAND_WRITE;
  assign take_read = take && header_command == COMMAND_READ;

  always_comb begin
    out_header = in_data;
    if (!header_broadcast && header_hops != 8'd0) begin
      out_header[63:56] = header_hops - 8'd1;
    end
    if (take) begin
      out_header[54] = 1'b1;
    end
    if (refuse) begin
      out_header[53] = 1'b1;
    end
  end

  // Output register
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_last <= 1'b0;
    end
    else begin
      ring_out_valid <= in_valid;
      ring_out_first <= in_first;
      ring_out_last <= in_last;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    ring_out_data <= header ? out_header : in_data;
  end

  // Write packet collection
  assign data_word = in_valid && !in_first && collecting;
  assign packet_complete = data_word && in_last && words_received + 3'd1 == words_expected;
  assign word_stored = in_last ? packet_complete : data_word && words_received != words_expected;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_fifo_rst) begin
      collecting <= 1'b0;
    end
    else if (header) begin
      collecting <= take_write;
    end
    else if (data_word && in_last) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (take_write) begin
      words_expected <= header_words;
      words_received <= 3'd0;
      word_address <= header_address;
    end
    else if (word_stored) begin
      words_received <= words_received + 3'd1;
      word_address <= word_address + 20'd1;
    end
  end

  // A new header while collecting cuts the packet, and a surplus or missing
  // data word at the last word drops it too.
  assign fifo_write = word_stored || take_read;
  assign fifo_data = take_read ? {1'b1, header_address, 56'd0, header_tag} : {1'b0, word_address, in_data};
  assign fifo_publish = packet_complete || take_read;
  assign fifo_cancel = (header && collecting) || (data_word && in_last && !packet_complete);

  // Read credits
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_fifo_rst) begin
      credits_used <= 3'd0;
    end
    else begin
      credits_used <= credits_used + 3'(take_read) - 3'(credit_return);
    end
  end

  // Command FIFO to the core domain
  async_fifo #(
    .WIDTH (85),
    .DEPTH (16)
  ) u_command_fifo (
    .scan_en       (scan_en),
    .write_clk     (mgmt_clk),
    .write_rst     (mgmt_fifo_rst),
    .write_valid   (fifo_write),
    .write_data    (fifo_data),
    .write_publish (fifo_publish),
    .write_cancel  (fifo_cancel),
    .write_free    (command_free),
    .read_clk      (clk),
    .read_rst      (core_fifo_rst),
    .read_valid    (command_valid),
    .read_data     (command_data),
    .read_ready    (command_ready)
  );

endmodule
