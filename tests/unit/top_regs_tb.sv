`timescale 1ns/1ps

module top_regs_tb;

  logic        reg_clk;
  logic        reg_rst_n;
  logic        rp_req;
  logic        rp_write;
  logic [3:0]  rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_rst_n_core;
  logic        idle;
  logic        idle_status;
  logic [7:0]  error;
  logic [72:0] staging;
  logic        staged;
  logic        pending;
  logic        apply;
  logic        apply_q;
  logic [63:0] key;
  logic        format;
  logic [7:0]  mask;

  int passed;
  int failed;

  bit rdata_error;
  bit flag_error;
  int applies;
  int apply_q_count;
  int stages;

  rse_regs dut (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rp_req      (rp_req),
    .rp_write    (rp_write),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n_core (reg_rst_n_core),
    .pending     (pending),
    .idle_status (idle_status),
    .error       (error),
    .staging     (staging),
    .staged      (staged)
  );

  rse_reset_sync u_reg_reset_core (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_n_core)
  );

  // the core's apply decision, idle whenever no flit is presented
  rse_tracker u_core (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .staging      (staging),
    .staged       (staged),
    .lane_valid   (8'h00),
    .lane_buffer  (8'h00),
    .dropped      (8'h00),
    .flit_present (!idle),
    .steps_moved  (2'd0),
    .egress_busy  (1'b0),
    .rd_valid     (),
    .rd_chunk     (),
    .rd_word      (),
    .ig_credit    (),
    .pending      (pending),
    .apply        (apply),
    .apply_q      (apply_q),
    .key          (key),
    .format       (format),
    .mask         (mask),
    .idle_q       ()
  );

  initial reg_clk = 1'b0;
  always #4 reg_clk = ~reg_clk;

  initial core_clk = 1'b0;
  always #0.4715 core_clk = ~core_clk;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // rp_rdata is 0 while rp_ack is low, and the flag covers the open handshake
  always @(negedge reg_clk) begin
    if (rp_ack === 1'b0 && rp_rdata !== 32'd0)
      rdata_error = 1'b1;
    if (reg_rst_n && dut.apply_request && !dut.apply_flag)
      flag_error = 1'b1;
  end

  always @(posedge core_clk) begin
    if (staged === 1'b1)
      stages++;
    if (apply === 1'b1)
      applies++;
    if (apply_q === 1'b1)
      apply_q_count++;
  end

  // one access, returning the read data and the cycles until rp_ack was seen
  task automatic access(input bit write, input logic [3:0] addr, input logic [31:0] data, output logic [31:0] rdata, output int cycles);
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (rp_ack !== 1'b1 && cycles < 200);
    rdata = rp_rdata;
    rp_req = 1'b0;
    do
      @(negedge reg_clk);
    while (rp_ack !== 1'b0);
  endtask

  task automatic write_reg(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    access(1'b1, addr, data, unused, cycles);
  endtask

  task automatic read_reg(input logic [3:0] addr, output logic [31:0] data);
    int cycles;
    access(1'b0, addr, 32'd0, data, cycles);
  endtask

  task automatic wait_closed();
    while (dut.apply_request || dut.ack_sync)
      @(negedge reg_clk);
  endtask

  task automatic reset_both();
    reg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  logic [31:0] value;
  int          cycles;
  bit          all_ones;
  bit          stayed;

  initial begin
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 4'd0;
    rp_wdata = 32'd0;
    idle = 1'b0;
    idle_status = 1'b0;
    error = 8'h00;

    // both resets from a start state with the request set: the core stages nothing
    reg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    idle = 1'b1;
    force dut.apply_request = 1'b1;
    force dut.shadow_key_lo = 32'hDEAD_BEEF;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (30) @(negedge core_clk);
    check(stages == 0 && applies == 0 && !pending, "no copy while the register reset is asserted");
    check(key == 64'd0 && format == 1'b0 && mask == 8'hFF, "core leaves reset with the default job");
    release dut.apply_request;
    release dut.shadow_key_lo;
    repeat (4) @(negedge reg_clk);
    check(!dut.apply_request && dut.shadow_key_lo == 32'd0, "register reset clears the request and shadow");
    idle = 1'b0;
    reset_both();

    // reset values
    read_reg(4'd0, value);
    check(value == 32'd0, "KEY_LO reset 0");
    read_reg(4'd1, value);
    check(value == 32'd0, "KEY_HI reset 0");
    read_reg(4'd2, value);
    check(value == 32'd0, "FORMAT reset 0");
    read_reg(4'd3, value);
    check(value == 32'hFF, "MASK reset 0xFF");
    read_reg(4'd4, value);
    check(value == 32'd0, "APPLY reset 0");
    check(key == 64'd0 && format == 1'b0 && mask == 8'hFF, "applied job reset BF16, mask 0xFF, key 0");

    // a read is acknowledged at the first edge that samples it
    access(1'b0, 4'd5, 32'd0, value, cycles);
    check(cycles == 1, "read acknowledged at the first edge");
    check(value == 32'd0, "STATUS 0 with core busy and no error");
    idle_status = 1'b1;
    error = 8'hA5;
    repeat (3) @(negedge reg_clk);
    read_reg(4'd5, value);
    check(value == 32'h0000_A502, "STATUS shows idle and error bits");

    // writes and read-back, unused bits read 0
    access(1'b1, 4'd0, 32'h1234_5678, value, cycles);
    check(cycles == 1, "write acknowledged at the first edge");
    write_reg(4'd1, 32'h9ABC_DEF0);
    write_reg(4'd2, 32'hFFFF_FFFF);
    write_reg(4'd3, 32'hFFFF_FF3C);
    write_reg(4'd5, 32'hFFFF_FFFF);
    write_reg(4'd9, 32'hFFFF_FFFF);
    write_reg(4'd4, 32'hFFFF_FFFE);
    read_reg(4'd0, value);
    check(value == 32'h1234_5678, "KEY_LO read back");
    read_reg(4'd1, value);
    check(value == 32'h9ABC_DEF0, "KEY_HI read back");
    read_reg(4'd2, value);
    check(value == 32'd1, "FORMAT keeps bit 0 only");
    read_reg(4'd3, value);
    check(value == 32'h3C, "MASK keeps bits 7:0 only");
    read_reg(4'd4, value);
    check(value == 32'd0, "APPLY with bit 0 at 0 has no effect");
    check(!dut.apply_request && applies == 0, "no apply opened");
    all_ones = 1'b1;
    for (int a = 6; a < 16; a++) begin
      read_reg(4'(a), value);
      if (value != 32'd0)
        all_ones = 1'b0;
    end
    check(all_ones, "addresses 6 to 15 read 0");
    read_reg(4'd5, value);
    check(value == 32'h0000_A502, "write to STATUS ignored");

    // apply while the core is busy, then at idle
    idle = 1'b0;
    access(1'b1, 4'd4, 32'd1, value, cycles);
    check(cycles == 1, "APPLY write acknowledged at once");
    read_reg(4'd4, value);
    check(value == 32'd1, "apply pending right after the write");
    wait_closed();
    @(negedge reg_clk);
    check(dut.staging == {32'h9ABC_DEF0, 32'h1234_5678, 1'b1, 8'h3C}, "core copied the shadow into staging");
    check(key == 64'd0 && mask == 8'hFF && applies == 0, "applied job kept while the core is busy");
    check(!dut.apply_flag, "flag cleared after the acknowledge returned low");
    read_reg(4'd4, value);
    check(value == 32'd1, "pending from the core after the handshake closed");
    read_reg(4'd5, value);
    check(value[0] == 1'b1, "STATUS shows pending");
    @(negedge core_clk);
    idle = 1'b1;
    repeat (3) @(negedge core_clk);
    check(applies == 1 && apply_q_count == 1, "one apply at idle, one registered pulse");
    check(key == 64'h9ABC_DEF0_1234_5678 && format == 1'b1 && mask == 8'h3C, "staged job applied");
    repeat (4) @(negedge reg_clk);
    read_reg(4'd4, value);
    check(value == 32'd0, "pending clear after the apply");

    // case 3: flag holds pending while the core has applied at once
    idle = 1'b1;
    applies = 0;
    write_reg(4'd0, 32'h0000_0011);
    access(1'b1, 4'd4, 32'd1, value, cycles);
    stayed = 1'b1;
    while (dut.apply_request || dut.ack_sync) begin
      @(negedge reg_clk);
      if (!dut.pending_read)
        stayed = 1'b0;
    end
    check(stayed, "pending reads 1 until the acknowledge returned low");
    check(applies == 1, "applied at once while idle");
    repeat (4) @(negedge reg_clk);
    read_reg(4'd4, value);
    check(value == 32'd0, "pending clear once both parts are clear");
    check(!flag_error, "flag set whenever the handshake is open");

    // shadow writes wait while the handshake is open, reads do not
    idle = 1'b0;
    applies = 0;
    write_reg(4'd4, 32'd1);
    access(1'b0, 4'd5, 32'd0, value, cycles);
    check(cycles == 1 && (dut.apply_request || dut.ack_sync), "STATUS read served at once while open");
    wait_closed();
    write_reg(4'd0, 32'hAAAA_0001);
    write_reg(4'd4, 32'd1);
    check(dut.apply_request || dut.ack_sync, "handshake still open after the APPLY write");
    fork
      begin
        access(1'b1, 4'd0, 32'hBBBB_0002, value, cycles);
      end
      begin
        stayed = 1'b1;
        while (!rp_ack) begin
          @(posedge reg_clk);
          #0.01;
          if (rp_ack && (dut.apply_request || dut.ack_sync))
            stayed = 1'b0;
        end
      end
    join
    check(cycles > 1, "KEY_LO write waited");
    check(stayed, "KEY_LO write acknowledged only after the handshake closed");
    check(dut.staging[40:9] == 32'hAAAA_0001, "staging has the value before the waiting write");
    read_reg(4'd0, value);
    check(value == 32'hBBBB_0002, "waiting write landed");

    // two APPLY writes before the first is applied: the last values win
    write_reg(4'd4, 32'd1);
    check(dut.staging[40:9] == 32'hBBBB_0002, "second job staged");
    check(applies == 0 && pending, "still pending, nothing applied");
    @(negedge core_clk);
    idle = 1'b1;
    repeat (3) @(negedge core_clk);
    check(applies == 1 && key[31:0] == 32'hBBBB_0002, "one apply with the last values");

    // staging copy and apply at one core edge
    idle = 1'b0;
    applies = 0;
    write_reg(4'd0, 32'h0000_00A1);
    write_reg(4'd4, 32'd1);
    wait_closed();
    write_reg(4'd0, 32'h0000_00B2);
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_write = 1'b1;
    rp_addr = 4'd4;
    rp_wdata = 32'd1;
    while (!dut.copy)
      @(negedge core_clk);
    idle = 1'b1;
    @(negedge core_clk);
    check(key[31:0] == 32'h0000_00A1, "old staging applied at the copy edge");
    check(dut.staging[40:9] == 32'h0000_00B2, "new copy staged at the same edge");
    @(negedge core_clk);
    check(pending && key[31:0] == 32'h0000_00A1, "new copy stays pending");
    @(negedge core_clk);
    check(key[31:0] == 32'h0000_00B2 && applies == 2, "new copy applied next");
    while (!rp_ack)
      @(negedge reg_clk);
    rp_req = 1'b0;
    wait_closed();

    // case 4: register reset clears the request first and the shadow two cycles later
    idle = 1'b0;
    applies = 0;
    write_reg(4'd1, 32'h5555_0000);
    write_reg(4'd3, 32'h0000_000F);
    write_reg(4'd4, 32'd1);
    check(dut.apply_request, "request open before the reset");
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    check(!dut.apply_request, "request cleared at the first reset edge");
    check(dut.shadow_key_hi == 32'h5555_0000 && dut.shadow_mask == 8'h0F, "shadow kept one cycle");
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = 4'd1;
    @(negedge reg_clk);
    check(dut.shadow_key_hi == 32'h5555_0000, "shadow kept two cycles");
    @(negedge reg_clk);
    check(dut.shadow_key_hi == 32'd0 && dut.shadow_mask == 8'hFF, "shadow cleared two cycles after the request");
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check(rp_ack === 1'b0, "no acknowledge in reset");
    @(negedge reg_clk);
    check(rp_ack === 1'b0, "no acknowledge while the shadow stage is in reset");
    cycles = 0;
    while (rp_ack !== 1'b1 && cycles < 10) begin
      @(negedge reg_clk);
      cycles++;
    end
    check(rp_ack === 1'b1 && rp_rdata == 32'd0, "request held through the reset served after it");
    rp_req = 1'b0;
    @(negedge reg_clk);
    check(!pending || dut.staging[72:41] == 32'h5555_0000, "a staged copy holds the values before the reset");
    check(key[31:0] == 32'hBBBB_0002 || key[31:0] == 32'h0000_00B2, "applied job kept by the register reset");
    wait_closed();
    idle = 1'b1;
    repeat (4) @(negedge reg_clk);

    // core reset while the register side waits: the core copies again after it
    idle = 1'b0;
    applies = 0;
    core_rst_n = 1'b0;
    write_reg(4'd0, 32'h0000_0C01);
    write_reg(4'd4, 32'd1);
    repeat (3) @(negedge reg_clk);
    check(dut.apply_request && !dut.core_ack, "request waits while the core is in reset");
    check(key == 64'd0 && mask == 8'hFF, "core reset restores the applied default");
    core_rst_n = 1'b1;
    wait_closed();
    idle = 1'b1;
    repeat (3) @(negedge core_clk);
    check(applies == 1 && key[31:0] == 32'h0000_0C01, "copied again and applied after the core reset");

    // core reset after the acknowledge: the staged job is lost
    idle = 1'b0;
    applies = 0;
    write_reg(4'd0, 32'h0000_0D01);
    write_reg(4'd4, 32'd1);
    while (dut.apply_request)
      @(negedge reg_clk);
    check(pending, "staged before the core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    idle = 1'b1;
    wait_closed();
    repeat (4) @(negedge reg_clk);
    check(applies == 0 && key == 64'd0 && mask == 8'hFF, "staged job lost, applied job is the default");
    read_reg(4'd4, value);
    check(value == 32'd0, "nothing pending after the core reset");

    check(!rdata_error, "rp_rdata 0 while rp_ack is low");
    check(!flag_error, "flag covered every open handshake");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
