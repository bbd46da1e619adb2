// The capture ring holds 1,024 beats in four banks interleaved by beat address. The formatter writes
// each record as a reserved header slot, the timestamp beat and the data beats, and writes the header
// back after the frame's last beat, which closes the record. Per bank a data write goes first, then
// the header write-back, then a drain read. The drain reads closed records in order through a one-beat
// output register and frees each record once it has taken the record's last beat.
module fmc_cap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // formatter writes
  input  logic         capture_valid,
  input  logic         capture_first,
  input  logic [255:0] capture_data,
  input  logic [127:0] capture_stamp,
  input  logic         capture_close_valid,
  output logic         capture_close_ready,
  input  logic [63:0]  capture_close_header,

  // ring state, to the formatter and CAPTURE_STATUS
  output logic [10:0]  capture_free,
  output logic [9:0]   capture_write_pointer,
  output logic [9:0]   capture_read_pointer,

  // reader for the drain
  output logic         read_valid,      // read_data holds a beat of a closed record
  input  logic         read_ready,      // drain takes the beat this cycle
  output logic [255:0] read_data,       // beat, reserved bits of header and timestamp beats read 0
  output logic         read_first,      // beat is the record header
  output logic         read_last,       // beat is the last of the record
  input  logic         rewind,          // go back to the header of the record being sent
  input  logic         record_done      // free the record whose last beat was taken
);

  // write side
  logic [10:0] write_pointer;
  logic [10:0] closed_pointer;
  logic [10:0] free_pointer;
  logic [9:0]  header_address;
  logic [9:0]  beat_address;
  logic [9:0]  stamp_address;
  logic [3:0]  beat_hit;
  logic [3:0]  stamp_hit;
  logic [3:0]  header_hit;
  logic [3:0]  bank_busy;
  logic        stamp_write;

  assign stamp_write = capture_valid & capture_first;
  assign stamp_address = write_pointer[9:0] + 10'd1;
  assign beat_address = capture_first ? write_pointer[9:0] + 10'd2 : write_pointer[9:0];

  for (genvar b = 0; b < 4; b++) begin : g_hit
    assign beat_hit[b] = capture_valid & beat_address[1:0] == b[1:0];
    assign stamp_hit[b] = stamp_write & stamp_address[1:0] == b[1:0];
    assign header_hit[b] = capture_close_valid & header_address[1:0] == b[1:0] & ~beat_hit[b] & ~stamp_hit[b];
    assign bank_busy[b] = beat_hit[b] | stamp_hit[b] | header_hit[b];
  end

  assign capture_close_ready = |header_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 11'd0;
      closed_pointer <= 11'd0;
    end
    else begin
      if (stamp_write)
        write_pointer <= write_pointer + 11'd3;
      else if (capture_valid)
        write_pointer <= write_pointer + 11'd1;
      if (capture_close_valid && capture_close_ready)
        closed_pointer <= closed_pointer + {3'd0, capture_close_header[15:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_write)
      header_address <= write_pointer[9:0];
  end

  // reader
  logic [10:0]  cursor;
  logic [10:0]  record_end;
  logic         header_next;
  logic         stamp_next;
  logic         record_read;
  logic         read_pending;
  logic         pending_header;
  logic         pending_stamp;
  logic [3:0]   pending_bank;
  logic         read_want;
  logic         read_issue;
  logic [3:0]   read_hit;
  logic [255:0] bank_read_data [4];
  logic [255:0] selected_data;
  logic         output_clk;
  logic         read_last_next;

  assign read_want = ~read_pending & (~read_valid | read_ready) & cursor != closed_pointer & ~record_read & ~rewind;
  assign read_issue = read_want & ~bank_busy[cursor[1:0]];

  for (genvar b = 0; b < 4; b++) begin : g_read_hit
    assign read_hit[b] = read_issue & cursor[1:0] == b[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pointer <= 11'd0;
      cursor <= 11'd0;
      header_next <= 1'b1;
      stamp_next <= 1'b0;
      record_read <= 1'b0;
      read_pending <= 1'b0;
    end
    else begin
      if (record_done)
        free_pointer <= record_end;

      if (rewind) begin
        cursor <= record_done ? record_end : free_pointer;
        header_next <= 1'b1;
        stamp_next <= 1'b0;
        record_read <= 1'b0;
        read_pending <= 1'b0;
      end
      else begin
        if (read_issue) begin
          cursor <= cursor + 11'd1;
          header_next <= 1'b0;
          stamp_next <= header_next;
        end
        else if (record_done)
          header_next <= 1'b1;

        if (read_pending && read_last_next)
          record_read <= 1'b1;
        else if (record_done)
          record_read <= 1'b0;

        read_pending <= read_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_header <= header_next;
      pending_stamp <= stamp_next;
      pending_bank <= read_hit;
    end
  end

  // The record's end is taken from the header beat while it waits at the output, which is always
  // before the second beat of the record returns.
  always_ff @(posedge clk) begin
    if (read_valid && read_first)
      record_end <= free_pointer + {3'd0, read_data[15:8]};
  end

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (pending_bank[b])
        selected_data = selected_data | bank_read_data[b];
    end
  end

  assign read_last_next = ~pending_header & cursor[9:0] == record_end[9:0];

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Header and timestamp beats are written to the low macro only, and their high half is forced to 0 here.
  always_ff @(posedge output_clk) begin
    read_data[127:0] <= selected_data[127:0];
    read_data[255:128] <= (pending_header | pending_stamp) ? 128'd0 : selected_data[255:128];
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      read_first <= 1'b0;
      read_last <= 1'b0;
    end
    else begin
      read_first <= pending_header;
      read_last <= read_last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rewind)
      read_valid <= 1'b0;
    else if (read_pending)
      read_valid <= 1'b1;
    else if (read_ready)
      read_valid <= 1'b0;
  end

  // ring state
  logic [10:0] next_write_pointer;
  logic [10:0] next_free_pointer;

  assign next_write_pointer = write_pointer + (stamp_write ? 11'd3 : {10'd0, capture_valid});
  assign next_free_pointer = record_done ? record_end : free_pointer;

  // Used beats are at most 1,024, so adding 1,024 to the pointer difference only flips bit 10.
  always_ff @(posedge clk) begin
    if (rst)
      capture_free <= 11'd1024;
    else
      capture_free <= (next_free_pointer - next_write_pointer) ^ 11'h400;
  end

  assign capture_write_pointer = write_pointer[9:0];
  assign capture_read_pointer = free_pointer[9:0];

  // banks
  logic [3:0]   low_enable;
  logic [3:0]   high_enable;
  logic [7:0]   bank_row [4];
  logic [127:0] low_word [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign low_enable[b] = bank_busy[b] | read_hit[b];
    assign high_enable[b] = beat_hit[b] | read_hit[b];

    assign bank_row[b] = beat_hit[b]   ? beat_address[9:2]
                       : stamp_hit[b]  ? stamp_address[9:2]
                       : header_hit[b] ? header_address[9:2]
                       : cursor[9:2];

    assign low_word[b] = beat_hit[b]  ? capture_data[127:0]
                       : stamp_hit[b] ? capture_stamp
                       : {64'd0, capture_close_header};
  end

  sram_256x128 u_bank0_lo (
    .clk        (clk),
    .enable     (low_enable[0]),
    .write      (bank_busy[0]),
    .address    (bank_row[0]),
    .write_data (low_word[0]),
    .read_data  (bank_read_data[0][127:0])
  );

  sram_256x128 u_bank0_hi (
    .clk        (clk),
    .enable     (high_enable[0]),
    .write      (beat_hit[0]),
    .address    (bank_row[0]),
    .write_data (capture_data[255:128]),
    .read_data  (bank_read_data[0][255:128])
  );

  sram_256x128 u_bank1_lo (
    .clk        (clk),
    .enable     (low_enable[1]),
    .write      (bank_busy[1]),
    .address    (bank_row[1]),
    .write_data (low_word[1]),
    .read_data  (bank_read_data[1][127:0])
  );

  sram_256x128 u_bank1_hi (
    .clk        (clk),
    .enable     (high_enable[1]),
    .write      (beat_hit[1]),
    .address    (bank_row[1]),
    .write_data (capture_data[255:128]),
    .read_data  (bank_read_data[1][255:128])
  );

  sram_256x128 u_bank2_lo (
    .clk        (clk),
    .enable     (low_enable[2]),
    .write      (bank_busy[2]),
    .address    (bank_row[2]),
    .write_data (low_word[2]),
    .read_data  (bank_read_data[2][127:0])
  );

  sram_256x128 u_bank2_hi (
    .clk        (clk),
    .enable     (high_enable[2]),
    .write      (beat_hit[2]),
    .address    (bank_row[2]),
    .write_data (capture_data[255:128]),
    .read_data  (bank_read_data[2][255:128])
  );

  sram_256x128 u_bank3_lo (
    .clk        (clk),
    .enable     (low_enable[3]),
    .write      (bank_busy[3]),
    .address    (bank_row[3]),
    .write_data (low_word[3]),
    .read_data  (bank_read_data[3][127:0])
  );

  sram_256x128 u_bank3_hi (
    .clk        (clk),
    .enable     (high_enable[3]),
    .write      (beat_hit[3]),
    .address    (bank_row[3]),
    .write_data (capture_data[255:128]),
    .read_data  (bank_read_data[3][255:128])
  );

endmodule
