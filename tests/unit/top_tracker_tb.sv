`timescale 1ns/1ps

module top_tracker_tb;

  // steps from a read to the egress output stage, as with the partition
  localparam int RETURN_LATENCY = 14;

  logic        core_clk;
  logic        rst_n;
  logic [72:0] staging;
  logic        staged;
  logic [7:0]  lane_valid;
  logic [7:0]  lane_buffer;
  logic [7:0]  dropped;
  logic        flit_present;
  logic [1:0]  steps_moved;
  logic        egress_busy;
  logic        rd_valid;
  logic [20:0] rd_chunk;
  logic [6:0]  rd_word;
  logic [7:0]  ig_credit;
  logic        pending;
  logic        apply;
  logic        apply_q;
  logic [63:0] key;
  logic        format;
  logic [7:0]  mask;
  logic        idle_q;
  wire         idle = dut.idle;

  int passed;
  int failed;

  int cycle;
  int edge_count;
  int count_edge;
  int credits [8];
  int reads;
  int read_chunk [$];
  int read_word [$];
  int read_cycle [$];
  int read_edge [$];
  bit hold_error;
  bit in_hold;
  logic [20:0] held_chunk;
  logic [6:0]  held_word;
  bit stall;
  int due [$];
  int backlog;
  int max_steps;
  int applies;

  rse_tracker dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .staging      (staging),
    .staged       (staged),
    .lane_valid   (lane_valid),
    .lane_buffer  (lane_buffer),
    .dropped      (dropped),
    .flit_present (flit_present),
    .steps_moved  (steps_moved),
    .egress_busy  (egress_busy),
    .rd_valid     (rd_valid),
    .rd_chunk     (rd_chunk),
    .rd_word      (rd_word),
    .ig_credit    (ig_credit),
    .pending      (pending),
    .apply        (apply),
    .apply_q      (apply_q),
    .key          (key),
    .format       (format),
    .mask         (mask),
    .idle_q       (idle_q)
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

  always @(posedge core_clk) begin
    edge_count++;
    if (apply === 1'b1)
      applies++;
  end

  // monitor: credits, reads held for two cycles, egress stand-in
  always @(negedge core_clk) begin
    int released;
    cycle++;
    for (int p = 0; p < 8; p++)
      if (ig_credit[p] === 1'b1)
        credits[p]++;

    if (rd_valid === 1'b1 && !in_hold) begin
      reads++;
      read_chunk.push_back(int'(rd_chunk));
      read_word.push_back(int'(rd_word));
      read_cycle.push_back(cycle);
      read_edge.push_back(edge_count);
      held_chunk = rd_chunk;
      held_word = rd_word;
      in_hold = 1'b1;
      due.push_back(cycle + RETURN_LATENCY);
      due.push_back(cycle + RETURN_LATENCY + 1);
    end
    else if (in_hold) begin
      if (rd_valid !== 1'b1 || rd_chunk !== held_chunk || rd_word !== held_word)
        hold_error = 1'b1;
      in_hold = 1'b0;
    end

    while (due.size() > 0 && due[0] <= cycle) begin
      void'(due.pop_front());
      backlog++;
    end
    released = (!stall && backlog > 0) ? 1 : 0;
    backlog -= released;
    steps_moved = 2'(released);
    if (int'(dut.steps) > max_steps)
      max_steps = int'(dut.steps);
  end

  task automatic clear_counts();
    for (int p = 0; p < 8; p++)
      credits[p] = 0;
    reads = 0;
    read_chunk.delete();
    read_word.delete();
    read_cycle.delete();
    read_edge.delete();
    hold_error = 1'b0;
  endtask

  // 256 flits of one chunk on the ports in ports, one per cycle
  task automatic fill_chunk(input logic [7:0] ports, input bit buffer);
    for (int n = 0; n < 256; n++) begin
      @(negedge core_clk);
      lane_valid = ports;
      lane_buffer = {8{buffer}};
      flit_present = 1'b1;
      count_edge = edge_count + 1;
    end
    @(negedge core_clk);
    lane_valid = 8'h00;
    flit_present = 1'b0;
  endtask

  // a staging copy from the register port, applied once the core is idle
  task automatic stage_job(input logic [63:0] new_key, input bit new_format, input logic [7:0] new_mask);
    @(negedge core_clk);
    staging = {new_key, new_format, new_mask};
    staged = 1'b1;
    @(negedge core_clk);
    staged = 1'b0;
  endtask

  task automatic apply_job(input logic [63:0] new_key, input bit new_format, input logic [7:0] new_mask);
    stage_job(new_key, new_format, new_mask);
    for (int n = 0; n < 400 && pending; n++)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_idle(input int limit);
    for (int n = 0; n < limit && idle !== 1'b1; n++)
      @(negedge core_clk);
  endtask

  bit   order_ok;
  bit   spacing_ok;

  initial begin
    rst_n = 1'b0;
    staging = '0;
    staged = 1'b0;
    lane_valid = 8'h00;
    lane_buffer = 8'h00;
    dropped = 8'h00;
    flit_present = 1'b0;
    steps_moved = 2'd0;
    egress_busy = 1'b0;
    stall = 1'b0;
    repeat (4) @(negedge core_clk);
    check(ig_credit == 8'h00, "no credit in reset");
    clear_counts();
    rst_n = 1'b1;

    // credits after reset, 512 per port starting within 4 cycles
    repeat (4) @(negedge core_clk);
    check(credits[0] >= 1 && credits[7] >= 1, "first credit within 4 cycles");
    repeat (600) @(negedge core_clk);
    for (int p = 0; p < 8; p++)
      check(credits[p] == 512, $sformatf("port %0d got 512 credits after reset", p));
    check(idle === 1'b1 && idle_q === 1'b1, "idle after reset");
    check(key == 64'd0 && format == 1'b0 && mask == 8'hFF && !pending, "default job after reset");

    // a chunk completing and its 128 reads
    clear_counts();
    fill_chunk(8'hFF, 1'b0);
    @(negedge core_clk);
    check(rd_valid === 1'b0 && dut.ready_count == 2'd1 && dut.partial == 8'h00, "chunk complete, read not yet issued");
    check(idle === 1'b0, "complete and unread chunk is busy");
    @(negedge core_clk);
    check(rd_valid === 1'b1 && rd_chunk == 21'd0 && rd_word == 7'd0, "first read issued");
    #0.1;
    check(read_edge.size() == 1 && read_edge[0] - count_edge == 2, "read issue two edges after the count");
    repeat (300) @(negedge core_clk);
    check(reads == 128, "128 reads issued");
    order_ok = 1'b1;
    spacing_ok = 1'b1;
    for (int i = 0; i < read_word.size(); i++) begin
      if (read_word[i] != i || read_chunk[i] != 0)
        order_ok = 1'b0;
      if (i > 0 && read_cycle[i] - read_cycle[i-1] != 2)
        spacing_ok = 1'b0;
    end
    check(order_ok, "words 0 to 127 of chunk 0 in order");
    check(spacing_ok, "one read every two cycles without back-pressure");
    check(!hold_error, "rd_ held for two cycles");
    for (int p = 0; p < 8; p++)
      check(credits[p] == 256, $sformatf("port %0d got 256 credits from the read", p));
    check(max_steps <= 24, "steps in flight within the limit");
    wait_idle(100);
    check(idle === 1'b1, "idle after the chunk has left");

    // read limit while the egress is stalled
    clear_counts();
    stall = 1'b1;
    fill_chunk(8'hFF, 1'b1);
    repeat (200) @(negedge core_clk);
    check(reads == 12, "reads stop at 24 steps in flight");
    check(int'(dut.steps) == 24, "step count at the limit");
    check(idle === 1'b0, "not idle while steps are in flight");
    applies = 0;
    stage_job(64'h0123_4567_89AB_CDEF, 1'b1, 8'hFF);

    // a second chunk completes while the first waits
    fill_chunk(8'hFF, 1'b0);
    @(negedge core_clk);
    check(dut.ready_count == 2'd2, "two chunks held");
    check(pending && applies == 0 && key == 64'd0, "apply waits while chunks are complete and unread");
    check(dut.fill_buffer == 1'b1 && dut.read_chunk == 21'd1, "job at chunk 1 before the apply");
    stall = 1'b0;
    repeat (700) @(negedge core_clk);
    check(reads == 256, "both chunks read after the stall");
    order_ok = 1'b1;
    for (int i = 0; i < read_word.size(); i++)
      if (read_word[i] != i % 128 || read_chunk[i] != 1 + i / 128)
        order_ok = 1'b0;
    check(order_ok, "chunks 1 and 2 read in index order");
    check(!hold_error, "rd_ held for two cycles after the stall");
    check(max_steps <= 24, "steps never above the limit");
    wait_idle(100);
    @(negedge core_clk);
    check(applies == 1 && !pending, "applied once at idle");
    check(key == 64'h0123_4567_89AB_CDEF && format == 1'b1 && mask == 8'hFF, "staged job applied");
    check(dut.fill_buffer == 1'b0 && dut.read_chunk == 21'd0 && dut.read_word == 7'd0, "apply zeroes buffer, chunk and word");

    // idle counts ingress flits and the egress output stage as busy
    check(idle === 1'b1, "idle before the single checks");
    flit_present = 1'b1;
    #0.1;
    check(idle === 1'b0, "flit in the ingress registers is busy");
    @(negedge core_clk);
    flit_present = 1'b0;
    egress_busy = 1'b1;
    @(negedge core_clk);
    check(idle === 1'b0, "egress output stage is busy");
    egress_busy = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    check(idle === 1'b1, "idle again");
    lane_valid = 8'h01;
    lane_buffer = 8'h01;
    @(negedge core_clk);
    lane_valid = 8'h00;
    @(negedge core_clk);
    check(idle === 1'b0, "partial chunk is busy");

    // a partial chunk holds the apply back
    applies = 0;
    stage_job(64'd0, 1'b0, 8'hFF);
    repeat (50) @(negedge core_clk);
    check(pending && applies == 0, "apply waits while a chunk is partly received");
    @(negedge core_clk);
    rst_n = 1'b0;
    @(negedge core_clk);
    rst_n = 1'b1;
    check(!pending && key == 64'd0 && format == 1'b0, "core reset drops the staged job");
    repeat (600) @(negedge core_clk);

    // after the reset the job starts at buffer 0, and an apply restarts it there
    clear_counts();
    fill_chunk(8'hFF, 1'b0);
    repeat (300) @(negedge core_clk);
    check(reads == 128 && read_chunk[0] == 0, "chunk 0 in buffer 0 after reset");
    wait_idle(100);
    check(dut.fill_buffer == 1'b1 && dut.read_chunk == 21'd1, "next chunk is 1 in buffer 1");
    apply_job(64'd0, 1'b0, 8'hFF);
    clear_counts();
    fill_chunk(8'hFF, 1'b0);
    repeat (300) @(negedge core_clk);
    check(reads == 128 && read_chunk[0] == 0 && read_word[0] == 0, "after apply the job restarts at buffer 0, chunk 0");
    wait_idle(100);

    // partial mask, credits only to its ports, dropped flits credited
    apply_job(64'd0, 1'b0, 8'h05);
    check(mask == 8'h05, "mask 0x05 applied");
    clear_counts();
    fill_chunk(8'h05, 1'b0);
    repeat (300) @(negedge core_clk);
    check(reads == 128, "mask 0x05 chunk complete with two ports");
    check(credits[0] == 256 && credits[2] == 256, "masked ports credited");
    check(credits[1] == 0 && credits[7] == 0, "ports outside the mask get no read credits");
    clear_counts();
    for (int n = 0; n < 3; n++) begin
      @(negedge core_clk);
      dropped = 8'h80;
      flit_present = 1'b1;
    end
    @(negedge core_clk);
    dropped = 8'h00;
    flit_present = 1'b0;
    repeat (10) @(negedge core_clk);
    check(credits[7] == 3, "one credit per dropped flit");
    wait_idle(100);

    // read credit and dropped credit on one port in one cycle
    clear_counts();
    fill_chunk(8'h05, 1'b1);
    @(negedge core_clk);
    dropped = 8'h01;
    @(negedge core_clk);
    dropped = 8'h00;
    repeat (300) @(negedge core_clk);
    check(credits[0] == 257, "read and drop credits both counted");
    wait_idle(100);

    // zero mask completes nothing
    apply_job(64'd0, 1'b0, 8'h00);
    check(mask == 8'h00, "zero mask applied");
    clear_counts();
    for (int n = 0; n < 300; n++) begin
      @(negedge core_clk);
      dropped = 8'hFF;
      flit_present = 1'b1;
    end
    @(negedge core_clk);
    dropped = 8'h00;
    flit_present = 1'b0;
    repeat (10) @(negedge core_clk);
    check(reads == 0, "zero mask reads nothing");
    check(credits[3] == 300, "zero mask returns every credit");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
