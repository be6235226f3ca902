`timescale 1ns/1ps

module top_egress_tb;

  localparam int STEP_LIMIT = 24;

  logic         core_clk;
  logic         rst_n;
  logic         scan_en;
  logic         format;
  logic         apply;
  logic         res_valid;
  logic [127:0] res_data;
  logic         eg_ready;
  logic         eg_valid;
  logic [127:0] eg_data;
  logic [31:0]  eg_index;
  logic         eg_last;
  logic [1:0]   steps_moved;
  logic         busy;

  int passed;
  int failed;

  // source: reads under the tracker's rule, steps returned after the partition's latency
  bit  source_on;
  int  words_left;
  int  read_latency;
  int  in_flight;
  int  moved_history [2];
  bit  issued_last;
  int  step_due [$];
  int  next_step;
  int  cycle;

  // sink
  int  ready_percent;
  int  beats;
  int  job_beat;
  bit  order_error;
  bit  hold_error;
  bit  drop_error;
  int  max_fill;
  int  moved_total;
  logic         last_valid;
  logic         last_ready;
  logic [127:0] last_data;
  logic [31:0]  last_index;
  logic         last_last;
  int  first_valid_cycle;
  int  first_result_cycle;

  rse_egress dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .format      (format),
    .apply       (apply),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .eg_ready    (eg_ready),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_index    (eg_index),
    .eg_last     (eg_last),
    .steps_moved (steps_moved),
    .busy        (busy)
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

  function automatic logic [127:0] step_value(input int step);
    logic [127:0] value;
    for (int s = 0; s < 8; s++)
      value[16*s +: 16] = 16'(step * 8 + s) ^ 16'h3C00;
    return value;
  endfunction

  function automatic logic [127:0] beat_value(input int beat, input bit e4m3);
    logic [127:0] value;
    logic [127:0] first;
    logic [127:0] second;
    if (!e4m3)
      return step_value(beat);
    first = step_value(2 * beat);
    second = step_value(2 * beat + 1);
    for (int s = 0; s < 8; s++) begin
      value[8*s +: 8] = first[16*s +: 8];
      value[64 + 8*s +: 8] = second[16*s +: 8];
    end
    return value;
  endfunction

  // source and sink, inputs driven and outputs sampled at the falling edge
  always @(negedge core_clk) begin
    bit issue;
    cycle++;
    if (!rst_n) begin
      in_flight = 0;
      moved_history = '{0, 0};
      issued_last = 1'b0;
      step_due.delete();
      res_valid = 1'b0;
    end
    else begin
      // outputs of the cycle that just ended
      if (last_valid === 1'b1 && last_ready === 1'b1) begin
        if (last_data !== beat_value(job_beat, format) || last_index !== 32'(job_beat * (format ? 16 : 8)))
          order_error = 1'b1;
        if (last_last !== ((job_beat % (format ? 128 : 256)) == (format ? 127 : 255)))
          order_error = 1'b1;
        beats++;
        job_beat++;
      end
      else if (last_valid === 1'b1) begin
        if (eg_valid !== 1'b1 || eg_data !== last_data || eg_index !== last_index || eg_last !== last_last)
          hold_error = 1'b1;
      end
      if (eg_valid === 1'b1 && first_valid_cycle < 0)
        first_valid_cycle = cycle;
      if (int'(dut.fill) > max_fill)
        max_fill = int'(dut.fill);
      if (int'(dut.fill) > dut.DEPTH)
        drop_error = 1'b1;
      moved_total += int'(steps_moved);

      // read issue as the tracker does it
      in_flight -= moved_history[1];
      moved_history[1] = moved_history[0];
      moved_history[0] = int'(steps_moved);
      issue = source_on && words_left > 0 && !issued_last && in_flight <= STEP_LIMIT - 2;
      if (issue) begin
        in_flight += 2;
        words_left--;
        step_due.push_back(cycle + read_latency);
        step_due.push_back(cycle + read_latency + 1);
      end
      issued_last = issue;

      res_valid = 1'b0;
      if (step_due.size() > 0 && step_due[0] == cycle) begin
        void'(step_due.pop_front());
        res_valid = 1'b1;
        res_data = step_value(next_step);
        if (first_result_cycle < 0)
          first_result_cycle = cycle;
        next_step++;
      end
      eg_ready = ($urandom_range(99) < ready_percent);
    end
    last_valid = eg_valid;
    last_ready = eg_ready;
    last_data = eg_data;
    last_index = eg_index;
    last_last = eg_last;
  end

  task automatic start_job(input bit e4m3, input int words, input int percent);
    format = e4m3;
    @(negedge core_clk);
    apply = 1'b1;
    @(negedge core_clk);
    apply = 1'b0;
    repeat (2) @(negedge core_clk);
    next_step = 0;
    job_beat = 0;
    beats = 0;
    order_error = 1'b0;
    hold_error = 1'b0;
    drop_error = 1'b0;
    max_fill = 0;
    moved_total = 0;
    first_valid_cycle = -1;
    first_result_cycle = -1;
    ready_percent = percent;
    words_left = words;
    source_on = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int n;
    n = 0;
    while (n < limit && (words_left > 0 || step_due.size() > 0 || busy || dut.fill != 0 || dut.pack_valid || dut.pack_half || res_valid || dut.result_valid)) begin
      @(negedge core_clk);
      n++;
    end
    repeat (4) @(negedge core_clk);
  endtask

  int window_beats;

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    format = 1'b0;
    apply = 1'b0;
    res_valid = 1'b0;
    res_data = '0;
    eg_ready = 1'b1;
    source_on = 1'b0;
    read_latency = 12;
    ready_percent = 100;
    repeat (4) @(negedge core_clk);
    check(eg_valid === 1'b0 && busy === 1'b0 && steps_moved === 2'd0, "outputs low in reset");
    rst_n = 1'b1;
    @(negedge core_clk);

    // latency through an empty buffer: result, packer, output register
    start_job(1'b0, 1, 100);
    wait_drained(100);
    check(first_valid_cycle - first_result_cycle == 3, "beat three edges after the slice result");
    check(beats == 2 && !order_error, "single word delivered");
    check(steps_moved === 2'd0 && busy === 1'b0, "egress empty after the word");

    // BF16 without back-pressure: order, index, last, one beat a cycle
    start_job(1'b0, 320, 100);
    repeat (60) @(negedge core_clk);
    window_beats = beats;
    repeat (200) @(negedge core_clk);
    check(beats - window_beats == 200, "BF16 one beat every cycle");
    wait_drained(2000);
    check(beats == 640 && !order_error, "BF16 beats in order with index and last");
    check(!hold_error, "BF16 beat held while not ready");
    check(moved_total == 640, "BF16 one step moved per beat");

    // E4M3 packing order, two steps a beat
    start_job(1'b1, 256, 100);
    wait_drained(2000);
    check(beats == 256 && !order_error, "E4M3 lanes 0-7 first step, 8-15 second step, index 16b");
    check(moved_total == 512, "E4M3 two steps moved per beat");

    // eg_ready low for a long time: the buffer takes every step in flight
    start_job(1'b0, 200, 0);
    repeat (300) @(negedge core_clk);
    check(max_fill <= dut.DEPTH && !drop_error, "fifo within its depth under eg_ready low");
    check(max_fill == dut.DEPTH, "fifo filled to its depth");
    check(eg_valid === 1'b1 && beats == 0, "beat presented and held");
    ready_percent = 100;
    wait_drained(2000);
    check(beats == 400 && !order_error && !hold_error, "every step delivered after the stall");

    // E4M3 with eg_ready low
    start_job(1'b1, 200, 0);
    repeat (300) @(negedge core_clk);
    check(max_fill <= dut.DEPTH && !drop_error, "E4M3 fifo within its depth");
    ready_percent = 100;
    wait_drained(2000);
    check(beats == 200 && !order_error && !hold_error, "E4M3 delivered after the stall");

    // random eg_ready, both formats and both slot alignments
    for (int run = 0; run < 4; run++) begin
      read_latency = 12 + run % 2;
      start_job(run >= 2, 512, 50);
      wait_drained(20000);
      check(beats == (run >= 2 ? 512 : 1024) && !order_error, $sformatf("random ready run %0d in order", run));
      check(!hold_error && !drop_error && max_fill <= dut.DEPTH, $sformatf("random ready run %0d held and within depth", run));
    end

    // short bursts of ready
    read_latency = 12;
    start_job(1'b0, 400, 10);
    wait_drained(40000);
    check(beats == 800 && !order_error && !hold_error && !drop_error, "sparse ready in order");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
