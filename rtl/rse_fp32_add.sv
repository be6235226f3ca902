module rse_fp32_add (
  input  logic        clk_stage1,
  input  logic        clk_stage2,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // operand fields
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign fraction_a = a[22:0];
  assign fraction_b = b[22:0];

  // classes, subnormals taken as zero
  logic        zero_a;
  logic        zero_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign infinite_a = (exponent_a == 8'hFF) & (fraction_a == 23'd0);
  assign infinite_b = (exponent_b == 8'hFF) & (fraction_b == 23'd0);
  assign nan_a = (exponent_a == 8'hFF) & (fraction_a != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) & (fraction_b != 23'd0);
  assign significand_a = zero_a ? 24'd0 : {1'b1, fraction_a};
  assign significand_b = zero_b ? 24'd0 : {1'b1, fraction_b};

  // exponent order
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        b_exponent_larger;
  logic [7:0]  shift;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba = exponent_b - exponent_a;
  assign b_exponent_larger = difference_ab[8];
  assign shift = b_exponent_larger ? difference_ba : difference_ab[7:0];
  assign large_exponent = b_exponent_larger ? exponent_b : exponent_a;
  assign large_significand = b_exponent_larger ? significand_b : significand_a;
  assign small_significand = b_exponent_larger ? significand_a : significand_b;

  // With equal exponents the alignment is zero, so the subtraction is turned
  // round by inverting the other operand instead of swapping the two.
  logic        subtract;
  logic        flip;

  assign subtract = sign_a ^ sign_b;
  assign flip = (exponent_a == exponent_b) & (fraction_b > fraction_a);

  // alignment with guard, round and sticky
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;

  assign shifted = (shift[7:5] != 3'd0) ? 26'd0 : {small_significand, 2'b00} >> shift[4:0];

  always_comb begin
    for (int k = 0; k < 24; k++) begin
      sticky_mask[k] = shift > 8'(k + 2);
    end
  end

  assign sticky = |(small_significand & sticky_mask);

  // magnitude operands, inverted to subtract
  logic [27:0] large_operand;
  logic [27:0] small_operand;

  assign large_operand = {1'b0, large_significand, 3'b000} ^ {28{subtract & flip}};
  assign small_operand = {1'b0, shifted, sticky} ^ {28{subtract & ~flip}};

  // special results
  logic        nan;
  logic        infinite;
  logic        result_sign;
  logic        zero_sign;

  assign nan = nan_a | nan_b | (infinite_a & infinite_b & subtract);
  assign infinite = infinite_a | infinite_b;
  assign result_sign = (b_exponent_larger | flip) ? sign_b : sign_a;
  assign zero_sign = sign_a & sign_b;

  // stage 1 register
  logic [27:0] large_q;
  logic [27:0] small_q;
  logic        subtract_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        infinite_q;

  always_ff @(posedge clk_stage1) begin
    large_q <= large_operand;
    small_q <= small_operand;
    subtract_q <= subtract;
    exponent_q <= large_exponent;
    sign_q <= result_sign;
    zero_sign_q <= zero_sign;
    nan_q <= nan;
    infinite_q <= infinite;
  end

  // magnitude sum, never negative
  logic [27:0] total;

  assign total = large_q + small_q + {27'd0, subtract_q};

  // leading zeros
  logic [4:0]  leading;

  always_comb begin
    logic [31:0] zero;
    logic [4:0]  count [32];
    for (int i = 0; i < 32; i++) begin
      zero[i] = (i < 4) ? 1'b1 : ~total[i-4];
      count[i] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        count[i] = zero[2*i+1] ? (count[2*i] | (5'd1 << level)) : count[2*i+1];
        zero[i] = zero[2*i+1] & zero[2*i];
      end
    end
    leading = count[0];
  end

  // Without cancellation the leading one is at bit 27, 26 or 25 and the
  // total is rounded there. All three are rounded at once so that the late
  // top bits of the total only select. Cancellation of more than one place
  // leaves an exact total, which is only shifted.
  logic        cancel;
  logic [1:0]  position;
  logic [24:0] rounded [3];

  assign cancel = total[27:25] == 3'd0;
  assign position = total[27] ? 2'd2 : (total[26] ? 2'd1 : 2'd0);

  for (genvar k = 0; k < 3; k++) begin : place
    logic [23:0] mantissa;
    logic        round_up;

    assign mantissa = total[k+2 +: 24];
    assign round_up = total[k+1] & ((total[k:0] != 0) | mantissa[0]);
    assign rounded[k] = {1'b0, mantissa} + {24'd0, round_up};
  end

  // near exponent
  logic [24:0] near;
  logic [9:0]  near_exponent;

  assign near = rounded[position];
  assign near_exponent = {2'b00, exponent_q} - 10'd1 + {8'd0, position} + {9'd0, near[24]};

  // normalize after cancellation
  logic [27:0] normalized;
  logic [9:0]  far_exponent;

  assign normalized = total << leading;
  assign far_exponent = {2'b00, exponent_q} + 10'd1 - {5'd0, leading};

  // A total below 2^-126 has no bit at or above 27 - exponent. Such totals
  // are exact, so the test needs neither the count nor the rounding.
  logic [27:0] normal_mask;
  logic        underflow;

  always_comb begin
    for (int p = 0; p < 28; p++) begin
      normal_mask[p] = exponent_q >= 8'(27 - p);
    end
  end

  assign underflow = (total & normal_mask) == 28'd0;

  // result
  logic [22:0] result_fraction;
  logic [9:0]  result_exponent;
  logic        exact_zero;
  logic        overflow;

  assign result_fraction = cancel ? normalized[26:4] : near[22:0];
  assign result_exponent = cancel ? far_exponent : near_exponent;
  assign exact_zero = total == 28'd0;
  assign overflow = ~cancel & (near_exponent >= 10'd255);

  // pack
  logic [31:0] result;

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC00000;
    end else if (infinite_q) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      result = {zero_sign_q, 31'd0};
    end else if (underflow) begin
      result = {sign_q, 31'd0};
    end else if (overflow) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, result_exponent[7:0], result_fraction};
    end
  end

  // stage 2 register
  always_ff @(posedge clk_stage2) begin
    sum <= result;
  end

endmodule
