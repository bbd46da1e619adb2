// Asynchronous FIFO with Gray-coded pointers, one clock-gated flop entry per
// slot and a registered read stage. The writer can hold entries back from the
// reader until it publishes them, or cancel them, so a packet crosses whole or
// not at all. The two side resets must overlap until both synchronized
// pointers have settled at zero.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic                          scan_en,

  input  logic                          write_clk,
  input  logic                          write_rst,
  input  logic                          write_valid,
  input  logic [WIDTH-1:0]              write_data,
  input  logic                          write_publish,
  input  logic                          write_cancel,
  output logic [$clog2(DEPTH):0]        write_free,

  input  logic                          read_clk,
  input  logic                          read_rst,
  output logic                          read_valid,
  output logic [WIDTH-1:0]              read_data,
  input  logic                          read_ready
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [WIDTH-1:0]         memory [DEPTH];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_published;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_base;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_published_next;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic [POINTER_WIDTH-1:0] read_pointer_seen;
  logic [POINTER_WIDTH-1:0] write_used;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic                     read_load;

  // Write pointer
  assign write_base = write_cancel ? write_published : write_pointer;
  assign write_pointer_next = write_base + POINTER_WIDTH'(write_valid);
  assign write_published_next = write_publish ? write_pointer_next : write_published;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_published <= '0;
      write_gray <= '0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_published <= write_published_next;
      write_gray <= write_published_next ^ (write_published_next >> 1);
    end
  end

  // Entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = write_valid && (write_base[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry));

    // The gates open during reset, as every gate in the unit does, so no
    // entry keeps its value from before the reset.
    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write || write_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign memory[entry] = entry_data;
  end

  // Free entries as seen by the writer
  sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_comb begin
    read_pointer_seen[POINTER_WIDTH-1] = read_gray_sync[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      read_pointer_seen[bit_index] = read_pointer_seen[bit_index+1] ^ read_gray_sync[bit_index];
    end
  end

  // Registered, so the writer's room check starts at a flop. The count
  // includes every write up to this cycle and lags the reader by the
  // synchronizer, which only ever understates the room.
  assign write_used = write_published_next - read_pointer_seen;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_free <= POINTER_WIDTH'(DEPTH);
    end
    else begin
      write_free <= POINTER_WIDTH'(DEPTH) - write_used;
    end
  end

  // The writer checks its room against write_free, so an entry is never
  // written while the reader may still hold it
  always_ff @(posedge write_clk) begin
    if (!write_rst && write_valid) begin
      assert (POINTER_WIDTH'(write_base - read_pointer_seen) < POINTER_WIDTH'(DEPTH))
        else $error("write into a full FIFO");
    end
  end

  // Read stage
  sync_2ff #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign read_load = (write_gray_sync != read_gray) && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end
    else begin
      if (read_load) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_valid <= read_load || (read_valid && !read_ready);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
    end
  end

endmodule
