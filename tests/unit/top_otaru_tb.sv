`timescale 1ns/1ps

module top_otaru_tb;

  logic          core_clk;
  logic          reg_clk;
  logic          core_rst_n;
  logic          reg_rst_n;
  logic [7:0]    ig_valid;
  logic [255:0]  ig_index;
  logic [2047:0] ig_data;
  logic [7:0]    ig_credit;
  logic          eg_valid;
  logic [127:0]  eg_data;
  logic [31:0]   eg_index;
  logic          eg_last;
  logic          eg_ready;
  logic          rp_req;
  logic          rp_write;
  logic [3:0]    rp_addr;
  logic [31:0]   rp_wdata;
  logic          rp_ack;
  logic [31:0]   rp_rdata;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  int passed;
  int failed;

  // contributors
  int  credits [8];
  int  sent [8];
  int  flit_limit;
  bit  sending;
  int  bad_port;
  int  accept_edge [8][$];

  // job under check
  logic [7:0] job_mask;
  bit         job_e4m3;
  int         job_chunks;

  // sink
  int  ready_percent;
  int  beats;
  bit  data_error;
  bit  index_error;
  bit  last_error;
  int  latency_min;
  int  latency_max;
  int  first_seen;
  int  edge_count;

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

  initial core_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;

  initial reg_clk = 1'b0;
  always #4.1 reg_clk = ~reg_clk;

  always @(posedge core_clk)
    edge_count++;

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
    logic [31:0] x;
    x = 32'(index + k) * 32'h9E37_79B9 ^ 32'(port) * 32'h85EB_CA6B;
    return x ^ (x >> 15);
  endfunction

  function automatic logic [15:0] element(input logic [7:0] use_mask, input int e);
    logic [31:0] value;
    value = 32'd0;
    for (int p = 0; p < 8; p++)
      if (use_mask[p])
        value = value ^ partial(p, e - e % 8, e % 8);
    return value[15:0];
  endfunction

  // contributors send in order whenever they hold a credit
  always @(negedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (ig_credit[p] === 1'b1)
        credits[p]++;
      ig_valid[p] = 1'b0;
      if (sending && credits[p] > 0 && sent[p] < flit_limit && (job_mask[p] || p == bad_port)) begin
        ig_valid[p] = 1'b1;
        ig_index[32*p +: 32] = 32'(8 * sent[p]);
        for (int k = 0; k < 8; k++)
          ig_data[256*p + 32*k +: 32] = partial(p, 8 * sent[p], k);
        credits[p]--;
        if (job_mask[p])
          accept_edge[p].push_back(edge_count + 1);
        sent[p]++;
      end
    end
  end

  // sink: data, index, last and chunk latency
  always @(negedge core_clk) begin
    int lanes;
    int chunk;
    int last_accept;
    // the ready driven now is the one sampled with the beat shown now
    eg_ready = ($urandom_range(99) < ready_percent);
    if (eg_valid === 1'b1) begin
      lanes = job_e4m3 ? 16 : 8;
      if (eg_index % 2048 == 0 && eg_index != first_seen) begin
        chunk = eg_index / 2048;
        last_accept = 0;
        for (int p = 0; p < 8; p++)
          if (job_mask[p] && accept_edge[p].size() > 256 * chunk + 255)
            last_accept = accept_edge[p][256 * chunk + 255] > last_accept ? accept_edge[p][256 * chunk + 255] : last_accept;
        if (edge_count - last_accept < latency_min)
          latency_min = edge_count - last_accept;
        if (edge_count - last_accept > latency_max)
          latency_max = edge_count - last_accept;
        first_seen = eg_index;
      end
      if (eg_ready === 1'b1) begin
        if (eg_index != 32'(beats * lanes))
          index_error = 1'b1;
        if (eg_last !== ((beats % (2048 / lanes)) == (2048 / lanes - 1)))
          last_error = 1'b1;
        for (int m = 0; m < lanes; m++) begin
          if (job_e4m3 && eg_data[8*m +: 8] != 8'(element(job_mask, beats * lanes + m)))
            data_error = 1'b1;
          if (!job_e4m3 && eg_data[16*m +: 16] != element(job_mask, beats * lanes + m))
            data_error = 1'b1;
        end
        beats++;
      end
    end
  end

  task automatic access(input bit write, input logic [3:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = data;
    do
      @(negedge reg_clk);
    while (rp_ack !== 1'b1);
    rdata = rp_rdata;
    rp_req = 1'b0;
    do
      @(negedge reg_clk);
    while (rp_ack !== 1'b0);
  endtask

  task automatic apply_job();
    logic [31:0] status;
    access(1'b1, 4'd4, 32'd1, status);
    do
      access(1'b0, 4'd4, 32'd0, status);
    while (status[0]);
  endtask

  // the first flit is sent after an edge of the given parity, to meet both read slots
  task automatic start_job(input logic [7:0] use_mask, input bit e4m3, input int chunks, input int percent, input int parity);
    job_mask = use_mask;
    job_e4m3 = e4m3;
    job_chunks = chunks;
    for (int p = 0; p < 8; p++) begin
      sent[p] = 0;
      accept_edge[p].delete();
    end
    flit_limit = 256 * chunks;
    beats = 0;
    data_error = 1'b0;
    index_error = 1'b0;
    last_error = 1'b0;
    first_seen = -1;
    ready_percent = percent;
    @(negedge core_clk);
    while (edge_count % 2 != parity)
      @(negedge core_clk);
    #0.1;
    sending = 1'b1;
  endtask

  task automatic wait_beats(input int count, input int limit);
    int n;
    n = 0;
    while (beats < count && n < limit) begin
      @(negedge core_clk);
      n++;
    end
  endtask

  logic [31:0] value;
  int          window;

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ig_valid = 8'h00;
    ig_index = '0;
    ig_data = '0;
    eg_ready = 1'b1;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 4'd0;
    rp_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 40'd0;
    sending = 1'b0;
    bad_port = -1;
    job_mask = 8'hFF;
    ready_percent = 100;
    repeat (10) @(negedge core_clk);
    repeat (4) @(negedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // credits after reset
    repeat (600) @(negedge core_clk);
    for (int p = 0; p < 8; p++)
      check(credits[p] == 512, $sformatf("port %0d holds 512 credits after reset", p));
    check(eg_valid === 1'b0 && scan_out == 40'd0, "quiet after reset");
    access(1'b0, 4'd5, 32'd0, value);
    check(value == 32'h0000_0002, "STATUS idle after reset");

    // BF16, full mask, throughput and latency at both read slots
    latency_min = 1000;
    latency_max = 0;
    start_job(8'hFF, 1'b0, 8, 100, 0);
    wait_beats(300, 5000);
    window = beats;
    repeat (1000) @(negedge core_clk);
    $display("BF16 sustained %0d beats in 1000 cycles", beats - window);
    check(beats - window >= 995, "BF16 throughput of eight elements a cycle");
    wait_beats(8 * 256, 5000);
    repeat (20) @(negedge core_clk);
    check(beats == 8 * 256, "BF16 job delivered every beat");
    check(!data_error && !index_error && !last_error, "BF16 data, index and last");
    sending = 1'b0;
    apply_job();
    start_job(8'hFF, 1'b0, 2, 100, 1);
    wait_beats(2 * 256, 5000);
    repeat (20) @(negedge core_clk);
    check(beats == 2 * 256 && !data_error && !index_error && !last_error, "BF16 job at the other slot");
    sending = 1'b0;
    $display("BF16 chunk latency %0d to %0d cycles", latency_min, latency_max);
    check(latency_min == 17 && latency_max == 18, "BF16 chunk latency 17 and 18");

    // apply E4M3, partial mask, key; eg_index restarts at 0
    access(1'b1, 4'd0, 32'h0BAD_F00D, value);
    access(1'b1, 4'd2, 32'd1, value);
    access(1'b1, 4'd3, 32'h5A, value);
    apply_job();
    check(dut.mask == 8'h5A && dut.format && dut.key[31:0] == 32'h0BAD_F00D, "new job applied");
    start_job(8'h5A, 1'b1, 3, 60, 0);
    bad_port = 0;
    wait_beats(3 * 128, 20000);
    repeat (40) @(negedge core_clk);
    check(beats == 3 * 128, "E4M3 job delivered every beat");
    check(!data_error && !index_error && !last_error, "E4M3 data, index from 0 and last under random ready");
    access(1'b0, 4'd5, 32'd0, value);
    check(value[15:8] == 8'h01 && value[1] == 1'b1, "dropped port sets its error bit, core idle");
    sending = 1'b0;
    bad_port = -1;

    // E4M3 latency without back-pressure at both read slots
    apply_job();
    access(1'b0, 4'd5, 32'd0, value);
    check(value[15:8] == 8'h00, "apply clears the error bits");
    latency_min = 1000;
    latency_max = 0;
    for (int parity = 0; parity < 2; parity++) begin
      start_job(8'h5A, 1'b1, 2, 100, parity);
      wait_beats(2 * 128, 5000);
      repeat (20) @(negedge core_clk);
      check(beats == 2 * 128 && !data_error && !index_error && !last_error, $sformatf("E4M3 job %0d restarts at element 0", parity));
      sending = 1'b0;
      apply_job();
    end
    $display("E4M3 chunk latency %0d to %0d cycles", latency_min, latency_max);
    check(latency_min == 18 && latency_max == 19, "E4M3 chunk latency 18 and 19");

    // core reset mid-traffic
    start_job(8'h5A, 1'b1, 2, 100, 0);
    repeat (300) @(negedge core_clk);
    core_rst_n = 1'b0;
    sending = 1'b0;
    repeat (8) @(negedge core_clk);
    check(eg_valid === 1'b0 && ig_credit == 8'h00, "egress and credits quiet in core reset");
    for (int p = 0; p < 8; p++)
      credits[p] = 0;
    core_rst_n = 1'b1;
    repeat (600) @(negedge core_clk);
    for (int p = 0; p < 8; p++)
      check(credits[p] == 512, $sformatf("port %0d holds 512 credits after the core reset", p));
    check(dut.mask == 8'hFF && !dut.format && dut.key == 64'd0, "core reset restores the default job");
    start_job(8'hFF, 1'b0, 2, 100, 0);
    wait_beats(2 * 256, 5000);
    repeat (20) @(negedge core_clk);
    check(beats == 2 * 256 && !data_error && !index_error && !last_error, "clean BF16 job after the core reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
