`timescale 1ns/1ps

// Scan shift flush of every chain of a gate-level fmc netlist
module scan_flush_tb;

  localparam int CHAINS = 18;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 128;
  localparam int HEAD = 16;
  localparam real PERIOD = 10.0;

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
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fmc dut (
`include "ports.svh"
  );

  // Shift clock
  // Both domains shift together at 100 MHz, as on the tester.
  always #(PERIOD / 2) clk = ~clk;
  always @(clk) mgmt_clk = clk;

  // Chain file
  int length [CHAINS];
  int listed [CHAINS];
  int longest;
  int total;

  task automatic read_chains(string path);
    int file;
    int index;
    int value;
    int current;
    string line;
    string word;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan flush: FAIL, can't read %s", path);
      $fatal(1);
    end
    current = -1;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %d", index, value) == 2) begin
        if (index < 0 || index >= CHAINS || length[index] != 0) begin
          $display("scan flush: FAIL, chain %0d in %s is out of range or listed twice", index, path);
          $fatal(1);
        end
        length[index] = value;
        current = index;
      end
      else if (current >= 0 && $sscanf(line, "%s", word) == 1)
        listed[current]++;
    end
    $fclose(file);
  endtask

  // Pattern
  // Each chain gets a walking 1 and a walking 0 ahead of its own PRBS-23 sequence, so that a
  // chain stitched to another chain's input is seen as well as one of the wrong length.
  bit sent [CHAINS][MAX_LENGTH + MARGIN];
  logic seen [CHAINS][MAX_LENGTH + MARGIN];

  function automatic bit head_bit(int position);
    if (position < HEAD / 2)
      return position == 3;
    return position != HEAD / 2 + 3;
  endfunction

  task automatic make_pattern(int cycles);
    bit [22:0] prbs;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs = 23'h5a5a5 ^ (23'h1f3 * (chain + 1));
      for (int t = 0; t < cycles; t++) begin
        if (t < HEAD) begin
          sent[chain][t] = head_bit(t);
        end
        else begin
          sent[chain][t] = prbs[22];
          prbs = {prbs[21:0], prbs[22] ^ prbs[17]};
        end
      end
    end
  endtask

  // Where a chain's data came back, if anywhere
  task automatic find_return(input int chain, input int cycles, output int found, output bit inverted);
    int errors;

    found = -1;
    inverted = 0;
    for (int delay = 0; delay < cycles - HEAD - 32 && found < 0; delay++)
      for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
        errors = 0;
        for (int t = delay; t < cycles && errors == 0; t++)
          if (seen[chain][t] !== (sent[chain][t - delay] ^ polarity[0]))
            errors++;
        if (errors == 0) begin
          found = delay;
          inverted = polarity[0];
        end
      end
  endtask

  string chain_path;
  int cycles;
  bit wrong [CHAINS];
  int failed;
  int mismatches;
  int unknown;
  bit polarity;
  int found;
  bit inverted;
  logic value;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("scan flush: FAIL, no +chains=FILE");
      $fatal(1);
    end
    read_chains(chain_path);

    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: not in the chain file", chain);
        wrong[chain] = 1;
      end
      else if (listed[chain] != length[chain]) begin
        $display("chain %0d: header gives %0d flops, %0d are listed", chain, length[chain], listed[chain]);
        wrong[chain] = 1;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    if (longest > MAX_LENGTH) begin
      $display("scan flush: FAIL, a chain of %0d flops, the bench takes %0d", longest, MAX_LENGTH);
      $fatal(1);
    end
    cycles = longest + MARGIN;
    make_pattern(cycles);

    // Shift
    // At falling edge t, scan_out holds what the rising edge before it shifted out, and bit t
    // goes in for the next rising edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
    end

    // Compare
    // Bit t comes back at falling edge t + length, inverted once per flop. Each bit is copied to
    // a scalar first, because Icarus's $isunknown gives wrong answers on an element of a
    // two-dimensional unpacked array.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        continue;
      polarity = length[chain] % 2;
      mismatches = 0;
      unknown = 0;
      for (int t = length[chain]; t < cycles; t++) begin
        value = seen[chain][t];
        if ($isunknown(value))
          unknown++;
        else if (value !== (sent[chain][t - length[chain]] ^ polarity))
          mismatches++;
      end
      if (mismatches || unknown) begin
        find_return(chain, cycles, found, inverted);
        $write("chain %0d: %0d flops in the file, %0d of %0d bits wrong and %0d unknown, ", chain, length[chain],
               mismatches, cycles - length[chain], unknown);
        if (found < 0)
          $display("the pattern never came back");
        else if (inverted)
          $display("the pattern came back after %0d shifts, inverted", found);
        else
          $display("the pattern came back after %0d shifts", found);
        wrong[chain] = 1;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      failed += wrong[chain];
    if (failed) begin
      $display("scan flush: FAIL, %0d of %0d chains wrong, %0d flops", failed, CHAINS, total);
      $fatal(1);
    end
    $display("scan flush: PASS, %0d chains, %0d flops, every chain returned its pattern in %0d shifts", CHAINS, total,
             cycles);
    $finish;
  end

endmodule
