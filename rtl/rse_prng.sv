module rse_prng (
  input  logic        clk,
  input  logic [31:0] in_index,
  input  logic [63:0] key,
  output logic [31:0] out_random
);

  // multiplicand
  logic [31:0] multiplicand_q;

  always_ff @(posedge clk) begin
    multiplicand_q <= in_index ^ key[31:0];
  end

  // Carry-less product from three 16-bit products (Karatsuba), which saves
  // about a fifth of the gates. The key is static during a job, so the
  // multiplier comes straight from it and is not staged with the multiplicand.
  function automatic logic [30:0] clmul16(input logic [15:0] x, input logic [15:0] y);
    logic [30:0] partial;
    partial = 31'd0;
    for (int j = 0; j < 16; j++) begin
      partial = partial ^ ({31{y[j]}} & (31'(x) << j));
    end
    return partial;
  endfunction

  logic [31:0] multiplier;
  logic [15:0] multiplicand_folded;
  logic [15:0] multiplier_folded;
  logic [30:0] product_low;
  logic [30:0] product_high;
  logic [30:0] product_middle;
  logic [62:0] product;

  assign multiplier = key[63:32] | 32'd1;
  assign multiplicand_folded = multiplicand_q[15:0] ^ multiplicand_q[31:16];
  assign multiplier_folded = multiplier[15:0] ^ multiplier[31:16];
  assign product_low = clmul16(multiplicand_q[15:0], multiplier[15:0]);
  assign product_high = clmul16(multiplicand_q[31:16], multiplier[31:16]);
  assign product_middle = clmul16(multiplicand_folded, multiplier_folded) ^ product_low ^ product_high;
  assign product = (63'(product_high) << 32) ^ (63'(product_middle) << 16) ^ 63'(product_low);

  // product register
  logic [62:0] product_q;

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // reduce modulo P, folding bits 62:32 twice since x^32 = x^7 + x^3 + x^2 + 1
  logic [37:0] high;
  logic [37:0] fold_high;
  logic [12:0] spill;
  logic [12:0] fold_spill;
  logic [31:0] remainder;

  assign high = 38'(product_q[62:32]);
  assign fold_high = high ^ (high << 2) ^ (high << 3) ^ (high << 7);
  assign spill = 13'(fold_high[37:32]);
  assign fold_spill = spill ^ (spill << 2) ^ (spill << 3) ^ (spill << 7);
  assign remainder = product_q[31:0] ^ fold_high[31:0] ^ 32'(fold_spill);

  // remainder register
  logic [31:0] remainder_q;

  always_ff @(posedge clk) begin
    remainder_q <= remainder;
  end

  // xor-shift
  logic [31:0] shift13;
  logic [31:0] shift17;
  logic [31:0] shift5;

  assign shift13 = remainder_q ^ (remainder_q << 13);
  assign shift17 = shift13 ^ (shift13 >> 17);
  assign shift5 = shift17 ^ (shift17 << 5);

  // mixed register
  logic [31:0] mixed_q;

  always_ff @(posedge clk) begin
    mixed_q <= shift5;
  end

  // two cycles of delay to match the adder tree
  logic [31:0] delay_q;

  always_ff @(posedge clk) begin
    delay_q <= mixed_q;
    out_random <= delay_q;
  end

endmodule
