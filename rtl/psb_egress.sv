module psb_egress (
  input  logic         clk,
  input  logic         active_clk,
  output logic         busy,
  input  logic         rst_n,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         arrive,
  input  logic [12:0]  arrive_tag,
  input  logic [255:0] arrive_data,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [12:0]  out_tag,
  output logic [255:0] out_data,
  output logic         depart
);

  localparam int ENTRIES = 5;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] read_pointer;
  logic [12:0]        tag [ENTRIES];
  logic [255:0]       data [ENTRIES];

  logic         fifo_empty;
  logic         port_free;
  logic         take_fifo;
  logic         take_arrival;
  logic         load_port;
  logic         push;
  logic [12:0]  head_tag;
  logic [255:0] head_data;
  logic [12:0]  next_tag;
  logic [255:0] next_data;

  assign fifo_empty = valid == '0;
  assign port_free = !out_valid || out_ready;
  assign take_fifo = !fifo_empty && port_free;
  assign take_arrival = fifo_empty && arrive && port_free;
  assign load_port = take_fifo || take_arrival;
  assign push = arrive && !take_arrival;
  assign depart = out_valid && out_ready;
  assign busy = !fifo_empty || out_valid;

  // buffer state
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      valid <= '0;
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      out_valid <= 1'b0;
    end else begin
      valid <= (valid | (push ? write_pointer : '0)) & ~(take_fifo ? read_pointer : '0);
      if (push) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (take_fifo) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      out_valid <= load_port || (out_valid && !out_ready);
    end
  end

  // an arriving root is written under the write pointer even when it goes straight to the
  // port register, because the gate cannot wait for out_ready
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    logic entry_clk;

    psb_clock_gate gate (
      .clk(active_clk),
      .enable(arrive && write_pointer[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [12:0]  stored_tag;
    logic [255:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_tag <= arrive_tag;
      stored_data <= arrive_data;
    end

    assign tag[entry] = stored_tag;
    assign data[entry] = stored_data;
  end

  // oldest entry
  always_comb begin
    head_tag = '0;
    head_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_tag |= {13{read_pointer[entry]}} & tag[entry];
      head_data |= {256{read_pointer[entry]}} & data[entry];
    end
  end

  assign next_tag = fifo_empty ? arrive_tag : head_tag;
  assign next_data = fifo_empty ? arrive_data : head_data;

  // port register
  logic port_clk;

  psb_clock_gate port_gate (
    .clk(active_clk),
    .enable(arrive || !fifo_empty),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (load_port) begin
      out_tag <= next_tag;
      out_data <= next_data;
    end
  end

  // scan shift loads every gated register, so the checks hold only from a reset until the next shift
  logic shifted;

  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  // six credits against five entries and the port register
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || reset || scan_en || shifted) push |-> (valid & write_pointer) == '0);

endmodule
