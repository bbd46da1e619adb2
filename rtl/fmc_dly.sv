// Delay line that carries the tap beat to the formatter, matched to the verdict
module fmc_dly #(
  parameter int DLY_STAGES = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_sof,
  input  logic         beat_eof,
  input  logic [255:0] beat_data,
  input  logic [4:0]   beat_empty,
  input  logic         beat_error,

  output logic         delayed_valid,
  output logic         delayed_sof,
  output logic         delayed_eof,
  output logic [255:0] delayed_data,
  output logic [4:0]   delayed_empty,
  output logic         delayed_error
);

  localparam int PAYLOAD_BITS = 3 + 5 + 256;

  logic [DLY_STAGES:0]     stage_valid;
  logic [PAYLOAD_BITS-1:0] stage_payload [DLY_STAGES+1];
  logic [PAYLOAD_BITS-1:0] last_payload;

  assign stage_valid[0] = beat_valid;
  assign stage_payload[0] = {beat_sof, beat_eof, beat_error, beat_empty, beat_data};

  for (genvar i = 0; i < DLY_STAGES; i++) begin : g_stage
    logic                    stage_clk;
    logic                    valid;
    logic [PAYLOAD_BITS-1:0] payload;

    // The payload only moves behind a valid beat, while valid itself shifts every cycle.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= stage_valid[i];
    end

    assign stage_valid[i+1] = valid;

    // The kit's flops have only an inverted output. Every stage after the first stores its
    // neighbour's payload inverted, so the chain needs no inverter per bit.
    always_ff @(posedge stage_clk) begin
      if (i == 0)
        payload <= stage_payload[i];
      else
        payload <= ~stage_payload[i];
    end

    assign stage_payload[i+1] = payload;
  end

  assign delayed_valid = stage_valid[DLY_STAGES];
  assign last_payload = (DLY_STAGES % 2 == 0) ? ~stage_payload[DLY_STAGES] : stage_payload[DLY_STAGES];
  assign {delayed_sof, delayed_eof, delayed_error, delayed_empty, delayed_data} = last_payload;

endmodule
