`timescale 1ns/1ps

module top_ingress_tb;

  logic          core_clk;
  logic          rst_n;
  logic [7:0]    ig_valid;
  logic [255:0]  ig_index;
  logic [2047:0] ig_data;
  logic [7:0]    mask;
  logic          apply;
  logic [7:0]    lane_valid;
  logic [71:0]   lane_pos;
  logic [7:0]    lane_buffer;
  logic [2047:0] lane_data;
  logic [7:0]    dropped;
  logic          flit_present;
  logic [7:0]    error;

  int passed;
  int failed;

  rse_ingress dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .ig_valid     (ig_valid),
    .ig_index     (ig_index),
    .ig_data      (ig_data),
    .mask         (mask),
    .apply        (apply),
    .lane_valid   (lane_valid),
    .lane_pos     (lane_pos),
    .lane_buffer  (lane_buffer),
    .lane_data    (lane_data),
    .dropped      (dropped),
    .flit_present (flit_present),
    .error        (error)
  );

  initial core_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  function automatic logic [31:0] partial(input int port, input int index, input int k);
    return 32'(port * 32'h0101_0101) ^ 32'(index * 32'h0001_0003) ^ 32'(k << 28) ^ 32'h5A00_0000;
  endfunction

  bit lanes_ok;

  initial begin
    rst_n = 1'b0;
    ig_valid = 8'h00;
    ig_index = '0;
    ig_data = '0;
    mask = 8'hFF;
    apply = 1'b0;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;

    // after reset
    @(negedge core_clk);
    check(lane_valid == 8'h00 && dropped == 8'h00 && !flit_present, "reset valid");
    check(lane_pos == 72'd0 && error == 8'h00, "reset expected and error");

    // in order on every port, lane split
    @(negedge core_clk);
    ig_valid = 8'hFF;
    for (int p = 0; p < 8; p++) begin
      ig_index[32*p +: 32] = 32'd0;
      for (int k = 0; k < 8; k++)
        ig_data[256*p + 32*k +: 32] = partial(p, 0, k);
    end
    @(negedge core_clk);
    ig_valid = 8'h00;
    check(lane_valid == 8'hFF && flit_present, "lane valid in order");
    check(lane_pos == 72'd0, "first position");
    lanes_ok = 1'b1;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        if (lane_data[256*s + 32*c +: 32] != partial(c, 0, s))
          lanes_ok = 1'b0;
    check(lanes_ok, "slice s takes partial s of port c at 32c");
    @(negedge core_clk);
    check(lane_valid == 8'h00 && !flit_present, "valid for one cycle");
    for (int p = 0; p < 8; p++)
      check(lane_pos[9*p +: 9] == 9'd1, $sformatf("port %0d expected advanced", p));
    check(error == 8'h00, "no error in order");

    // wrong index on port 1 is stored at the expected position
    @(negedge core_clk);
    ig_valid = 8'h02;
    ig_index[63:32] = 32'd800;
    @(negedge core_clk);
    ig_valid = 8'h00;
    check(lane_valid == 8'h02 && lane_pos[17:9] == 9'd1, "mismatch stored at expected position");
    @(negedge core_clk);
    check(error == 8'h02, "mismatch sets error bit");
    check(lane_pos[17:9] == 9'd2 && lane_pos[8:0] == 9'd1, "mismatch advances expected");

    // an index that is not a multiple of 8 is a mismatch too
    @(negedge core_clk);
    ig_valid = 8'h01;
    ig_index[31:0] = 32'd9;
    @(negedge core_clk);
    ig_valid = 8'h00;
    @(negedge core_clk);
    check(error == 8'h03, "unaligned index sets error bit");

    // port outside the mask is dropped
    mask = 8'hFB;
    @(negedge core_clk);
    ig_valid = 8'h04;
    ig_index[95:64] = 32'd8;
    @(negedge core_clk);
    ig_valid = 8'h00;
    check(lane_valid == 8'h00 && dropped == 8'h04, "outside mask dropped");
    @(negedge core_clk);
    check(error == 8'h07, "drop sets error bit");
    check(lane_pos[26:18] == 9'd1, "drop leaves expected unchanged");

    // zero mask drops every flit
    mask = 8'h00;
    @(negedge core_clk);
    ig_valid = 8'hF0;
    @(negedge core_clk);
    ig_valid = 8'h00;
    check(lane_valid == 8'h00 && dropped == 8'hF0, "zero mask drops all");
    @(negedge core_clk);
    check(error == 8'hF7, "zero mask sets error bits");

    // apply returns every expected index to 0 and clears the errors
    mask = 8'hFF;
    @(negedge core_clk);
    apply = 1'b1;
    @(negedge core_clk);
    apply = 1'b0;
    check(lane_pos == 72'd0, "apply clears every expected index");
    check(error == 8'h00, "apply clears errors");

    // a flit accepted at the edge that applies belongs to the new job
    for (int n = 0; n < 3; n++) begin
      @(negedge core_clk);
      ig_valid = 8'h01;
      ig_index[31:0] = 32'(8 * n);
    end
    @(negedge core_clk);
    ig_valid = 8'h01;
    ig_index[31:0] = 32'd0;
    apply = 1'b1;
    @(negedge core_clk);
    ig_valid = 8'h00;
    apply = 1'b0;
    check(lane_valid == 8'h01 && lane_pos[8:0] == 9'd0, "flit at apply edge takes position 0");
    @(negedge core_clk);
    check(error == 8'h00 && lane_pos[8:0] == 9'd1, "flit at apply edge matches index 0");

    // buffer bit after 256 flits, back to buffer 0 after 512
    for (int n = 1; n < 513; n++) begin
      @(negedge core_clk);
      ig_valid = 8'h01;
      ig_index[31:0] = 32'(8 * n);
      if (n == 256) begin
        @(negedge core_clk);
        ig_valid = 8'h00;
        check(lane_buffer[0] && lane_pos[8:0] == 9'h100, "flit 256 in buffer 1 position 0");
      end
    end
    @(negedge core_clk);
    ig_valid = 8'h00;
    check(lane_valid[0] && lane_pos[8:0] == 9'd0 && !lane_buffer[0], "flit 512 wraps to buffer 0");
    @(negedge core_clk);
    check(error == 8'h00, "long run without error");

    // reset mid-traffic ignores the flit
    @(negedge core_clk);
    ig_valid = 8'hFF;
    rst_n = 1'b0;
    @(negedge core_clk);
    check(lane_valid == 8'h00 && !flit_present, "no flit taken in reset");
    rst_n = 1'b1;
    ig_valid = 8'h00;
    @(negedge core_clk);
    check(lane_pos == 72'd0 && error == 8'h00, "reset clears expected and errors");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
