module rse_ingress (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic [7:0]    ig_valid,
  input  logic [255:0]  ig_index,
  input  logic [2047:0] ig_data,
  input  logic [7:0]    mask,
  input  logic          apply,
  output logic [7:0]    lane_valid,
  output logic [71:0]   lane_pos,
  output logic [7:0]    lane_buffer,
  output logic [2047:0] lane_data,
  output logic [7:0]    dropped,
  output logic          flit_present,
  output logic [7:0]    error
);

  logic [7:0]    valid_q;
  logic [255:0]  index_q;
  logic [2047:0] data_q;

  // port registers, loaded every cycle and qualified by valid_q
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      valid_q <= 8'h00;
    else
      valid_q <= ig_valid;
  end

  always_ff @(posedge core_clk) begin
    index_q <= ig_index;
    data_q <= ig_data;
  end

  // A zero mask has no bit set, so it drops every flit without a separate test.
  assign lane_valid = valid_q & mask;
  assign dropped = valid_q & ~mask;
  assign flit_present = |valid_q;

  // expected index and error bit of each port
  for (genvar p = 0; p < 8; p++) begin : port
    logic [28:0] expected;
    logic        mismatch;

    assign mismatch = index_q[32*p +: 32] != {expected, 3'b000};

    always_ff @(posedge core_clk) begin
      if (!rst_n || apply)
        expected <= 29'd0;
      else if (lane_valid[p])
        expected <= expected + 29'd1;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || apply)
        error[p] <= 1'b0;
      else if (dropped[p] || (lane_valid[p] && mismatch))
        error[p] <= 1'b1;
    end

    assign lane_pos[9*p +: 9] = expected[8:0];
    assign lane_buffer[p] = expected[8];
  end

  // lane split, partial s of every port to slice s
  for (genvar s = 0; s < 8; s++) begin : slice
    for (genvar c = 0; c < 8; c++) begin : contributor
      assign lane_data[256*s + 32*c +: 32] = data_q[256*c + 32*s +: 32];
    end
  end

endmodule
