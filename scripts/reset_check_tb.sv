module psb_reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 0.869;
  localparam int RESET_CYCLES = 4;
  localparam int AFTER_CYCLES = 40;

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

  initial begin
    int unknown;
    int checked;

    unknown = 0;
    checked = 0;
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    xbar_in_valid = 0;
    xbar_in_tag = 0;
    xbar_in_data = 0;
    epi_out_ready = 1;
    bcast_in_valid = 0;
    bcast_in_data = 0;

    // every flop starts unknown, and rst_n is low for the first edges
    for (int cycle = 1; cycle <= RESET_CYCLES + AFTER_CYCLES; cycle++) begin
      #(PERIOD / 2) clk = 1;
      #(PERIOD / 4) rst_n = cycle >= RESET_CYCLES;
      #(PERIOD / 4) clk = 0;

      // outputs are judged from the last reset edge on
      if (cycle >= RESET_CYCLES) begin
        checked++;
        if ($isunknown({xbar_in_ready, epi_out_valid, err_valid, bcast_out_valid, scan_out})) begin
          unknown++;
          if (unknown <= 8)
            $display("edge %0d%s: xbar_in_ready %b, epi_out_valid %b, err_valid %b, bcast_out_valid %b, scan_out %b",
                     cycle, cycle == RESET_CYCLES ? " (last in reset)" : "", xbar_in_ready, epi_out_valid,
                     err_valid, bcast_out_valid, scan_out);
        end
      end
    end

    $display("%0d edges checked from the last of %0d reset edges, %0d with an unknown control output",
             checked, RESET_CYCLES, unknown);
    if (unknown != 0) begin
      $display("RESET CHECK FAIL");
      $fatal(1);
    end
    $display("RESET CHECK PASS");
    $finish;
  end
endmodule
