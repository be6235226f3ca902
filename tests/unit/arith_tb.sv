`timescale 1ns/1ps

module arith_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  string cases = "tests/cases";
  int passed = 0;
  int failed = 0;

  task automatic check(string unit, int number, logic [63:0] seen, logic [63:0] expected, string inputs);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s vector %0d: %s seen %h expected %h", unit, number, inputs, seen, expected);
      end
    end
  endtask

  function automatic int open_cases(string name);
    int fd;
    fd = $fopen({cases, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/%s", cases, name);
    end
    return fd;
  endfunction

  function automatic bit comment(string line);
    return line.len() < 8 || line.substr(0, 1) == "//";
  endfunction

  // vectors
  logic [31:0] add_a [$];
  logic [31:0] add_b [$];
  logic [31:0] add_expected [$];

  logic [7:0]   tree_mask [$];
  logic [255:0] tree_data [$];
  logic [31:0]  tree_expected [$];

  logic [63:0] prng_key [$];
  logic [31:0] prng_index [$];
  logic [31:0] prng_expected [$];

  logic [31:0] round_sum [$];
  logic [31:0] round_random [$];
  logic [15:0] round_bf16 [$];
  logic [7:0]  round_e4m3 [$];

  task automatic load;
    int fd;
    string line;
    logic [63:0] w0;
    logic [63:0] w1;
    logic [63:0] w2;
    logic [63:0] w3;
    logic [31:0] c [10];

    fd = open_cases("fp32_add.hex");
    while ($fgets(line, fd) > 0) begin
      if (!comment(line) && $sscanf(line, "%h %h %h", w0, w1, w2) == 3) begin
        add_a.push_back(w0[31:0]);
        add_b.push_back(w1[31:0]);
        add_expected.push_back(w2[31:0]);
      end
    end
    $fclose(fd);

    fd = open_cases("tree.hex");
    while ($fgets(line, fd) > 0) begin
      if (!comment(line) && $sscanf(line, "%h %h %h %h %h %h %h %h %h %h",
                                     c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7], c[8], c[9]) == 10) begin
        logic [255:0] data;
        for (int p = 0; p < 8; p++) begin
          data[32*p +: 32] = c[0][p] ? c[p+1] : 32'h80000000;
        end
        tree_mask.push_back(c[0][7:0]);
        tree_data.push_back(data);
        tree_expected.push_back(c[9]);
      end
    end
    $fclose(fd);

    fd = open_cases("prng.hex");
    while ($fgets(line, fd) > 0) begin
      if (!comment(line) && $sscanf(line, "%h %h %h", w0, w1, w2) == 3) begin
        prng_key.push_back(w0);
        prng_index.push_back(w1[31:0]);
        prng_expected.push_back(w2[31:0]);
      end
    end
    $fclose(fd);

    fd = open_cases("round.hex");
    while ($fgets(line, fd) > 0) begin
      if (!comment(line) && $sscanf(line, "%h %h %h %h", w0, w1, w2, w3) == 4) begin
        round_sum.push_back(w0[31:0]);
        round_random.push_back(w1[31:0]);
        round_bf16.push_back(w2[15:0]);
        round_e4m3.push_back(w3[7:0]);
      end
    end
    $fclose(fd);

    $display("vectors: fp32_add %0d, tree %0d, prng %0d, round %0d",
             add_a.size(), tree_data.size(), prng_key.size(), round_sum.size());
    if (add_a.size() == 0 || tree_data.size() == 0 || prng_key.size() == 0 || round_sum.size() == 0) begin
      $fatal(1, "a vector file is empty");
    end
  endtask

  // fp32 adder, ungated
  logic [31:0] add_in_a = '0;
  logic [31:0] add_in_b = '0;
  logic [31:0] add_sum;

  rse_fp32_add add (
    .clk_stage1 (clk),
    .clk_stage2 (clk),
    .a          (add_in_a),
    .b          (add_in_b),
    .sum        (add_sum)
  );

  // adder tree
  logic         tree_in_valid = 1'b0;
  logic [255:0] tree_in_data = '0;
  logic         tree_out_valid;
  logic [31:0]  tree_out_sum;

  rse_add_tree tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (tree_in_valid),
    .in_data   (tree_in_data),
    .out_valid (tree_out_valid),
    .out_sum   (tree_out_sum)
  );

  // random word
  logic [31:0] prng_in_index = '0;
  logic [63:0] prng_in_key = '0;
  logic [31:0] prng_out;

  rse_prng prng (
    .clk        (clk),
    .in_index   (prng_in_index),
    .key        (prng_in_key),
    .out_random (prng_out)
  );

  // rounding
  logic        round_in_valid = 1'b0;
  logic [31:0] round_in_sum = '0;
  logic [31:0] round_in_random = '0;
  logic        round_in_format = 1'b0;
  logic        round_out_valid;
  logic [15:0] round_out_data;

  rse_round round (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (round_in_valid),
    .in_sum    (round_in_sum),
    .in_random (round_in_random),
    .format    (round_in_format),
    .out_valid (round_out_valid),
    .out_data  (round_out_data)
  );

  // inputs change after the falling edge, outputs are read just before it
  task automatic run_adder;
    int n = add_a.size();
    for (int t = 0; t < n + 2; t++) begin
      @(negedge clk);
      if (t >= 2) begin
        check("fp32_add", t - 2, 64'(add_sum), 64'(add_expected[t-2]),
              $sformatf("%h + %h", add_a[t-2], add_b[t-2]));
      end
      if (t < n) begin
        add_in_a = add_a[t];
        add_in_b = add_b[t];
      end
    end
  endtask

  // The valid has gaps so that the clock gates close with data in flight.
  int tree_sent_cycle [$];

  task automatic run_tree;
    int n = tree_data.size();
    int sent = 0;
    int seen = 0;
    int cycles = 0;
    while (seen < n && cycles < 20 * n) begin
      @(negedge clk);
      cycles++;
      if (tree_out_valid) begin
        check("tree", seen, 64'(tree_out_sum), 64'(tree_expected[seen]),
              $sformatf("mask %h", tree_mask[seen]));
        check("tree latency", seen, 64'(cycles - tree_sent_cycle[seen]), 64'd6, "");
        seen++;
      end
      tree_in_data = {8{$urandom}};
      tree_in_valid = sent < n && ($urandom % 4 != 0);
      if (tree_in_valid) begin
        tree_in_data = tree_data[sent];
        tree_sent_cycle.push_back(cycles);
        sent++;
      end
    end
    tree_in_valid = 1'b0;
    if (seen != n) begin
      check("tree", seen, 64'(seen), 64'(n), "result count");
    end
    repeat (8) begin
      @(negedge clk);
      if (tree_out_valid) begin
        check("tree", seen, 64'd1, 64'd0, "extra result");
      end
    end
  endtask

  // The key is static during a job, so each change is preceded by one
  // cycle with the old key still held and nothing checked.
  logic [63:0] prng_schedule_key [$];
  logic [31:0] prng_schedule_index [$];
  int prng_schedule_vector [$];

  task automatic run_prng;
    for (int v = 0; v < prng_key.size(); v++) begin
      if (v > 0 && prng_key[v] !== prng_key[v-1]) begin
        prng_schedule_key.push_back(prng_key[v-1]);
        prng_schedule_index.push_back($urandom);
        prng_schedule_vector.push_back(-1);
      end
      prng_schedule_key.push_back(prng_key[v]);
      prng_schedule_index.push_back(prng_index[v]);
      prng_schedule_vector.push_back(v);
    end

    for (int t = 0; t < prng_schedule_key.size() + 6; t++) begin
      @(negedge clk);
      if (t >= 6 && prng_schedule_vector[t-6] >= 0) begin
        check("prng", prng_schedule_vector[t-6], 64'(prng_out), 64'(prng_expected[prng_schedule_vector[t-6]]),
              $sformatf("key %h index %h", prng_schedule_key[t-6], prng_schedule_index[t-6]));
      end
      if (t < prng_schedule_key.size()) begin
        prng_in_key = prng_schedule_key[t];
        prng_in_index = prng_schedule_index[t];
      end
    end
  endtask

  task automatic run_round;
    int n = round_sum.size();
    for (int t = 0; t < 2 * n + 2; t++) begin
      @(negedge clk);
      if (t >= 2) begin
        int number = (t - 2) / 2;
        logic [15:0] expected;
        expected = (t % 2 == 1) ? {8'd0, round_e4m3[number]} : round_bf16[number];
        check("round valid", t - 2, 64'(round_out_valid), 64'd1, "");
        check("round", number, 64'(round_out_data), 64'(expected),
              $sformatf("%h r %h format %0d", round_sum[number], round_random[number], t % 2));
      end
      round_in_valid = t < 2 * n;
      if (t < 2 * n) begin
        round_in_sum = round_sum[t/2];
        round_in_random = round_random[t/2];
        round_in_format = t % 2;
      end
    end
    round_in_valid = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    check("round valid", 0, 64'(round_out_valid), 64'd0, "after last");
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    load();

    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    fork
      run_adder();
      run_tree();
      run_prng();
      run_round();
    join

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
