// Tap landing: port registers, frame tracking and frame length
module fmc_tap (
  input  logic         clk,
  input  logic         rst,
  input  logic         tap_valid,
  input  logic         tap_sof,
  input  logic         tap_eof,
  input  logic [255:0] tap_data,
  input  logic [4:0]   tap_empty,
  input  logic [1:0]   tap_port,
  input  logic         tap_error,
  input  logic [63:0]  tod_ns,
  output logic         beat_valid,
  output logic         beat_sof,
  output logic         beat_eof,
  output logic [255:0] beat_data,
  output logic [4:0]   beat_empty,
  output logic         beat_error,
  output logic [1:0]   beat_port,
  output logic [63:0]  beat_tod,
  output logic         frame_seen,
  output logic         frame_end,
  output logic [11:0]  frame_bytes
);

  logic       port_valid;
  logic       in_frame;
  logic [6:0] beat_count;

  // Port registers
  always_ff @(posedge clk) begin
    port_valid <= tap_valid & ~rst;
    beat_sof <= tap_sof;
    beat_eof <= tap_eof;
    beat_data <= tap_data;
    beat_empty <= tap_empty;
    beat_port <= tap_port;
    beat_error <= tap_error;
    beat_tod <= tod_ns;
  end

  // Beat number within the frame
  always_ff @(posedge clk) begin
    if (tap_valid) begin
      beat_count <= tap_sof ? 7'd1 : beat_count + 7'd1;
    end
  end

  // Beats of a frame whose first beat came during reset are dropped, so every
  // beat that leaves this unit belongs to a frame with an accepted first beat.
  assign beat_valid = port_valid & (beat_sof | in_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end
    else if (beat_valid) begin
      in_frame <= ~beat_eof;
    end
  end

  // Frame events
  assign frame_seen = beat_valid & beat_sof;
  assign frame_end = beat_valid & beat_eof;
  assign frame_bytes = {beat_count, 5'd0} - {7'd0, beat_empty};

endmodule
