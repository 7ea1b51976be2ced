module psb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [10:0]  in_tag,
  input  logic [255:0] in_data,
  output logic         in_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic [10:0]  head_tag,
  output logic [255:0] head_data,
  output logic         nonempty
);

  logic [1:0]   valid;
  logic         write_pointer;
  logic         read_pointer;
  logic [10:0]  tag [2];
  logic [255:0] data [2];

  logic         push;
  logic [1:0]   push_entry;
  logic [1:0]   pop_entry;
  logic [1:0]   valid_next;

  assign push = in_valid && in_ready;
  assign push_entry = {push && write_pointer, push && !write_pointer};
  assign pop_entry = {pop && read_pointer, pop && !read_pointer};
  assign valid_next = push_entry | (valid & ~pop_entry);

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      valid <= valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      in_ready <= !reset && !(valid_next[0] && valid_next[1]);
    end
  end

  // the gate enable takes in_valid straight from the port, one AND level, so that no skid flop
  // is clocked while the port is quiet. Each gate drives at most 64 flops, which keeps its clock
  // late enough for the port's budget.
  logic [266:0] incoming;

  assign incoming = {in_tag, in_data};

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic [266:0] stored;

    for (genvar group = 0; group < 5; group++) begin : groups
      localparam int LOW = 64 * group;
      localparam int WIDTH = (group == 4) ? 11 : 64;

      logic group_clk;

      psb_clock_gate gate (
        .clk(clk),
        .enable(push_entry[entry]),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        stored[LOW +: WIDTH] <= incoming[LOW +: WIDTH];
      end
    end

    assign tag[entry] = stored[266:256];
    assign data[entry] = stored[255:0];
  end

  assign head_valid = valid[read_pointer];
  assign head_tag = tag[read_pointer];
  assign head_data = data[read_pointer];
  assign nonempty = valid[0] || valid[1];

  // scan shift loads every gated register, so the checks hold only from a reset until the next shift
  logic shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n || scan_en || shifted) pop |-> head_valid);

endmodule
