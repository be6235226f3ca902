`timescale 1ns/1ps

module slice_tb;

  localparam int CHUNKS = 4;
  localparam int LINE_WORDS = 9;
  localparam int CHUNK_WORDS = 5 + 256 * LINE_WORDS;
  localparam int WORDS = 1 + CHUNKS * CHUNK_WORDS;
  localparam int HIT_LATENCY = 10;
  localparam int REPORT_LIMIT = 20;

  typedef struct {
    int          due;
    logic [15:0] value;
    int          chunk;
    int          position;
  } result_t;

  logic         core_clk;
  logic         rst_n;
  logic [2:0]   slice_id;
  logic [7:0]   in_valid;
  logic [71:0]  in_pos;
  logic [255:0] in_data;
  logic         rd_valid;
  logic [20:0]  rd_chunk;
  logic [6:0]   rd_word;
  logic [7:0]   cfg_mask;
  logic         cfg_format;
  logic [63:0]  cfg_key;
  logic         res_valid;
  logic [15:0]  res_data;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  logic [31:0]  vectors [WORDS];
  result_t      expected [$];
  int           edge_count;
  int           release_edge;
  bit           running;
  bit           done;
  int           passed;
  int           failed;
  int           reads_in_phase [2];

  rse_slice dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .slice_id   (slice_id),
    .in_valid   (in_valid),
    .in_pos     (in_pos),
    .in_data    (in_data),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (cfg_mask),
    .cfg_format (cfg_format),
    .cfg_key    (cfg_key),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // vector fields
  function automatic logic [31:0] header(int chunk, int field);
    return vectors[1 + chunk * CHUNK_WORDS + field];
  endfunction

  function automatic logic [31:0] line_word(int chunk, int position, int field);
    return vectors[1 + chunk * CHUNK_WORDS + 5 + position * LINE_WORDS + field];
  endfunction

  function automatic void fail(string message);
    failed++;
    if (failed <= REPORT_LIMIT)
      $display("FAIL at edge %0d: %s", edge_count, message);
  endfunction

  function automatic void summarize();
    $display("%0d passed, %0d failed", passed, failed);
    done = 1'b1;
  endfunction

  // The clock stops at the end, so the simulation runs out of events and
  // the summary stays the last line printed.
  initial begin
    core_clk = 1'b0;
    while (!done) begin
      #1 core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    edge_count++;

  // configuration of a chunk's read
  task automatic apply_config(int chunk);
    @(negedge core_clk);
    cfg_key = {header(chunk, 0), header(chunk, 1)};
    cfg_mask = header(chunk, 2)[7:0];
    cfg_format = header(chunk, 3)[0];
    repeat (2) @(negedge core_clk);
  endtask

  // Each contributor streams its partials in position order with its own
  // random gaps, so words reach the write slot in both phases.
  task automatic write_chunk(int chunk, logic [7:0] lanes, int gap_percent);
    int position [8];
    bit busy;
    logic buffer;

    buffer = header(chunk, 4)[0];
    for (int c = 0; c < 8; c++)
      position[c] = lanes[c] ? 0 : 256;
    busy = 1'b1;
    while (busy) begin
      @(negedge core_clk);
      busy = 1'b0;
      for (int c = 0; c < 8; c++) begin
        in_pos[9*c +: 9] = 9'($urandom);
        in_data[32*c +: 32] = $urandom;
        if (position[c] < 256 && $urandom_range(99) >= gap_percent) begin
          in_valid[c] = 1'b1;
          in_pos[9*c +: 9] = {buffer, 8'(position[c])};
          in_data[32*c +: 32] = line_word(chunk, position[c], c);
          position[c]++;
        end
        else begin
          in_valid[c] = 1'b0;
        end
        if (position[c] < 256)
          busy = 1'b1;
      end
    end
    @(negedge core_clk);
    in_valid = 8'h00;
  endtask

  // Reads are issued as the top does, held two cycles. A read first seen at
  // an edge of even distance from reset release meets the read slot.
  task automatic read_chunk(int chunk, int start_phase, int gap_percent);
    int phase;
    int latency;
    int due;

    @(negedge core_clk);
    while ((edge_count + 1 - release_edge) % 2 != start_phase)
      @(negedge core_clk);
    for (int word = 0; word < 128; word++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        rd_valid = 1'b0;
        rd_chunk = 21'($urandom);
        rd_word = 7'($urandom);
        @(negedge core_clk);
      end
      rd_valid = 1'b1;
      rd_chunk = header(chunk, 4)[20:0];
      rd_word = 7'(word);
      phase = (edge_count + 1 - release_edge) % 2;
      reads_in_phase[phase]++;
      latency = HIT_LATENCY + phase;
      due = edge_count + 1 + latency;
      expected.push_back('{due, line_word(chunk, 2 * word, 8)[15:0], chunk, 2 * word});
      expected.push_back('{due + 1, line_word(chunk, 2 * word + 1, 8)[15:0], chunk, 2 * word + 1});
      repeat (2) @(negedge core_clk);
    end
    rd_valid = 1'b0;
  endtask

  task automatic drain();
    int timeout;

    timeout = 0;
    while (expected.size() > 0 && timeout < 100) begin
      @(negedge core_clk);
      timeout++;
    end
    repeat (4) @(negedge core_clk);
  endtask

  // result check
  always @(negedge core_clk) begin
    if (running) begin
      while (expected.size() > 0 && expected[0].due < edge_count) begin
        fail($sformatf("missing result of chunk %0d position %0d", expected[0].chunk, expected[0].position));
        void'(expected.pop_front());
      end
      if (res_valid) begin
        if (expected.size() == 0 || expected[0].due != edge_count) begin
          fail("result out of its slot");
        end
        else begin
          if (res_data === expected[0].value)
            passed++;
          else
            fail($sformatf("chunk %0d position %0d: %04h, expected %04h", expected[0].chunk,
                           expected[0].position, res_data, expected[0].value));
          void'(expected.pop_front());
        end
      end
    end
  end

  // watchdog
  initial begin
    #100000;
    if (!done) begin
      fail("watchdog");
      summarize();
    end
  end

  initial begin
    $readmemh("tests/cases/slice.hex", vectors);
    slice_id = vectors[0][2:0];
    rst_n = 1'b0;
    in_valid = 8'h00;
    in_pos = '0;
    in_data = '0;
    rd_valid = 1'b0;
    rd_chunk = '0;
    rd_word = '0;
    cfg_mask = 8'hFF;
    cfg_format = 1'b0;
    cfg_key = '0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    edge_count = 0;

    // reset
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    running = 1'b1;

    // first chunk alone
    apply_config(0);
    write_chunk(0, 8'hFF, 20);
    repeat (4) @(negedge core_clk);

    // read of each buffer while the other is written, one slot phase each
    fork
      read_chunk(0, 0, 0);
      write_chunk(1, 8'hFF, 30);
    join
    repeat (4) @(negedge core_clk);
    fork
      read_chunk(1, 1, 0);
      write_chunk(2, header(2, 2)[7:0], 10);
    join
    drain();

    // new job over the first buffer, random read gaps
    apply_config(2);
    read_chunk(2, 0, 25);
    drain();

    // second buffer again, to find writes that leaked into read slots
    read_chunk(3, 1, 25);
    drain();

    // slot coverage
    for (int phase = 0; phase < 2; phase++) begin
      if (reads_in_phase[phase] > 0)
        passed++;
      else
        fail($sformatf("no read issued in phase %0d", phase));
    end
    if (expected.size() > 0)
      fail($sformatf("%0d results never came", expected.size()));
    $display("reads that met the slot %0d, reads that waited %0d", reads_in_phase[0], reads_in_phase[1]);
    summarize();
  end

endmodule
