// The formatter writes each frame from the delay line, behind a timestamp beat, to the capture ring
// or the mirror staging FIFO. A frame's descriptor arrives three cycles ahead of its first beat and
// waits in a two-entry FIFO until the frame's last beat. Admission is decided at the first beat from
// the largest stored length, and the timestamp beat and beat 0 are written together in the next cycle.
// Every mirrored frame starts on an even staging slot, and the FIFO hands the mirror buffer a pair of
// beats at a time.
module fmc_fmt (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // delayed beat
  input  logic         delayed_valid,
  input  logic         delayed_sof,
  input  logic         delayed_eof,
  input  logic [255:0] delayed_data,
  input  logic [4:0]   delayed_empty,
  input  logic         delayed_error,

  // frame descriptor
  input  logic         desc_valid,
  input  logic [15:0]  desc_verdict,
  input  logic [1:0]   desc_dest,
  input  logic [6:0]   desc_trunc,
  input  logic [1:0]   desc_port,
  input  logic [63:0]  desc_tod,
  input  logic [31:0]  desc_frame_number,

  input  logic         control_capture,
  input  logic         control_mirror,

  // capture ring
  output logic         capture_valid,
  output logic         capture_first,
  output logic [255:0] capture_data,
  output logic [127:0] capture_stamp,
  output logic         capture_close_valid,
  input  logic         capture_close_ready,
  output logic [63:0]  capture_close_header,
  input  logic [10:0]  capture_free,

  // mirror buffer
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [255:0] pair_even,
  output logic [255:0] pair_odd,
  output logic         pair_last,
  output logic         pair_last_odd,
  output logic [4:0]   pair_empty,
  input  logic [6:0]   mirror_free_pairs,

  // counter pulses
  output logic         captured,
  output logic         capture_drop,
  output logic         mirrored,
  output logic         mirror_drop
);

  localparam logic [6:0] MAX_BEATS = 7'd68;
  localparam int DESC_BITS = 123;

  // descriptor FIFO
  logic [6:0]           desc_limit;
  logic [DESC_BITS-1:0] desc_word;
  logic [DESC_BITS-1:0] desc_entry [2];
  logic [DESC_BITS-1:0] desc_head;
  logic                 desc_write_pointer;
  logic                 desc_read_pointer;
  logic [1:0]           desc_count;
  logic                 desc_pop;

  logic [31:0] head_frame_number;
  logic [63:0] head_tod;
  logic [1:0]  head_port;
  logic [15:0] head_verdict;
  logic [1:0]  head_dest;
  logic [6:0]  head_limit;
  logic        head_ready;

  assign desc_limit = (desc_trunc == 7'd0 || desc_trunc > MAX_BEATS) ? MAX_BEATS : desc_trunc;
  assign desc_word = {desc_frame_number, desc_tod, desc_port, desc_verdict, desc_dest, desc_limit};

  for (genvar i = 0; i < 2; i++) begin : g_desc
    logic                 entry_clk;
    logic [DESC_BITS-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((desc_valid & (desc_write_pointer == i[0])) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= desc_word;
    end

    assign desc_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_pointer <= 1'b0;
      desc_read_pointer <= 1'b0;
      desc_count <= 2'd0;
    end
    else begin
      if (desc_valid)
        desc_write_pointer <= ~desc_write_pointer;
      if (desc_pop)
        desc_read_pointer <= ~desc_read_pointer;
      desc_count <= desc_count + {1'b0, desc_valid} - {1'b0, desc_pop};
    end
  end

  assign desc_head = desc_entry[desc_read_pointer];
  assign {head_frame_number, head_tod, head_port, head_verdict, head_dest, head_limit} = desc_head;
  assign head_ready = desc_count != 2'd0;

  // frame tracking
  logic       frame_open;
  logic       frame_capture;
  logic       frame_mirror;
  logic [6:0] beat_count;
  logic       beat_in;
  logic       frame_start;
  logic       frame_end;
  logic [6:0] beat_index;
  logic [6:0] count_next;
  logic       store;
  logic       last_stored;

  assign frame_start = delayed_valid & delayed_sof;
  assign beat_in = delayed_valid & (delayed_sof | frame_open);
  assign frame_end = beat_in & delayed_eof;
  assign desc_pop = frame_end & head_ready;

  assign beat_index = delayed_sof ? 7'd0 : beat_count;
  assign count_next = beat_index + 7'd1;
  assign store = beat_index < head_limit;
  assign last_stored = store & (delayed_eof | count_next == head_limit);

  // admission
  logic        dest_capture;
  logic        dest_mirror;
  logic [10:0] capture_need;
  logic        capture_admit;
  logic [4:0]  mirror_position;
  logic [3:0]  staging_read_pointer;
  logic [4:0]  staging_used;
  logic [4:0]  staging_free;
  logic [8:0]  mirror_room;
  logic [8:0]  mirror_need;
  logic        mirror_admit;

  assign dest_capture = head_ready & head_dest == 2'd1;
  assign dest_mirror = head_ready & head_dest == 2'd2;

  // A beat written in this cycle is not yet in capture_free.
  assign capture_need = {4'd0, head_limit} + (capture_valid ? 11'd3 : 11'd2);
  assign capture_admit = dest_capture & control_capture & capture_free >= capture_need;

  assign staging_used = mirror_position - {staging_read_pointer, 1'b0};
  assign staging_free = 5'd16 - staging_used;
  assign mirror_room = {4'd0, staging_free} + {1'b0, mirror_free_pairs, 1'b0};
  assign mirror_need = {2'd0, head_limit} + 9'd3;
  assign mirror_admit = dest_mirror & control_mirror & staging_free >= 5'd3 & mirror_room >= mirror_need;

  logic capture_store;
  logic mirror_store;

  assign capture_store = beat_in & store & (delayed_sof ? capture_admit : frame_capture);
  assign mirror_store = beat_in & store & (delayed_sof ? mirror_admit : frame_mirror);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_capture <= 1'b0;
      frame_mirror <= 1'b0;
      beat_count <= 7'd0;
    end
    else begin
      if (beat_in) begin
        frame_open <= ~delayed_eof;
        beat_count <= count_next;
      end
      if (frame_start) begin
        frame_capture <= capture_admit;
        frame_mirror <= mirror_admit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      capture_drop <= 1'b0;
      mirrored <= 1'b0;
      mirror_drop <= 1'b0;
    end
    else begin
      captured <= frame_start & capture_admit;
      capture_drop <= frame_start & dest_capture & ~capture_admit;
      mirrored <= frame_start & mirror_admit;
      mirror_drop <= frame_start & dest_mirror & ~mirror_admit;
    end
  end

  // beat register
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (delayed_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    capture_data <= delayed_data;
  end

  // The head still belongs to this frame in the cycle after its first beat, because it is
  // popped at the last beat.
  assign capture_stamp = {head_frame_number, 14'd0, head_port, head_verdict, head_tod};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end
    else begin
      capture_valid <= capture_store;
      capture_first <= frame_start;
    end
  end

  // capture header write-back
  logic        close_load;
  logic        close_clk;
  logic        close_truncated;
  logic [6:0]  close_beats;
  logic [11:0] close_length;
  logic [54:0] close_fields;

  assign close_load = frame_end & (delayed_sof ? capture_admit : frame_capture);
  assign close_truncated = ~store;
  assign close_beats = (close_truncated ? head_limit : count_next) + 7'd2;
  assign close_length = {count_next, 5'd0} - {7'd0, delayed_empty};

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_load | rst),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_fields <= {head_frame_number, head_port, delayed_error, close_truncated, close_length, close_beats};
  end

  always_ff @(posedge clk) begin
    if (rst)
      capture_close_valid <= 1'b0;
    else if (close_load)
      capture_close_valid <= 1'b1;
    else if (capture_close_ready)
      capture_close_valid <= 1'b0;
  end

  assign capture_close_header = {close_fields[54:7], 1'b0, close_fields[6:0], 8'h01};

  // staging positions
  logic       push_even;
  logic       push_odd;
  logic       push_stamp;
  logic       push_last;
  logic [4:0] push_empty;
  logic [2:0] push_pair;

  always_ff @(posedge clk) begin
    if (rst)
      mirror_position <= 5'd0;
    else if (mirror_store) begin
      if (delayed_sof || (last_stored && !mirror_position[0]))
        mirror_position <= mirror_position + 5'd2;
      else
        mirror_position <= mirror_position + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_even <= 1'b0;
      push_odd <= 1'b0;
      push_stamp <= 1'b0;
    end
    else begin
      push_even <= mirror_store & (delayed_sof | ~mirror_position[0]);
      push_odd <= mirror_store & (delayed_sof | mirror_position[0]);
      push_stamp <= mirror_store & delayed_sof;
    end
  end

  always_ff @(posedge clk) begin
    push_last <= last_stored;
    push_empty <= delayed_eof ? delayed_empty : 5'd0;
    push_pair <= mirror_position[3:1];
  end

  // staging FIFO
  logic [255:0] even_word;
  logic [255:0] even_entry [8];
  logic [255:0] odd_entry [8];
  logic [6:0]   side_entry [8];
  logic [3:0]   staging_complete_pointer;

  assign even_word = push_stamp ? {128'd0, capture_stamp} : capture_data;

  for (genvar i = 0; i < 8; i++) begin : g_staging
    logic         even_clk;
    logic         odd_clk;
    logic [255:0] even_beat;
    logic [255:0] odd_beat;

    clock_gate u_even_gate (
      .clk         (clk),
      .enable      ((push_even & push_pair == i[2:0]) | rst),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      ((push_odd & push_pair == i[2:0]) | rst),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_beat <= even_word;
    end

    always_ff @(posedge odd_clk) begin
      odd_beat <= capture_data;
    end

    assign even_entry[i] = even_beat;
    assign odd_entry[i] = odd_beat;

    always_ff @(posedge clk) begin
      if ((push_even || push_odd) && push_pair == i[2:0])
        side_entry[i] <= {push_last, push_odd, push_empty};
    end
  end

  // A pair is complete with its odd beat, or with an even last beat whose odd slot stays empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      staging_complete_pointer <= 4'd0;
      staging_read_pointer <= 4'd0;
    end
    else begin
      if (push_odd || (push_even && push_last))
        staging_complete_pointer <= staging_complete_pointer + 4'd1;
      if (pair_valid && pair_ready)
        staging_read_pointer <= staging_read_pointer + 4'd1;
    end
  end

  assign pair_valid = staging_complete_pointer != staging_read_pointer;
  assign pair_even = even_entry[staging_read_pointer[2:0]];
  assign pair_odd = odd_entry[staging_read_pointer[2:0]];
  assign {pair_last, pair_last_odd, pair_empty} = side_entry[staging_read_pointer[2:0]];

endmodule
