module rse_round (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_sum,
  input  logic [31:0] in_random,
  input  logic        format,
  output logic        out_valid,
  output logic [15:0] out_data
);

  // fields
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        nan;

  assign sign = in_sum[31];
  assign exponent = in_sum[30:23];
  assign fraction = in_sum[22:0];
  assign nan = (exponent == 8'hFF) & (fraction != 23'd0);

  // bf16, zero needs no case of its own since r[15:0] cannot carry out of it
  logic [31:0] bf16_total;
  logic [15:0] bf16_code;

  assign bf16_total = in_sum + {16'd0, in_random[15:0]};
  assign bf16_code = nan ? 16'h7FC0 : bf16_total[31:16];

  // e4m3 classes, fp32 subnormals lie far below the e4m3 range and nan takes
  // precedence over saturation
  logic        e4m3_zero;
  logic        e4m3_saturate;

  assign e4m3_zero = exponent == 8'd0;
  assign e4m3_saturate = exponent > 8'd135;

  // e4m3 significand with its last place at bit 32, exponent 121 being 2^-6
  logic [7:0]  below_normal;
  logic [3:0]  exponent_field;
  logic [35:0] aligned;

  assign below_normal = (exponent < 8'd121) ? 8'd121 - exponent : 8'd0;
  assign exponent_field = (exponent < 8'd121) ? 4'd0 : 4'(exponent - 8'd121);
  assign aligned = (below_normal >= 8'd36) ? 36'd0 : {1'b1, fraction, 12'd0} >> below_normal[5:0];

  // random carry into the code
  logic [32:0] random_total;
  logic        random_carry;

  assign random_total = {1'b0, aligned[31:0]} + {1'b0, in_random};
  assign random_carry = random_total[32];

  // stage 1 register
  logic        valid_q;
  logic        format_q;
  logic [15:0] bf16_q;
  logic        sign_q;
  logic        nan_q;
  logic        zero_q;
  logic        saturate_q;
  logic [3:0]  exponent_field_q;
  logic [3:0]  aligned_high_q;
  logic        random_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    format_q <= format;
    bf16_q <= bf16_code;
    sign_q <= sign;
    nan_q <= nan;
    zero_q <= e4m3_zero;
    saturate_q <= e4m3_saturate;
    exponent_field_q <= exponent_field;
    aligned_high_q <= aligned[35:32];
    random_carry_q <= random_carry;
  end

  // e4m3 code, saturated at 448
  logic [7:0]  code;
  logic [6:0]  magnitude;
  logic [7:0]  e4m3_code;

  assign code = {1'b0, exponent_field_q, 3'd0} + {4'd0, aligned_high_q} + {7'd0, random_carry_q};
  assign magnitude = (code > 8'h7E) ? 7'h7E : code[6:0];

  always_comb begin
    if (nan_q) begin
      e4m3_code = 8'h7F;
    end else if (saturate_q) begin
      e4m3_code = {sign_q, 7'h7E};
    end else if (zero_q) begin
      e4m3_code = {sign_q, 7'h00};
    end else begin
      e4m3_code = {sign_q, magnitude};
    end
  end

  // stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= format_q ? {8'd0, e4m3_code} : bf16_q;
  end

endmodule
