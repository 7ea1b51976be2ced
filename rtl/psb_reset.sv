module psb_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // port-facing flops take rst_n itself. this copy, a cycle later, resets the rest of the
  // control and carries the wide fan-out
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

endmodule
