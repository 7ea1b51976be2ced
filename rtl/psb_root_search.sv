module psb_root_search (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [255:0] root_ready,
  input  logic         issued,
  input  logic         decided,
  output logic         candidate_valid,
  output logic [7:0]   candidate_entry
);

  logic [7:0]   pointer;
  logic [255:0] ready;
  logic [255:0] after_pointer;
  logic [255:0] upper;
  logic         upper_found;
  logic [7:0]   upper_entry;
  logic         any_found;
  logic [7:0]   any_entry;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  // sixteen groups of sixteen keep the search shallow
  function automatic logic [8:0] lowest_of_256(input logic [255:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_lowest;
    logic [3:0]       group;

    for (int g = 0; g < 16; g++) begin
      group_any[g] = bits[16*g +: 16] != 16'd0;
      group_lowest[g] = lowest_of_16(bits[16*g +: 16]);
    end
    group = lowest_of_16(group_any);
    lowest_of_256 = {group_any != 16'd0, group, group_lowest[group]};
  endfunction

  // the entry issued last cycle still reads as root-ready until its clear lands at the end of
  // this cycle, so it is left out here to avoid issuing it twice
  always_comb begin
    ready = root_ready;
    if (issued) begin
      ready[pointer] = 1'b0;
    end

    for (int entry = 0; entry < 256; entry++) begin
      after_pointer[entry] = 8'(entry) > pointer;
    end
  end

  assign upper = ready & after_pointer;
  assign {upper_found, upper_entry} = lowest_of_256(upper);
  assign {any_found, any_entry} = lowest_of_256(ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 8'd0;
      candidate_valid <= 1'b0;
      candidate_entry <= 8'd0;
    end else begin
      if (decided) begin
        pointer <= candidate_entry;
      end
      candidate_valid <= any_found && !decided;
      candidate_entry <= upper_found ? upper_entry : any_entry;
    end
  end

  // scan shift loads every gated register, so the checks hold only from a reset until the next shift
  logic shifted;

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  candidate_still_ready: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) candidate_valid |-> root_ready[candidate_entry]);

endmodule
