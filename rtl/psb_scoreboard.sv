module psb_scoreboard (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   row_write,
  input  logic         decision_valid,
  input  logic [7:0]   decision_entry,
  input  logic [3:0]   decision_present,
  input  logic         decision_clear,
  input  logic         decision_pair_write,
  input  logic         decision_pair,
  input  logic [1:0]   decision_pair_state,
  input  logic         decision_flip,
  input  logic         landed_valid,
  input  logic [7:0]   landed_entry,
  input  logic [3:0]   landed_present,
  input  logic         sum_valid,
  input  logic [7:0]   sum_entry,
  input  logic         sum_pair,
  input  logic [7:0]   drain_clear,
  input  logic [7:0]   four_slices,
  input  logic [7:0]   head_entry,
  input  logic [7:0]   head2_entry,
  input  logic [7:0]   skid_entry,
  output logic [9:0]   head_state,
  output logic [9:0]   head2_state,
  output logic [9:0]   skid_state,
  output logic [255:0] root_ready,
  output logic [7:0]   slot_active,
  output logic [7:0]   slot_done
);

  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] SUM = 2'd3;

  logic [3:0] present [256];
  logic       done [256];
  logic [1:0] pair0 [256];
  logic [1:0] pair1 [256];
  logic       flip [256];

  logic [3:0] present_next [256];
  logic       done_next [256];
  logic [1:0] pair0_next [256];
  logic [1:0] pair1_next [256];
  logic       flip_next [256];

  // a G write and a pair sum leaving the adder can meet on one entry, but always on different
  // fields, so each field takes its own write
  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      logic decision_hit;
      logic landed_hit;
      logic sum_hit;
      logic clear;

      decision_hit = decision_valid && (decision_entry == 8'(entry));
      landed_hit = landed_valid && (landed_entry == 8'(entry));
      sum_hit = sum_valid && (sum_entry == 8'(entry));
      clear = decision_hit && decision_clear;

      present_next[entry] = present[entry];
      if (decision_hit) begin
        present_next[entry] = present_next[entry] | decision_present;
      end
      if (landed_hit) begin
        present_next[entry] = present_next[entry] | landed_present;
      end
      if (clear) begin
        present_next[entry] = 4'b0000;
      end

      done_next[entry] = (done[entry] && !drain_clear[entry / 32]) || clear;

      pair0_next[entry] = pair0[entry];
      pair1_next[entry] = pair1[entry];
      flip_next[entry] = (decision_hit && decision_pair_write) ? decision_flip : flip[entry];
      if (decision_hit && decision_pair_write && !decision_pair) begin
        pair0_next[entry] = decision_pair_state;
      end
      if (decision_hit && decision_pair_write && decision_pair) begin
        pair1_next[entry] = decision_pair_state;
      end
      if (sum_hit && !sum_pair) begin
        pair0_next[entry] = SUM;
      end
      if (sum_hit && sum_pair) begin
        pair1_next[entry] = SUM;
      end
      if (clear) begin
        pair0_next[entry] = 2'd0;
        pair1_next[entry] = 2'd0;
      end
    end
  end

  // one gate per slot row, with the reset in its enable
  for (genvar row = 0; row < 8; row++) begin : rows
    logic       row_clk;
    logic [3:0] row_present [32];
    logic       row_done [32];
    logic [1:0] row_pair0 [32];
    logic [1:0] row_pair1 [32];
    logic       row_flip [32];

    psb_clock_gate gate (
      .clk(clk),
      .enable(row_write[row] || reset),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int beat = 0; beat < 32; beat++) begin
        if (reset) begin
          row_present[beat] <= 4'b0000;
          row_done[beat] <= 1'b0;
          row_pair0[beat] <= 2'd0;
          row_pair1[beat] <= 2'd0;
          row_flip[beat] <= 1'b0;
        end else begin
          row_present[beat] <= present_next[row * 32 + beat];
          row_done[beat] <= done_next[row * 32 + beat];
          row_pair0[beat] <= pair0_next[row * 32 + beat];
          row_pair1[beat] <= pair1_next[row * 32 + beat];
          row_flip[beat] <= flip_next[row * 32 + beat];
        end
      end
    end

    for (genvar beat = 0; beat < 32; beat++) begin : entries
      assign present[row * 32 + beat] = row_present[beat];
      assign done[row * 32 + beat] = row_done[beat];
      assign pair0[row * 32 + beat] = row_pair0[beat];
      assign pair1[row * 32 + beat] = row_pair1[beat];
      assign flip[row * 32 + beat] = row_flip[beat];
    end
  end

  // read ports
  assign head_state = {flip[head_entry], present[head_entry], done[head_entry], pair1[head_entry], pair0[head_entry]};
  assign head2_state = {flip[head2_entry], present[head2_entry], done[head2_entry], pair1[head2_entry], pair0[head2_entry]};
  assign skid_state = {flip[skid_entry], present[skid_entry], done[skid_entry], pair1[skid_entry], pair0[skid_entry]};

  // slot summaries
  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      root_ready[entry] = four_slices[entry / 32] && (pair0[entry] == SUM) && (pair1[entry] == SUM);
    end

    for (int row = 0; row < 8; row++) begin
      slot_active[row] = 1'b0;
      slot_done[row] = 1'b1;
      for (int beat = 0; beat < 32; beat++) begin
        slot_active[row] = slot_active[row] || done[row * 32 + beat] || (present[row * 32 + beat] != 4'b0000);
        slot_done[row] = slot_done[row] && done[row * 32 + beat];
      end
    end
  end

  logic sum_on_busy;
  logic sum_meets_clear;
  logic write_outside_row;

  assign sum_on_busy = (sum_pair ? pair1[sum_entry] : pair0[sum_entry]) == BUSY;
  assign sum_meets_clear = decision_valid && decision_clear && (decision_entry == sum_entry);
  assign write_outside_row = (decision_valid && !row_write[decision_entry[7:5]])
                          || (landed_valid && !row_write[landed_entry[7:5]])
                          || (sum_valid && !row_write[sum_entry[7:5]]);

  // scan shift loads every gated register, so the checks hold only from a reset until the next shift
  logic shifted;

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  sum_only_on_busy: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) sum_valid |-> sum_on_busy);
  sum_never_meets_clear: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) sum_valid |-> !sum_meets_clear);
  rows_enabled: assert property (@(posedge clk) disable iff (reset || scan_en || shifted) !write_outside_row);

endmodule
