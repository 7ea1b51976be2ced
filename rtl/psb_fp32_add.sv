module psb_fp32_add (
  input  logic        clk_stage1,
  input  logic        clk_stage2,
  input  logic        clk_result,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // A1: unpack, order by magnitude, align

  logic        a_exponent_zero;
  logic        b_exponent_zero;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_exponent_zero = a[30:23] == 8'd0;
  assign b_exponent_zero = b[30:23] == 8'd0;
  assign a_exponent = a_exponent_zero ? 8'd1 : a[30:23];
  assign b_exponent = b_exponent_zero ? 8'd1 : b[30:23];
  assign a_significand = {!a_exponent_zero, a[22:0]};
  assign b_significand = {!b_exponent_zero, b[22:0]};

  // special operands
  logic a_exponent_full;
  logic b_exponent_full;
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;
  logic nan;
  logic infinite;

  assign a_exponent_full = &a[30:23];
  assign b_exponent_full = &b[30:23];
  assign a_nan = a_exponent_full && (a[22:0] != 23'd0);
  assign b_nan = b_exponent_full && (b[22:0] != 23'd0);
  assign a_infinite = a_exponent_full && (a[22:0] == 23'd0);
  assign b_infinite = b_exponent_full && (b[22:0] == 23'd0);
  assign nan = a_nan || b_nan || (a_infinite && b_infinite && (a[31] != b[31]));
  assign infinite = a_infinite || b_infinite;

  // magnitude order
  logic        b_larger;
  logic        equal_magnitude;
  logic        subtract;
  logic        sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign b_larger = b[30:0] > a[30:0];
  assign equal_magnitude = b[30:0] == a[30:0];
  assign subtract = a[31] != b[31];
  assign large_exponent = b_larger ? b_exponent : a_exponent;
  assign large_significand = b_larger ? b_significand : a_significand;
  assign small_significand = b_larger ? a_significand : b_significand;

  // exact cancellation gives +0 under round to nearest even
  assign sign = (b_larger ? b[31] : a[31]) && !(subtract && equal_magnitude);

  // The distance is taken from the exponents alone, so the shifter does not wait for the
  // 31-bit compare. With equal exponents the distance is zero whichever operand is smaller.
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;
  logic        beyond_sticky;
  logic [54:0] shifted;
  logic [26:0] aligned;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = b_exponent - a_exponent;
  assign distance = a_minus_b[8] ? b_minus_a : a_minus_b[7:0];
  assign beyond_sticky = distance[7:5] != 3'd0;
  assign shifted = {small_significand, 31'd0} >> distance[4:0];

  // significand, guard, round, sticky
  assign aligned = beyond_sticky ? {26'd0, small_significand != 24'd0} : {shifted[54:29], shifted[28:0] != 29'd0};

  logic [23:0] stage1_large;
  logic [26:0] stage1_aligned;
  logic [7:0]  stage1_exponent;
  logic        stage1_subtract;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_infinite;

  always_ff @(posedge clk_stage1) begin
    stage1_large <= large_significand;
    stage1_aligned <= aligned;
    stage1_exponent <= large_exponent;
    stage1_subtract <= subtract;
    stage1_sign <= sign;
    stage1_nan <= nan;
    stage1_infinite <= infinite;
  end

  // A2: add, leading zeros

  logic [27:0] addend;
  logic [27:0] raw_sum;
  logic        overflow;

  assign addend = stage1_subtract ? ~{1'b0, stage1_aligned} : {1'b0, stage1_aligned};
  assign raw_sum = {1'b0, stage1_large, 3'd0} + addend + {27'd0, stage1_subtract};
  assign overflow = raw_sum[27] && (stage1_exponent == 8'd254);

  // A marker where a shift of exponent - 1 would put the hidden bit stops the count there,
  // so the exponent never drops below 1 and a subnormal result stays unnormalized.
  logic [26:0] limit_marker;
  logic [26:0] search;
  logic [4:0]  leading_zeros;

  always_comb begin
    for (int i = 0; i < 27; i++) begin
      limit_marker[i] = stage1_exponent == 8'(27 - i);
    end
  end

  assign search = raw_sum[26:0] | limit_marker;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (search[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  logic [27:0] stage2_sum;
  logic [7:0]  stage2_exponent;
  logic [4:0]  stage2_shift;
  logic        stage2_sign;
  logic        stage2_nan;
  logic        stage2_infinite;

  always_ff @(posedge clk_stage2) begin
    stage2_sum <= raw_sum;
    stage2_exponent <= stage1_exponent;
    stage2_shift <= leading_zeros;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite || overflow;
  end

  // A3: normalize, round, pack

  logic        carry;
  logic [26:0] left_shifted;
  logic [26:0] normalized;
  logic [7:0]  exponent_up;
  logic [7:0]  exponent_down;
  logic [7:0]  biased_exponent;
  logic        round_up;
  logic [30:0] rounded;
  logic [31:0] result;

  assign carry = stage2_sum[27];
  assign left_shifted = stage2_sum[26:0] << stage2_shift;
  assign normalized = carry ? {stage2_sum[27:2], stage2_sum[1:0] != 2'd0} : left_shifted;
  assign exponent_up = stage2_exponent + 8'd1;
  assign exponent_down = stage2_exponent - {3'd0, stage2_shift};

  // a clear hidden bit after the shift means a subnormal or zero result
  assign biased_exponent = carry ? exponent_up : (normalized[26] ? exponent_down : 8'd0);

  // round to nearest even, carrying into the exponent on a significand overflow
  assign round_up = normalized[2] && (normalized[3] || normalized[1] || normalized[0]);
  assign rounded = {biased_exponent, normalized[25:3]} + {30'd0, round_up};

  always_comb begin
    if (stage2_nan) begin
      result = 32'hffc0_0000;
    end else if (stage2_infinite) begin
      result = {stage2_sign, 8'hff, 23'd0};
    end else begin
      result = {stage2_sign, rounded};
    end
  end

  always_ff @(posedge clk_result) begin
    sum <= result;
  end

endmodule
