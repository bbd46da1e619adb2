// The mirror buffer holds 128 beats as pairs at 64 addresses, the even beat in bank 0 and the odd beat
// in bank 1. Pairs are written from the staging FIFO and read for the egress on alternate cycles. A
// returning pair lands in the egress register and a spare register, or is read again later when they
// have no room for it, so the macro output is never held.
module fmc_mir (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // staging FIFO
  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [255:0] pair_even,
  input  logic [255:0] pair_odd,
  input  logic         pair_last,
  input  logic         pair_last_odd,
  input  logic [4:0]   pair_empty,
  output logic [6:0]   mirror_free_pairs,

  // egress
  output logic         mir_valid,
  input  logic         mir_ready,
  output logic         mir_sof,
  output logic         mir_eof,
  output logic [255:0] mir_data,
  output logic [4:0]   mir_empty
);

  // buffer pointers
  logic       read_phase;
  logic [5:0] write_address;
  logic [5:0] read_address;
  logic       pair_write;
  logic       read_issue;
  logic       accept;
  logic [6:0] free_after_write;

  assign pair_ready = ~read_phase & mirror_free_pairs != 7'd0;
  assign pair_write = pair_valid & pair_ready;
  assign read_issue = read_phase & mirror_free_pairs != 7'd64;

  // mir_ready arrives late in the cycle, so it only selects between two counts made from registers.
  assign free_after_write = mirror_free_pairs - {6'd0, pair_write};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_phase <= 1'b0;
      write_address <= 6'd0;
      read_address <= 6'd0;
      mirror_free_pairs <= 7'd64;
    end
    else begin
      read_phase <= ~read_phase;
      if (pair_write)
        write_address <= write_address + 6'd1;
      if (accept)
        read_address <= read_address + 6'd1;
      mirror_free_pairs <= accept ? free_after_write + 7'd1 : free_after_write;
    end
  end

  // frame end of each pair
  logic [6:0] side_entry [64];

  always_ff @(posedge clk) begin
    if (pair_write)
      side_entry[write_address] <= {pair_last, pair_last_odd, pair_empty};
  end

  // macros
  logic [5:0]   bank_address;
  logic [255:0] even_read_data;
  logic [255:0] odd_read_data;

  assign bank_address = read_phase ? read_address : write_address;

  sram_64x256 u_bank0 (
    .clk        (clk),
    .enable     (pair_write | read_issue),
    .write      (pair_write),
    .address    (bank_address),
    .write_data (pair_even),
    .read_data  (even_read_data)
  );

  sram_64x256 u_bank1 (
    .clk        (clk),
    .enable     (pair_write | read_issue),
    .write      (pair_write),
    .address    (bank_address),
    .write_data (pair_odd),
    .read_data  (odd_read_data)
  );

  // returning pair
  logic       read_pending;
  logic       pending_last;
  logic       pending_last_odd;
  logic [4:0] pending_empty;
  logic       frame_start;
  logic       spare_valid;
  logic       spare_eof;
  logic [4:0] spare_empty;
  logic       advance;
  logic       odd_kept;
  logic       out_load;
  logic       spare_load;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      {pending_last, pending_last_odd, pending_empty} <= side_entry[read_address];
  end

  // mir_ready is used in this cycle, but only at register and clock gate inputs (egress, spare valid,
  // read pointer, free count), because the handshake needs the next beat in the cycle after a
  // transfer. A returning pair is taken only when both its beats find room, otherwise it is dropped
  // here and read again.
  assign advance = ~mir_valid | mir_ready;
  assign accept = read_pending & ~spare_valid & advance;
  assign odd_kept = accept & ~(pending_last & ~pending_last_odd);
  assign out_load = advance & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (rst)
      frame_start <= 1'b1;
    else if (accept)
      frame_start <= pending_last;
  end

  // spare register
  logic         spare_clk;
  logic [255:0] spare_data;

  always_ff @(posedge clk) begin
    if (rst)
      spare_valid <= 1'b0;
    else if (odd_kept)
      spare_valid <= 1'b1;
    else if (advance)
      spare_valid <= 1'b0;
  end

  // The spare register also loads while empty when the pair is not taken, since its contents count
  // only under spare_valid. Its clock gate then needs no mir_ready.
  assign spare_load = read_pending & ~spare_valid & ~(pending_last & ~pending_last_odd);

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= odd_read_data;
    spare_eof <= pending_last;
    spare_empty <= pending_last ? pending_empty : 5'd0;
  end

  // egress register
  logic out_clk;
  logic even_eof;

  assign even_eof = pending_last & ~pending_last_odd;

  always_ff @(posedge clk) begin
    if (rst)
      mir_valid <= 1'b0;
    else if (advance)
      mir_valid <= spare_valid | accept;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mir_data <= spare_valid ? spare_data : even_read_data;
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      mir_sof <= 1'b0;
      mir_eof <= 1'b0;
      mir_empty <= 5'd0;
    end
    else if (spare_valid) begin
      mir_sof <= 1'b0;
      mir_eof <= spare_eof;
      mir_empty <= spare_empty;
    end
    else begin
      mir_sof <= frame_start;
      mir_eof <= even_eof;
      mir_empty <= even_eof ? pending_empty : 5'd0;
    end
  end

endmodule
