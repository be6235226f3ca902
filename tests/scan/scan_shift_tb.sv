`timescale 1ns/1ps

module scan_shift_tb;

  reg core_clk = 1'b0;
  reg scan_en = 1'b1;
  reg rst_n = 1'b1;
  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire res_valid;
  wire [15:0] res_data;

  // Functional inputs are left unknown, so any path from them into a chain
  // shows up as an X on scan_out.
  rse_slice dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_format(1'bx),
    .cfg_key({64{1'bx}}),
    .cfg_mask({8{1'bx}}),
    .in_data({256{1'bx}}),
    .in_pos({72{1'bx}}),
    .in_valid({8{1'bx}}),
    .rd_valid(1'bx),
    .rd_chunk({21{1'bx}}),
    .rd_word({7{1'bx}}),
    .slice_id({3{1'bx}}),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  always #5 core_clk = ~core_clk;

  scan_shift_check #(.CHAINS(4)) check (
    .clock(core_clk),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );

endmodule
