`timescale 1ns/1ps

module scan_shift_top_tb;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg scan_en = 1'b1;
  wire [39:0] scan_in;
  wire [39:0] scan_out;
  wire eg_valid;
  wire [127:0] eg_data;
  wire [31:0] eg_index;
  wire eg_last;
  wire [7:0] ig_credit;
  wire rp_ack;
  wire [31:0] rp_rdata;

  // Resets and functional inputs are left unknown, so any path from them
  // into a chain shows up as an X on scan_out.
  otaru_rse dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'bx),
    .reg_rst_n(1'bx),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig_valid({8{1'bx}}),
    .ig_index({256{1'bx}}),
    .ig_data({2048{1'bx}}),
    .ig_credit(ig_credit),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_index(eg_index),
    .eg_last(eg_last),
    .eg_ready(1'bx),
    .rp_req(1'bx),
    .rp_write(1'bx),
    .rp_addr({4{1'bx}}),
    .rp_wdata({32{1'bx}}),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata)
  );

  // both clocks from their own pins at the shift period
  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // The patterns toggle one cycle in 32 on average, not every other cycle.
  // Each edge ripples through the logic behind every flop that it passes,
  // and random bits take this run past ten minutes.
  scan_shift_check #(.CHAINS(40), .TOGGLE_INTERVAL(32)) check (
    .clock(core_clk),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );

endmodule
