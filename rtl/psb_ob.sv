module psb_ob #(
  parameter int OB_ENTRIES = 6
) (
  input  logic                  clk,
  output logic                  busy,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  skid_nonempty,
  input  logic [9:0]            skid_tag,
  input  logic [255:0]          skid_data,
  input  logic                  landing_take,
  output logic                  landing_valid,
  output logic                  head_valid,
  output logic [9:0]            head_tag,
  output logic [255:0]          head_data,
  input  logic                  head_pop,
  output logic                  head2_valid,
  output logic [9:0]            head2_tag,
  output logic [255:0]          head2_data,
  input  logic                  head2_pop,
  output logic [OB_ENTRIES-1:0] reserve_choice,
  output logic                  free_two,
  output logic                  free_three,
  input  logic                  reserve_take,
  input  logic [OB_ENTRIES-1:0] sum_write,
  input  logic [255:0]          sum_data,
  input  logic [OB_ENTRIES-1:0] sum_release,
  input  logic [OB_ENTRIES-1:0] link,
  output logic [255:0]          link_data
);

  localparam int PAIRS = OB_ENTRIES * (OB_ENTRIES - 1) / 2;

  // older[pair_index(i, j)] is set when entry i was filled before entry j, for i < j
  function automatic int pair_index(input int i, input int j);
    pair_index = i * OB_ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [OB_ENTRIES-1:0] holds_beat;
  logic [OB_ENTRIES-1:0] holds_sum;
  logic [OB_ENTRIES-1:0] landing;
  logic [OB_ENTRIES-1:0] head;
  logic [PAIRS-1:0]      older;
  logic [9:0]            tag [OB_ENTRIES];
  logic [255:0]          data [OB_ENTRIES];

  logic [OB_ENTRIES-1:0] free;
  logic [OB_ENTRIES-1:0] older_than [OB_ENTRIES];
  logic [OB_ENTRIES-1:0] free_next;
  logic [OB_ENTRIES-1:0] landing_next;
  logic [OB_ENTRIES-1:0] oldest;
  logic [OB_ENTRIES-1:0] head2;
  logic [OB_ENTRIES-1:0] second_oldest;
  logic [OB_ENTRIES-1:0] third_oldest;
  logic                  third_valid;
  logic [OB_ENTRIES-1:0] head2_next;
  logic [OB_ENTRIES-1:0] set_beat;
  logic [OB_ENTRIES-1:0] set_sum;
  logic [OB_ENTRIES-1:0] popped;
  logic [OB_ENTRIES-1:0] holds_beat_next;
  logic [OB_ENTRIES-1:0] holds_sum_next;
  logic [OB_ENTRIES-1:0] head_next;
  logic [PAIRS-1:0]      older_next;
  int                    free_count;

  assign free = ~(holds_beat | holds_sum);
  assign busy = (holds_beat | holds_sum) != '0;
  assign landing_valid = landing != '0;
  assign head_valid = head != '0;
  assign head2_valid = head2 != '0;
  assign third_valid = third_oldest != '0;

  // age order among the beats
  always_comb begin
    for (int i = 0; i < OB_ENTRIES; i++) begin
      older_than[i][i] = 1'b0;
      for (int j = i + 1; j < OB_ENTRIES; j++) begin
        older_than[i][j] = older[pair_index(i, j)];
        older_than[j][i] = !older[pair_index(i, j)];
      end
    end

    for (int k = 0; k < OB_ENTRIES; k++) begin
      oldest[k] = holds_beat[k];
      second_oldest[k] = holds_beat[k] && !head[k];
      third_oldest[k] = holds_beat[k] && !head[k] && !head2[k];
      for (int j = 0; j < OB_ENTRIES; j++) begin
        if (j != k && holds_beat[j] && !older_than[k][j]) begin
          oldest[k] = 1'b0;
        end
        if (j != k && holds_beat[j] && !head[j] && !older_than[k][j]) begin
          second_oldest[k] = 1'b0;
        end
        if (j != k && holds_beat[j] && !head[j] && !head2[j] && !older_than[k][j]) begin
          third_oldest[k] = 1'b0;
        end
      end
    end
  end

  // lowest free entries
  always_comb begin
    reserve_choice = '0;
    landing_next = '0;
    for (int k = OB_ENTRIES - 1; k >= 0; k--) begin
      if (free[k] && !landing[k]) begin
        reserve_choice = '0;
        reserve_choice[k] = 1'b1;
      end
      if (free_next[k]) begin
        landing_next = '0;
        landing_next[k] = 1'b1;
      end
    end
  end

  always_comb begin
    free_count = 0;
    for (int k = 0; k < OB_ENTRIES; k++) begin
      free_count += int'(free[k]);
    end
  end

  assign free_two = free_count >= 2;
  assign free_three = free_count >= 3;

  // next state
  assign set_beat = landing_take ? landing : '0;
  assign set_sum = reserve_take ? reserve_choice : '0;
  assign popped = (head_pop ? head : '0) | (head2_pop ? head2 : '0);
  assign holds_beat_next = (holds_beat & ~popped) | set_beat;
  assign holds_sum_next = (holds_sum & ~sum_release) | set_sum;
  assign free_next = ~(holds_beat_next | holds_sum_next);

  // the two oldest beats are kept in registers, so that the decision does not wait for the age
  // matrix. a beat that lands is the youngest, so it only fills a place that is empty
  always_comb begin
    if (head_pop) begin
      head_next = head2_valid ? head2 : set_beat;
      head2_next = head2_valid ? (third_valid ? third_oldest : set_beat) : '0;
    end else if (head2_pop) begin
      head_next = head;
      head2_next = third_valid ? third_oldest : set_beat;
    end else begin
      head_next = head_valid ? head : set_beat;
      head2_next = head2_valid ? head2 : (head_valid ? set_beat : '0);
    end

    for (int i = 0; i < OB_ENTRIES; i++) begin
      for (int j = i + 1; j < OB_ENTRIES; j++) begin
        older_next[pair_index(i, j)] = older[pair_index(i, j)];
        if (set_beat[j]) begin
          older_next[pair_index(i, j)] = 1'b1;
        end
        if (set_beat[i]) begin
          older_next[pair_index(i, j)] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holds_beat <= '0;
      holds_sum <= '0;
      landing <= OB_ENTRIES'(1);
      head <= '0;
      head2 <= '0;
      older <= '0;
    end else begin
      holds_beat <= holds_beat_next;
      holds_sum <= holds_sum_next;
      landing <= landing_next;
      head <= head_next;
      head2 <= head2_next;
      older <= older_next;
    end
  end

  // the landing entry is free, so it takes the skid head's data whenever there is one. only
  // landing_take makes it a beat
  for (genvar entry = 0; entry < OB_ENTRIES; entry++) begin : entries
    logic entry_clk;

    psb_clock_gate gate (
      .clk(clk),
      .enable((landing[entry] && skid_nonempty) || sum_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [9:0]   stored_tag;
    logic [255:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_tag <= skid_tag;
      stored_data <= sum_write[entry] ? sum_data : skid_data;
    end

    assign tag[entry] = stored_tag;
    assign data[entry] = stored_data;
  end

  // read ports
  always_comb begin
    head_tag = '0;
    head_data = '0;
    head2_tag = '0;
    head2_data = '0;
    link_data = '0;
    for (int k = 0; k < OB_ENTRIES; k++) begin
      head_tag |= {10{head[k]}} & tag[k];
      head_data |= {256{head[k]}} & data[k];
      head2_tag |= {10{head2[k]}} & tag[k];
      head2_data |= {256{head2[k]}} & data[k];
      link_data |= {256{link[k]}} & data[k];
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

  head_is_oldest: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) head == oldest);
  head2_is_second: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) head2 == second_oldest);
  landing_is_free: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) (landing & ~free) == '0);
  take_needs_landing: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) landing_take |-> landing_valid);
  reserve_needs_choice: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) reserve_take |-> reserve_choice != '0);
  pop_needs_head: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) head_pop |-> head_valid);
  pop_needs_head2: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) head2_pop |-> head2_valid && !head_pop);
  sums_into_reserved: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) ((sum_write | sum_release | link) & ~holds_sum) == '0);

endmodule
