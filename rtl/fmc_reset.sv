// Reset synchronizers for both domains and the resets of the clock-crossing FIFOs.
// Each reset is synchronized in its own domain, passed to the other domain, and
// passed back as an acknowledge. A FIFO side resets as soon as the other domain
// is in reset, but for a reset of its own domain it waits for the acknowledge, so
// that its pointers never jump while the other side can still read them.
module fmc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,

  output logic rst,
  output logic mgmt_rst,
  output logic core_fifo_rst,
  output logic mgmt_fifo_rst
);

  logic core_ready;
  logic core_ready_in_mgmt;
  logic core_ready_acknowledge;
  logic mgmt_ready;
  logic mgmt_ready_in_core;
  logic mgmt_ready_acknowledge;

  // Own domains
  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_ready)
  );

  sync_2ff u_mgmt_sync (
    .clk (mgmt_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_ready)
  );

  assign rst = !core_ready;
  assign mgmt_rst = !mgmt_ready;

  // Across and back
  sync_2ff u_core_to_mgmt (
    .clk (mgmt_clk),
    .d   (core_ready),
    .q   (core_ready_in_mgmt)
  );

  sync_2ff u_core_acknowledge (
    .clk (clk),
    .d   (core_ready_in_mgmt),
    .q   (core_ready_acknowledge)
  );

  sync_2ff u_mgmt_to_core (
    .clk (clk),
    .d   (mgmt_ready),
    .q   (mgmt_ready_in_core)
  );

  sync_2ff u_mgmt_acknowledge (
    .clk (mgmt_clk),
    .d   (mgmt_ready_in_core),
    .q   (mgmt_ready_acknowledge)
  );

  // FIFO sides
  assign core_fifo_rst = !mgmt_ready_in_core || (rst && !core_ready_acknowledge);
  assign mgmt_fifo_rst = !core_ready_in_mgmt || (mgmt_rst && !mgmt_ready_acknowledge);

endmodule
