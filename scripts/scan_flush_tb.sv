module psb_scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic xbar_in_valid;
  logic xbar_in_ready;
  logic [10:0] xbar_in_tag;
  logic [255:0] xbar_in_data;
  logic epi_out_valid;
  logic epi_out_ready;
  logic [12:0] epi_out_tag;
  logic [255:0] epi_out_data;
  logic err_valid;
  logic [2:0] err_code;
  logic bcast_in_valid;
  logic [511:0] bcast_in_data;
  logic bcast_out_valid;
  logic [511:0] bcast_out_data;

  psb dut (.*);

  logic [31:0] table_word [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  bit shifted [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [15:0] random_state [CHAINS];

  // walking one with a spacing of its own per chain, then alternating, then pseudo-random
  function automatic bit pattern(int chain, int cycle, int longest);
    logic [15:0] state;
    if (cycle < longest)
      return (cycle % (chain + 5)) == 0;
    if (cycle < 2 * longest)
      return ((cycle + chain) % 2) == 1;
    state = random_state[chain];
    random_state[chain] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  initial begin
    string table_path;
    int longest;
    int cycles;
    int failed;
    logic expected;

    clk = 0;
    rst_n = 1;
    scan_en = 1;
    scan_in = 0;
    xbar_in_valid = 0;
    xbar_in_tag = 0;
    xbar_in_data = 0;
    epi_out_ready = 1;
    bcast_in_valid = 0;
    bcast_in_data = 0;

    longest = 0;
    failed = 0;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("no +chains= table given");
      $fatal(1);
    end
    foreach (table_word[chain])
      table_word[chain] = 'x;
    $readmemh(table_path, table_word);
    foreach (table_word[chain]) begin
      if ($isunknown(table_word[chain]) || table_word[chain] < 2) begin
        $display("chain %0d: no length in %s", chain, table_path);
        $fatal(1);
      end
      length[chain] = table_word[chain] >> 1;
      invert[chain] = table_word[chain][0];
      random_state[chain] = 16'(16'hace1 + 977 * chain);
      if (length[chain] > longest)
        longest = length[chain];
    end

    // shift for three fills of the longest chain, so each chain returns at least two fills
    cycles = 3 * longest;
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d flops", cycles, 2 * HALF_PERIOD, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = shifted[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        shifted[chain].push_back(pattern(chain, cycle, longest));
        scan_in[chain] = shifted[chain][cycle];
      end
      #(HALF_PERIOD) clk = 1;
      #(HALF_PERIOD) clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 2 * length[chain])
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL");
      $fatal(1);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end
endmodule
