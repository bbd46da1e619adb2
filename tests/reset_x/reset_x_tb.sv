`timescale 1ns/1ps

// Four-state reset run of a gate-level fmc netlist from an unknown start
module reset_x_tb;

  localparam real CLK_PERIOD = 0.9434;
  localparam real MGMT_CLK_PERIOD = 2.0;
  localparam int RUN_CYCLES = 500;
  localparam int CONTROLS = 11;

  // Ports
  logic clk = 0;
  logic mgmt_clk = 0;
  logic rst_n = 1;
  logic mgmt_rst_n = 1;
  logic tap_valid = 0;
  logic tap_sof = 0;
  logic tap_eof = 0;
  logic [255:0] tap_data = '0;
  logic [4:0] tap_empty = '0;
  logic [1:0] tap_port = '0;
  logic tap_error = 0;
  wire vrd_valid;
  wire [15:0] vrd_data;
  wire mir_valid;
  logic mir_ready = 1;
  wire mir_sof;
  wire mir_eof;
  wire [255:0] mir_data;
  wire [4:0] mir_empty;
  logic [63:0] tod_ns = '0;
  logic ring_in_valid = 0;
  logic ring_in_first = 0;
  logic ring_in_last = 0;
  logic [63:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_first;
  wire ring_out_last;
  wire [63:0] ring_out_data;
  wire drn_tvalid;
  logic drn_tready = 1;
  wire [127:0] drn_tdata;
  wire [15:0] drn_tkeep;
  wire drn_tlast;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;

  fmc dut (
`include "ports.svh"
  );

  // Clocks
  // The management clock starts 0.3 ns late, so that its edges do not line up with clk.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(MGMT_CLK_PERIOD / 2) mgmt_clk = ~mgmt_clk;
  end

  always @(posedge clk) tod_ns <= tod_ns + 1;

  // Resets
  // Both are asserted at time 0 for the specification's minimum length, each counted in its
  // own clock, and released at a falling edge.
  int core_reset_cycles = 264;
  int mgmt_reset_cycles = 8;
  bit core_released = 0;
  bit mgmt_released = 0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("mgmt_reset_cycles=%d", mgmt_reset_cycles));
    fork
      begin
        rst_n = core_reset_cycles == 0;
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        core_released = 1;
      end
      begin
        mgmt_rst_n = mgmt_reset_cycles == 0;
        repeat (mgmt_reset_cycles) @(posedge mgmt_clk);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1;
        mgmt_released = 1;
      end
    join
  end

  // Control outputs
  // Each is sampled at every falling edge of its clock once its domain's reset is released.
  string control_name [CONTROLS];
  int unknown_cycles [CONTROLS];
  realtime first_unknown [CONTROLS];
  int core_samples = 0;
  int mgmt_samples = 0;

  task automatic sample(int index, string name, bit unknown);
    control_name[index] = name;
    if (unknown) begin
      if (unknown_cycles[index] == 0)
        first_unknown[index] = $realtime;
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk)
    if (core_released) begin
      core_samples++;
      sample(0, "vrd_valid", $isunknown(vrd_valid));
      sample(1, "mir_valid", $isunknown(mir_valid));
      sample(2, "mir_sof", $isunknown(mir_sof));
      sample(3, "mir_eof", $isunknown(mir_eof));
      sample(4, "mir_empty", $isunknown(mir_empty));
    end

  always @(negedge mgmt_clk)
    if (mgmt_released) begin
      mgmt_samples++;
      sample(5, "ring_out_valid", $isunknown(ring_out_valid));
      sample(6, "ring_out_first", $isunknown(ring_out_first));
      sample(7, "ring_out_last", $isunknown(ring_out_last));
      sample(8, "drn_tvalid", $isunknown(drn_tvalid));
      sample(9, "drn_tkeep", $isunknown(drn_tkeep));
      sample(10, "drn_tlast", $isunknown(drn_tlast));
    end

  // Data outputs
  function automatic int unknown_bits(logic [255:0] value, int width);
    int count;

    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  int failed;
  int data_unknown;

  initial begin
    wait (core_released && mgmt_released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    failed = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_cycles[index]) begin
        $display("%-15s unknown in %0d cycles, first at %0.3f ns", control_name[index], unknown_cycles[index],
                 first_unknown[index]);
        failed++;
      end

    data_unknown = unknown_bits(vrd_data, 16) + unknown_bits(mir_data, 256) + unknown_bits(ring_out_data, 64) +
                   unknown_bits(drn_tdata, 128) + unknown_bits(scan_out, 18);
    $display("unknown data bits at the end: vrd_data %0d, mir_data %0d, ring_out_data %0d, drn_tdata %0d, scan_out %0d",
             unknown_bits(vrd_data, 16), unknown_bits(mir_data, 256), unknown_bits(ring_out_data, 64),
             unknown_bits(drn_tdata, 128), unknown_bits(scan_out, 18));

    if (failed) begin
      $display("four-state: FAIL, %0d of %0d control outputs unknown after reset, %0d clk and %0d mgmt_clk cycles",
               failed, CONTROLS, core_samples, mgmt_samples);
      $fatal(1);
    end
    $display("four-state: PASS, %0d control outputs, 0 unknown after reset, %0d clk and %0d mgmt_clk cycles, %0d data bits unknown",
             CONTROLS, core_samples, mgmt_samples, data_unknown);
    $finish;
  end

endmodule
