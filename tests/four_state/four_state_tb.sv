`timescale 1ps/1ps

module four_state_tb;

  localparam int CoreResetCycles = 16;
  localparam int RegResetCycles = 8;
  localparam int CheckCycles = 600;
  localparam int AckTimeout = 20;

  logic          core_clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic [7:0]    ig_valid = 8'h00;
  logic [255:0]  ig_index = '0;
  logic [2047:0] ig_data = '0;
  logic [7:0]    ig_credit;
  logic          eg_valid;
  logic [127:0]  eg_data;
  logic [31:0]   eg_index;
  logic          eg_last;
  logic          eg_ready = 1'b1;
  logic          rp_req = 1'b0;
  logic          rp_write = 1'b0;
  logic [3:0]    rp_addr = 4'd0;
  logic [31:0]   rp_wdata = 32'd0;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

  otaru_rse dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .ig_valid   (ig_valid),
    .ig_index   (ig_index),
    .ig_data    (ig_data),
    .ig_credit  (ig_credit),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_index   (eg_index),
    .eg_last    (eg_last),
    .eg_ready   (eg_ready),
    .rp_req     (rp_req),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, 943 ps and 8 ns
  always begin
    #471 core_clk = 1'b1;
    #472 core_clk = 1'b0;
  end

  always #4000 reg_clk = ~reg_clk;

  int passed = 0;
  int failed = 0;

  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  bit reads_done = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int credit_pulses = 0;
  int credit_unknown = 0;
  int valid_unknown = 0;
  int last_samples = 0;
  int last_unknown = 0;
  int ack_samples = 0;
  int ack_unknown = 0;
  int rdata_samples = 0;
  int rdata_unknown = 0;

  task automatic result(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS  %s: %s", name, detail);
    end
    else begin
      failed++;
      $display("FAIL  %s: %s", name, detail);
    end
  endtask

  // core outputs, sampled between edges
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(ig_credit)) begin
        if (credit_unknown == 0)
          $display("- ig_credit %b at %0t ps", ig_credit, $time);
        credit_unknown++;
      end
      else if (ig_credit !== 8'h00) begin
        credit_pulses++;
      end
      if (eg_valid !== 1'b0 && eg_valid !== 1'b1) begin
        if (valid_unknown == 0)
          $display("- eg_valid %b at %0t ps", eg_valid, $time);
        valid_unknown++;
      end
      if (eg_valid === 1'b1) begin
        last_samples++;
        if (eg_last !== 1'b0 && eg_last !== 1'b1) begin
          if (last_unknown == 0)
            $display("- eg_last %b at %0t ps", eg_last, $time);
          last_unknown++;
        end
      end
    end
  end

  // register port outputs
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_samples++;
      if (rp_ack !== 1'b0 && rp_ack !== 1'b1) begin
        if (ack_unknown == 0)
          $display("- rp_ack %b at %0t ps", rp_ack, $time);
        ack_unknown++;
      end
      if (rp_ack === 1'b1) begin
        rdata_samples++;
        if ($isunknown(rp_rdata)) begin
          if (rdata_unknown == 0)
            $display("- rp_rdata %h at %0t ps", rp_rdata, $time);
          rdata_unknown++;
        end
      end
    end
  end

  // four-phase read, one result for the request and one for the release
  task automatic read_register(input string name, input logic [3:0] address);
    int cycles;
    logic [31:0] data;

    @(negedge reg_clk);
    rp_addr = address;
    rp_write = 1'b0;
    rp_req = 1'b1;

    cycles = 0;
    while (rp_ack !== 1'b1 && cycles < AckTimeout) begin
      @(negedge reg_clk);
      cycles++;
    end
    data = rp_rdata;
    if (rp_ack !== 1'b1) begin
      result({name, " read"}, 1'b0, $sformatf("no acknowledge in %0d reg_clk cycles, rp_ack %b", AckTimeout, rp_ack));
      rp_req = 1'b0;
      return;
    end
    result({name, " read"}, !$isunknown(data), $sformatf("rp_rdata %h", data));

    rp_req = 1'b0;
    cycles = 0;
    while (rp_ack !== 1'b0 && cycles < AckTimeout) begin
      @(negedge reg_clk);
      cycles++;
    end
    result({name, " release"}, rp_ack === 1'b0, $sformatf("rp_ack %b after %0d reg_clk cycles", rp_ack, cycles));
  endtask

  // resets, twice the specification's minimum lengths
  initial begin
    repeat (CoreResetCycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    repeat (RegResetCycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_checking = 1'b1;

    read_register("STATUS", 4'd5);
    read_register("MASK", 4'd3);
    reads_done = 1'b1;
  end

  initial begin
    wait (core_checking && reg_checking);
    repeat (CheckCycles) @(negedge core_clk);
    wait (reads_done);
    core_checking = 1'b0;
    reg_checking = 1'b0;

    result("ig_credit", core_samples > 0 && credit_unknown == 0,
      $sformatf("%0d of %0d core cycles unknown, %0d with a credit", credit_unknown, core_samples, credit_pulses));
    result("eg_valid", core_samples > 0 && valid_unknown == 0,
      $sformatf("%0d of %0d core cycles unknown", valid_unknown, core_samples));

    // eg_last means something only while eg_valid is high, and no flit is sent
    if (last_samples == 0)
      $display("- eg_last not sampled, eg_valid never high");
    else
      result("eg_last", last_unknown == 0,
        $sformatf("%0d of %0d valid cycles unknown", last_unknown, last_samples));

    result("rp_ack", reg_samples > 0 && ack_unknown == 0,
      $sformatf("%0d of %0d reg_clk cycles unknown", ack_unknown, reg_samples));
    result("rp_rdata", rdata_samples > 0 && rdata_unknown == 0,
      $sformatf("%0d of %0d acknowledged cycles unknown", rdata_unknown, rdata_samples));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
