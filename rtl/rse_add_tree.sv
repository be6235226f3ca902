module rse_add_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [31:0]  out_sum
);

  // valid pipeline
  logic [6:1] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 6'd0;
    end else begin
      valid_q <= {valid_q[5:1], in_valid};
    end
  end

  assign out_valid = valid_q[6];

  // one clock gate per stage, opened by the valid entering it
  logic [6:1] stage_enable;
  logic [6:1] stage_clk;

  assign stage_enable = {valid_q[5:1], in_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : gate
    rse_icg icg (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // level 1: c0+c1, c2+c3, c4+c5, c6+c7
  logic [31:0] pair_sum [4];

  for (genvar pair = 0; pair < 4; pair++) begin : level1
    rse_fp32_add add (
      .clk_stage1 (stage_clk[1]),
      .clk_stage2 (stage_clk[2]),
      .a          (in_data[64*pair +: 32]),
      .b          (in_data[64*pair+32 +: 32]),
      .sum        (pair_sum[pair])
    );
  end

  // level 2: (c0+c1)+(c2+c3), (c4+c5)+(c6+c7)
  logic [31:0] quad_sum [2];

  for (genvar quad = 0; quad < 2; quad++) begin : level2
    rse_fp32_add add (
      .clk_stage1 (stage_clk[3]),
      .clk_stage2 (stage_clk[4]),
      .a          (pair_sum[2*quad]),
      .b          (pair_sum[2*quad+1]),
      .sum        (quad_sum[quad])
    );
  end

  // level 3
  rse_fp32_add level3 (
    .clk_stage1 (stage_clk[5]),
    .clk_stage2 (stage_clk[6]),
    .a          (quad_sum[0]),
    .b          (quad_sum[1]),
    .sum        (out_sum)
  );

endmodule
