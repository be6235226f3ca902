// Stand-in for rse_slice with its port timing. Each result is the xor of the
// low 16 bits of the partials in the mask, enough to check the top's routing.
module rse_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic [7:0]   in_valid,
  input  logic [71:0]  in_pos,
  input  logic [255:0] in_data,
  input  logic         rd_valid,
  input  logic [20:0]  rd_chunk,
  input  logic [6:0]   rd_word,
  input  logic [7:0]   cfg_mask,
  input  logic         cfg_format,
  input  logic [63:0]  cfg_key,
  output logic         res_valid,
  output logic [15:0]  res_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // tree input register, six adder stages and two rounding stages
  localparam int STAGES = 9;

  logic [7:0]   lane_valid;
  logic [71:0]  lane_pos;
  logic [255:0] lane_data;
  logic [31:0]  memory [8][512];
  logic         slot;
  logic         read_valid;
  logic [7:0]   read_addr;
  logic [7:0]   mask;
  logic         format;
  logic         capture;
  logic         odd_pending;
  logic [15:0]  odd_hold;
  logic [15:0]  read_even;
  logic [15:0]  read_odd;
  logic         pipe_valid [STAGES];
  logic [15:0]  pipe_data [STAGES];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid <= 8'h00;
      slot <= 1'b0;
      read_valid <= 1'b0;
      capture <= 1'b0;
      odd_pending <= 1'b0;
    end
    else begin
      lane_valid <= in_valid;
      slot <= ~slot;
      read_valid <= rd_valid;
      capture <= slot && read_valid;
      odd_pending <= capture;
    end
    lane_pos <= in_pos;
    lane_data <= in_data;
    read_addr <= {rd_chunk[0], rd_word};
    mask <= cfg_mask;
    format <= cfg_format;
  end

  // writes one edge after the lane register
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (lane_valid[c])
        memory[c][lane_pos[9*c +: 9]] <= lane_data[32*c +: 32];
    end
  end

  function automatic logic [15:0] fold(input logic [7:0] use_mask, input logic [8:0] position);
    logic [15:0] value;
    value = 16'd0;
    for (int c = 0; c < 8; c++) begin
      if (use_mask[c])
        value = value ^ memory[c][position][15:0];
    end
    return value;
  endfunction

  // read in slot 1, captured at the next edge
  always_ff @(posedge core_clk) begin
    if (slot && read_valid) begin
      read_even <= fold(mask, {read_addr, 1'b0});
      read_odd <= fold(mask, {read_addr, 1'b1});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++)
        pipe_valid[i] <= 1'b0;
    end
    else begin
      pipe_valid[0] <= capture || odd_pending;
      for (int i = 1; i < STAGES; i++)
        pipe_valid[i] <= pipe_valid[i-1];
    end
    pipe_data[0] <= capture ? read_even : odd_hold;
    for (int i = 1; i < STAGES; i++)
      pipe_data[i] <= pipe_data[i-1];
    if (capture)
      odd_hold <= read_odd;
  end

  assign res_valid = pipe_valid[STAGES-1];
  assign res_data = format ? {8'h00, pipe_data[STAGES-1][7:0]} : pipe_data[STAGES-1];
  assign scan_out = 4'b0000;

endmodule
