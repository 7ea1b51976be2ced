module psb_beat_check (
  input  logic           queued,
  input  logic [2:0]     slot,
  input  logic [1:0]     slice,
  input  logic [4:0]     beat,
  input  logic [9:0]     stored,
  input  logic           four_slices,
  input  logic           decision_valid,
  input  logic [7:0]     decision_entry,
  input  logic [3:0]     decision_present,
  input  logic           decision_clear,
  input  logic           decision_pair_write,
  input  logic           decision_pair,
  input  logic [1:0]     decision_pair_state,
  input  logic           decision_flip,
  input  logic           landed_valid,
  input  logic [7:0]     landed_entry,
  input  logic [3:0]     landed_present,
  input  logic [7:1]     add_valid,
  input  logic [7:1][7:0] add_entry,
  input  logic [6:1]     add_reserved,
  input  logic [1:0]     bank_busy_near,
  input  logic [1:0]     bank_busy_far,
  input  logic           adder_busy,
  input  logic           credit,
  input  logic           write_preference,
  output logic           out_of_range,
  output logic           duplicate,
  output logic           impossible,
  output logic           eligible,
  output logic           kind_write,
  output logic           kind_add,
  output logic           kind_root,
  output logic           kind_chain_bank,
  output logic           kind_chain_ob,
  output logic           pair,
  output logic           bank,
  output logic           write_back_bank,
  output logic           flip_next,
  output logic           bank_free,
  output logic           wants_reserve,
  output logic [6:1]     chain_match
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] HELD = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] SUM = 2'd3;

  logic [7:0] entry;
  logic       decision_hit;
  logic       landed_hit;
  logic [3:0] present;
  logic       done;
  logic [1:0] pair0;
  logic [1:0] pair1;
  logic       flip;

  assign entry = {slot, beat};
  assign decision_hit = decision_valid && (decision_entry == entry);
  assign landed_hit = landed_valid && (landed_entry == entry);

  // stored state with the writes still pending in G
  always_comb begin
    present = stored[8:5];
    done = stored[4];
    pair1 = stored[3:2];
    pair0 = stored[1:0];
    flip = stored[9];

    if (decision_hit) begin
      present = present | decision_present;
    end
    if (landed_hit) begin
      present = present | landed_present;
    end
    if (decision_hit && decision_pair_write) begin
      flip = decision_flip;
    end
    if (decision_hit && decision_pair_write && !decision_pair) begin
      pair0 = decision_pair_state;
    end
    if (decision_hit && decision_pair_write && decision_pair) begin
      pair1 = decision_pair_state;
    end
    if (decision_hit && decision_clear) begin
      present = 4'b0000;
      done = 1'b1;
      pair0 = EMPTY;
      pair1 = EMPTY;
    end
  end

  // classification
  assign out_of_range = !four_slices && slice[1];
  assign duplicate = present[slice] || done;

  // pair and bank
  // The entry's two words are at {slot, beat} in the two banks, and pair p uses bank p ^ flip, so the
  // two pairs of an entry are always in different banks. While the other pair holds nothing, the
  // bank is free: a first partial goes to the preferred bank unless that one is taken in the
  // decision's slot, and a pair sum is written back into the entry's other word. The decision
  // writes flip with the pair state.
  logic [1:0] own_state;
  logic [1:0] other_state;
  logic       own_bank;
  logic       free_choice;
  logic       write_bank;

  assign pair = four_slices && slice[1];
  assign own_state = pair ? pair1 : pair0;
  assign other_state = pair ? pair0 : pair1;
  assign own_bank = pair ^ flip;
  assign free_choice = other_state == EMPTY;
  assign write_bank = free_choice ? (write_preference ^ bank_busy_near[write_preference]) : own_bank;
  assign bank = (own_state == EMPTY) ? write_bank : own_bank;
  assign write_back_bank = free_choice ? !own_bank : own_bank;
  assign bank_free = free_choice;
  assign flip_next = pair ^ ((own_state == EMPTY) ? write_bank : write_back_bank);

  // pair adds of the same entry in flight
  logic [7:1] match;

  always_comb begin
    for (int age = 1; age <= 7; age++) begin
      match[age] = add_valid[age] && (add_entry[age] == entry);
    end
  end

  // what the beat would do
  logic completes_pair;
  logic chain_bank_ok;
  logic chain_ob_ok;

  assign completes_pair = own_state == HELD;
  assign chain_bank_ok = credit && !bank_busy_far[!bank] && ((other_state == SUM) || ((other_state == BUSY) && match[7]));
  assign chain_ob_ok = credit && (other_state == BUSY) && ((match[6:1] & add_reserved) != 6'd0);

  assign kind_write = own_state == EMPTY;
  assign kind_root = completes_pair && !four_slices;
  assign kind_chain_bank = completes_pair && four_slices && chain_bank_ok;
  assign kind_chain_ob = completes_pair && four_slices && !chain_bank_ok && chain_ob_ok;
  assign kind_add = completes_pair && four_slices && !chain_bank_ok && !chain_ob_ok;
  assign chain_match = match[6:1] & add_reserved;
  assign wants_reserve = (other_state == EMPTY) || (other_state == HELD);

  always_comb begin
    eligible = 1'b0;
    if (kind_write) begin
      eligible = !bank_busy_near[bank];
    end
    if (completes_pair) begin
      eligible = !bank_busy_near[bank] && !adder_busy && (four_slices || credit);
    end
  end

  // an accepted or waiting beat never finds its own pair in the adder or summed, and a waiting
  // beat is always marked present
  assign impossible = (own_state == BUSY) || (own_state == SUM) || (queued && (!present[slice] || done));

endmodule
