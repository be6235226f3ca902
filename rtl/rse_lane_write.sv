module rse_lane_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot,
  input  logic        in_valid,
  input  logic [8:0]  in_pos,
  input  logic [31:0] in_data,
  output logic        write_valid,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  logic        valid_q;
  logic [8:0]  pos_q;
  logic [31:0] data_q;
  logic        pair_load;
  logic        pair_clk;
  logic [31:0] pair_q;
  logic        word_load;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    pos_q <= in_pos;
    data_q <= in_data;
  end

  // even partial
  assign pair_load = valid_q & ~pos_q[0];

  rse_icg u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_q <= data_q;
  end

  // word at {buffer, position[7:1]}
  assign word_load = valid_q & pos_q[0];

  always_ff @(posedge clk) begin
    if (word_load) begin
      write_data <= {data_q, pair_q};
      write_addr <= pos_q[8:1];
    end
  end

  // A word loaded in a read slot waits one cycle. The next word of this
  // contributor is loaded two cycles later at the earliest, so it never
  // meets a word that is still waiting.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (word_load)
      write_valid <= 1'b1;
    else if (!slot)
      write_valid <= 1'b0;
  end

endmodule
