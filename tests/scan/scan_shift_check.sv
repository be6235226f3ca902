`timescale 1ns/1ps

module scan_shift_check #(
  parameter integer CHAINS = 4,
  parameter integer TOGGLE_INTERVAL = 2
) (
  input clock,
  input [CHAINS-1:0] scan_out,
  output reg [CHAINS-1:0] scan_in
);

  localparam integer MAX_CYCLES = 8192;
  localparam integer MIN_EDGES = 8;

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] pattern [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] observed [0:CHAINS-1];
  reg [31:0] state [0:CHAINS-1];
  integer cycles;
  integer chain;
  integer cycle;
  integer passed;
  integer failed;
  integer longest;
  integer value;

  // xorshift32, one step a bit
  function [31:0] next_state(input [31:0] current);
    reg [31:0] step;
    begin
      step = current ^ (current << 13);
      step = step ^ (step >> 17);
      next_state = step ^ (step << 5);
    end
  endfunction

  // scan input, delay and polarity that the output repeats, over 64 bits at least
  task measure(input integer chain, output integer source, output integer delay, output integer polarity);
    integer input_chain;
    integer candidate;
    integer sense;
    integer index;
    reg agrees;
    begin
      source = -1;
      delay = -1;
      polarity = 0;
      for (candidate = 1; candidate <= cycles - 64 && delay < 0; candidate = candidate + 1)
        for (input_chain = 0; input_chain < CHAINS && delay < 0; input_chain = input_chain + 1)
          for (sense = 0; sense < 2 && delay < 0; sense = sense + 1) begin
            agrees = 1'b1;
            for (index = candidate; index < cycles && agrees; index = index + 1)
              if (observed[chain][index] !== (pattern[input_chain][index - candidate] ^ sense[0]))
                agrees = 1'b0;
            if (agrees) begin
              source = input_chain;
              delay = candidate;
              polarity = sense;
            end
          end
    end
  endtask

  task judge(input integer chain);
    integer flushed;
    integer edges;
    integer unknown;
    integer mismatches;
    integer index;
    integer source;
    integer delay;
    integer polarity;
    reg expected;
    begin
      unknown = 0;
      mismatches = 0;
      flushed = 0;
      for (index = 0; index < length[chain]; index = index + 1)
        if (observed[chain][index] === 1'bx || observed[chain][index] === 1'bz)
          flushed = flushed + 1;
      edges = 0;
      for (index = length[chain]; index < cycles; index = index + 1) begin
        expected = pattern[chain][index - length[chain]] ^ inverted[chain][0];
        if (index > length[chain] && pattern[chain][index - length[chain]] !== pattern[chain][index - length[chain] - 1])
          edges = edges + 1;
        if (observed[chain][index] === 1'bx || observed[chain][index] === 1'bz)
          unknown = unknown + 1;
        else if (observed[chain][index] !== expected)
          mismatches = mismatches + 1;
      end
      if (edges < MIN_EDGES) begin
        $display("FAIL  chain %0d: %0d edges in %0d bits out, too few to show the chain's delay",
                 chain, edges, cycles - length[chain]);
        failed = failed + 1;
      end
      else if (unknown == 0 && mismatches == 0) begin
        $display("PASS  chain %0d: %0d bits out with %0d edges after %0d cycles, %0s, %0d X during the flush and none after",
                 chain, cycles - length[chain], edges, length[chain], inverted[chain] ? "inverted" : "not inverted", flushed);
        passed = passed + 1;
      end
      else begin
        measure(chain, source, delay, polarity);
        if (delay < 0)
          $display("FAIL  chain %0d: %0d mismatches and %0d X in %0d bits, scan_out[%0d] repeats no scan input",
                   chain, mismatches, unknown, cycles - length[chain], chain);
        else
          $display("FAIL  chain %0d: %0d mismatches and %0d X in %0d bits, scan_out[%0d] repeats scan_in[%0d] after %0d cycles, %0s",
                   chain, mismatches, unknown, cycles - length[chain], chain, source, delay,
                   polarity ? "inverted" : "not inverted");
        failed = failed + 1;
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;

    // chain lengths and polarities from the run script
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = -1;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value;
      if (length[chain] < 1 || inverted[chain] < 0 || inverted[chain] > 1) begin
        $display("FAIL  chain %0d: no length or polarity given", chain);
        failed = failed + 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h1234_5678 * (chain + 1) + 32'h9e37_79b9;
    end

    // The run is the longest chain plus 64 cycles more than that, so every
    // chain puts out more bits than it holds.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  chains longer than %0d flops", (MAX_CYCLES - 64) / 2);
      failed = failed + 1;
    end
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // sample and drive on the falling edge, half a period from capture
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        // a toggle on one bit in TOGGLE_INTERVAL on average
        state[chain] = next_state(state[chain]);
        pattern[chain][cycle] = (cycle > 0 && pattern[chain][cycle - 1]) ^ (state[chain] % TOGGLE_INTERVAL == 0);
      end
      if (cycle > 0)
        @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      judge(chain);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
