`timescale 1ns/100fs

module otaru_rse_tb;

  localparam int MAX_JOBS = 400;
  localparam int MAX_CHUNKS = 16;
  localparam int MAX_FAILS = 20;
  localparam int PORT_CREDITS = 512;
  localparam int CHUNK_FLITS = 256;
  localparam int RESET_WINDOW = 3;
  localparam int LATENCY_LIMIT = 21;
  localparam real REG_PERIOD = 8.0;

  localparam logic [3:0] REG_KEY_LO = 4'd0;
  localparam logic [3:0] REG_KEY_HI = 4'd1;
  localparam logic [3:0] REG_FORMAT = 4'd2;
  localparam logic [3:0] REG_MASK = 4'd3;
  localparam logic [3:0] REG_APPLY = 4'd4;
  localparam logic [3:0] REG_STATUS = 4'd5;

  localparam logic BF16 = 1'b0;
  localparam logic E4M3 = 1'b1;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_E4M3 = 1;
  localparam int DATA_SPECIAL = 2;
  localparam int DATA_PADDED = 3;
  localparam int DATA_SENSITIVE = 4;
  localparam int DATA_CORNER = 5;
  localparam int DATA_UPPER_ZERO = 6;
  localparam int SOLVED_ELEMENTS = 4096;
  localparam int CORNER_ELEMENTS = 16384;

  // pins

  logic          core_clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic [7:0]    ig_valid = '0;
  logic [255:0]  ig_index = '0;
  logic [2047:0] ig_data = '0;
  logic [7:0]    ig_credit;
  logic          eg_valid;
  logic [127:0]  eg_data;
  logic [31:0]   eg_index;
  logic          eg_last;
  logic          eg_ready = 1'b0;
  logic          rp_req = 1'b0;
  logic          rp_write = 1'b0;
  logic [3:0]    rp_addr = '0;
  logic [31:0]   rp_wdata = '0;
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

  // run state

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.943;
  real core_half = 0.4715;
  int fails = 0;
  int unsigned cycle = 0;
  logic finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", fails, test_name);
    $finish(0);
  endtask

  task automatic fail(input string message);
    fails++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
  endtask

  always @(fails)
    if (fails >= MAX_FAILS)
      finish_run();

  // a wait that timed out leaves nothing worth checking
  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // Pure functions are marked no_inline_task, because Verilator would otherwise copy them into
  // every caller and the bench would take minutes to compile.

  // bench random numbers

  logic [63:0] traffic_state = 64'h0123_4567_89ab_cdef;
  logic [63:0] test_state = 64'hfedc_ba98_7654_3210;

  function automatic logic [63:0] xorshift64(logic [63:0] state); /*verilator no_inline_task*/
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [31:0] traffic_random();
    traffic_state = xorshift64(traffic_state);
    return traffic_state[47:16];
  endfunction

  function automatic logic [31:0] test_random();
    test_state = xorshift64(test_state);
    return test_state[47:16];
  endfunction

  function automatic int test_range(int low, int high);
    logic [31:0] value;
    value = test_random();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic logic [63:0] test_key();
    return {test_random(), test_random()};
  endfunction

  // fp32 addition

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b); /*verilator no_inline_task*/
    logic [31:0] swap;
    logic [63:0] sum;
    logic [63:0] mantissa;
    logic [63:0] rest;
    logic [63:0] half;
    int shift;
    int top;
    int exponent;

    // nan and infinity
    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0))
      return 32'h7FC00000;
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF)
      return (a[31] != b[31]) ? 32'h7FC00000 : a;
    if (a[30:23] == 8'hFF)
      return a;
    if (b[30:23] == 8'hFF)
      return b;

    // zeros, with subnormal inputs taken as zero
    if (a[30:23] == 0 && b[30:23] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:23] == 0)
      return b;
    if (b[30:23] == 0)
      return a;

    // larger magnitude in a
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end

    // b lies below a quarter of a's last place, so a is the rounded sum
    shift = int'(a[30:23]) - int'(b[30:23]);
    if (shift > 30)
      return a;

    // exact sum in units of b's last place
    mantissa = {40'b0, 1'b1, a[22:0]} << shift;
    if (a[31] == b[31])
      sum = mantissa + {40'b0, 1'b1, b[22:0]};
    else
      sum = mantissa - {40'b0, 1'b1, b[22:0]};
    if (sum == 0)
      return 32'h0;

    top = 55;
    while (!sum[top])
      top--;
    exponent = int'(b[30:23]) + top - 23;
    if (exponent < 1)
      return {a[31], 31'b0};

    // round to nearest even
    if (top > 23) begin
      shift = top - 23;
      mantissa = sum >> shift;
      rest = sum & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && mantissa[0]))
        mantissa = mantissa + 64'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent++;
      end
    end
    else begin
      mantissa = sum << (23 - top);
    end
    if (exponent >= 255)
      return {a[31], 8'hFF, 23'b0};
    return {a[31], exponent[7:0], mantissa[22:0]};
  endfunction

  function automatic logic [31:0] tree_sum(logic [255:0] partials, logic [7:0] mask); /*verilator no_inline_task*/
    logic [31:0] c [8];
    for (int p = 0; p < 8; p++)
      c[p] = mask[p] ? partials[32*p +: 32] : 32'h80000000;
    return fp32_add(fp32_add(fp32_add(c[0], c[1]), fp32_add(c[2], c[3])),
                    fp32_add(fp32_add(c[4], c[5]), fp32_add(c[6], c[7])));
  endfunction

  // random word

  function automatic logic [31:0] random_word(logic [31:0] index, logic [63:0] key); /*verilator no_inline_task*/
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] y;
    logic [63:0] product;
    a = index ^ key[31:0];
    b = key[63:32] | 32'd1;
    product = '0;
    for (int k = 0; k < 32; k++)
      if (b[k])
        product = product ^ ({32'b0, a} << k);
    for (int k = 62; k >= 32; k--)
      if (product[k])
        product = product ^ (64'h1_0000_008D << (k - 32));
    y = product[31:0];
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // rounding

  function automatic logic [15:0] round_bf16(logic [31:0] x, logic [31:0] r); /*verilator no_inline_task*/
    logic [31:0] sum;
    if (x[30:23] == 8'hFF && x[22:0] != 0)
      return 16'h7FC0;
    if (x[30:0] == 0)
      return {x[31], 15'b0};
    sum = x + {16'b0, r[15:0]};
    return sum[31:16];
  endfunction

  function automatic logic [7:0] round_e4m3(logic [31:0] x, logic [31:0] r); /*verilator no_inline_task*/
    int e;
    int below;
    int code;
    logic [63:0] m;
    logic [63:0] n;
    logic [63:0] q;
    if (x[30:23] == 8'hFF && x[22:0] != 0)
      return 8'h7F;
    if (x[30:23] == 8'hFF)
      return {x[31], 7'h7E};
    if (x[30:23] == 0)
      return {x[31], 7'h00};
    e = int'(x[30:23]) - 127;
    if (e > 8)
      return {x[31], 7'h7E};
    m = {40'b0, 1'b1, x[22:0]};
    below = (-6 - e > 0) ? -6 - e : 0;
    if (below <= 12)
      n = m << (12 - below);
    else
      n = m >> (below - 12);
    q = (n + {32'b0, r}) >> 32;
    code = (((e > -6 ? e : -6) + 6) << 3) + int'(q);
    if (code > 126)
      code = 126;
    return {x[31], code[6:0]};
  endfunction

  // contributor data

  function automatic logic [31:0] mix32(logic [31:0] x); /*verilator no_inline_task*/
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] hash3(logic [31:0] seed_value, logic [31:0] element, logic [31:0] salt); /*verilator no_inline_task*/
    return mix32(seed_value ^ mix32(element ^ mix32(salt + 32'h9e3779b9)));
  endfunction

  function automatic logic [31:0] special_value(int pick); /*verilator no_inline_task*/
    case (pick % 32)
      0:  return 32'h00000000;
      1:  return 32'h80000000;
      2:  return 32'h7F800000;
      3:  return 32'hFF800000;
      4:  return 32'h7FC00000;
      5:  return 32'hFFC00001;
      6:  return 32'h7F800001;
      7:  return 32'hFFFFFFFF;
      8:  return 32'h00000001;
      9:  return 32'h807FFFFF;
      10: return 32'h00800000;
      11: return 32'h80800000;
      12: return 32'h00800001;
      13: return 32'h7F7FFFFF;
      14: return 32'hFF7FFFFF;
      15: return 32'h7F7F8000;
      16: return 32'h3F800000;
      17: return 32'hBF800000;
      18: return 32'h3F808000;
      19: return 32'h3F818000;
      20: return 32'h33800000;
      21: return 32'h43E00000;
      22: return 32'hC3F00000;
      23: return 32'h3B000000;
      24: return 32'h3A800000;
      25: return 32'h43E80000;
      26: return 32'hBC800000;
      27: return 32'h3C600000;
      28: return 32'h43DFFFFF;
      29: return 32'h7F000000;
      30: return 32'h00400000;
      default: return 32'hBAC00000;
    endcase
  endfunction

  function automatic logic [31:0] special_partial(logic [31:0] h, logic [31:0] g, logic [31:0] e, int port); /*verilator no_inline_task*/
    logic [31:0] pair;
    logic flip;
    case (e % 10)
      // a few specials among signed zeros
      0: return (g[1:0] == 0) ? special_value(int'(h[4:0])) : {h[31], 31'b0};
      // exact cancellation, in pairs or across the second level
      1: begin
        if (e[21]) begin
          pair = mix32(e ^ (port >> 1));
          flip = port[0];
        end
        else begin
          pair = mix32(e ^ {port[2], port[0]});
          flip = port[1];
        end
        return {e[20] ^ flip, 8'd100 + {2'b0, pair[29:24]}, pair[22:0]};
      end
      // differences below the normal range
      2: begin
        if (port < 4)
          return {e[20] ^ port[0], 8'd1 + {7'b0, h[0] & port[0]}, h[22:0]};
        return e[22] ? {1'b1, 31'b0} : {e[19] ^ port[0], 8'd1, g[22:0]};
      end
      // overflow to infinity
      3: begin
        if (port < 4)
          return {e[20], 8'd254, h[22:0]};
        return e[22] ? {~e[20], 8'd254, h[22:0]} : {h[31], 8'd200, h[22:0]};
      end
      // infinities and nans among normals
      4: begin
        case (g[2:0])
          0: return 32'h7F800000;
          1: return 32'hFF800000;
          2: return {h[31], 8'hFF, h[22:0] | 23'd1};
          default: return {h[31], 8'd127 + {4'b0, h[26:23]}, h[22:0]};
        endcase
      end
      // subnormal inputs near the smallest normals
      5: return g[0] ? {h[31], 8'd0, h[22:0]} : {h[31], 8'd1 + {5'b0, g[3:1]}, h[22:0]};
      // bf16 carries into the exponent
      6: begin
        if (port == int'(e[26:24]))
          return {h[31], e[0] ? 8'd254 : 8'd60 + {1'b0, e[7:1]}, 7'h7F, h[15:0]};
        return {1'b1, 31'b0};
      end
      // e4m3 boundaries
      7: begin
        if (port == int'(e[26:24]))
          return special_value(21 + int'(h[15:8] % 11)) ^ {h[31], 27'b0, h[3:0]};
        return {1'b1, 31'b0};
      end
      // normals over the whole range
      8: return {h[31], 8'd1 + 8'(h[30:23] % 254), h[22:0]};
      // signed zeros and subnormals
      default: return {h[31], 8'd0, g[0] ? h[22:0] : 23'b0};
    endcase
  endfunction

  // jobs

  logic [63:0] job_key [MAX_JOBS];
  logic        job_format [MAX_JOBS];
  logic [7:0]  job_mask [MAX_JOBS];
  logic [31:0] job_seed [MAX_JOBS];
  int          job_mode [MAX_JOBS];
  int          job_pad [MAX_JOBS];
  int          job_complete [MAX_JOBS];
  int          job_done_edge [MAX_JOBS][MAX_CHUNKS];
  int          job_latency [MAX_JOBS][MAX_CHUNKS];
  logic        job_alt [MAX_JOBS];
  logic [63:0] job_alt_key [MAX_JOBS];
  logic        job_alt_format [MAX_JOBS];
  int          job_count = 0;

  function automatic int new_job(logic [63:0] key, logic format, logic [7:0] mask, int mode, int pad);
    int j;
    j = job_count;
    if (j >= MAX_JOBS) begin
      $display("BENCH FAIL too many jobs");
      $finish(0);
    end
    job_count++;
    job_key[j] = key;
    job_format[j] = format;
    job_mask[j] = mask;
    job_seed[j] = test_random();
    job_mode[j] = mode;
    job_pad[j] = pad;
    job_complete[j] = 0;
    job_alt[j] = 1'b0;
    job_alt_key[j] = '0;
    job_alt_format[j] = BF16;
    for (int c = 0; c < MAX_CHUNKS; c++) begin
      job_done_edge[j][c] = 0;
      job_latency[j][c] = -1;
    end
    return j;
  endfunction

  function automatic logic [31:0] partial_value(logic [31:0] seed_value, int mode, int pad, int port, int element); /*verilator no_inline_task*/
    logic [31:0] h;
    logic [31:0] g;
    logic [31:0] e;
    logic [7:0] exponent;
    h = hash3(seed_value, element, port);
    g = hash3(seed_value ^ 32'h5bd1e995, element, port);
    e = hash3(seed_value, element, 32'h100);
    case (mode)
      DATA_E4M3: begin
        exponent = 8'd112 + 8'(e % 26) - {6'b0, g[1:0]};
        return {h[31], exponent, h[22:0]};
      end
      DATA_SPECIAL:
        return special_partial(h, g, e, port);
      DATA_PADDED:
        if (element >= pad)
          return h;
      // masks 0x0F and 0xFF give the same sums
      DATA_UPPER_ZERO:
        if (port >= 4)
          return 32'h80000000;
      DATA_SENSITIVE: begin
        if (!e[0] && (port == 4 || port == 5))
          return {1'b1, 8'd117 + {6'b0, h[24:23]}, h[22:0]};
        return {1'b0, 8'd120 + {6'b0, h[24:23]}, h[22:0]};
      end
      default: ;
    endcase
    return {h[31], 8'd120 + {4'b0, h[26:23]}, h[22:0]};
  endfunction

  function automatic logic [31:0] sum_value(logic [31:0] seed_value, int mode, int pad, logic [7:0] mask, int element,
                                           logic [31:0] solved_value); /*verilator no_inline_task*/
    logic [255:0] partials;
    for (int p = 0; p < 8; p++)
      partials[32*p +: 32] = (mode == DATA_SENSITIVE && p == 7) ? solved_value : partial_value(seed_value, mode, pad, p, element);
    return tree_sum(partials, mask);
  endfunction

  // Contributor 7's partial is chosen so that the exact tree sum sits on a BF16 rounding boundary
  // for this element's random word. One unit in the last place of any add then changes the result,
  // which stochastic rounding would otherwise hide in all but one case of 65,536.
  function automatic logic [31:0] solve_sensitive(logic [31:0] seed_value, logic [7:0] mask, int element,
                                                 logic [31:0] random, logic up); /*verilator no_inline_task*/
    logic [31:0] base;
    logic [31:0] target;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] middle;
    base = sum_value(seed_value, DATA_SENSITIVE, 0, mask, element, 32'h0);
    if (base[31] || base[30:23] < 8'd40 || base[30:23] > 8'd250)
      return 32'h0;
    target = {base[31:16], up ? 16'hFFFF - random[15:0] : 16'h0000 - random[15:0]};
    if (target <= base)
      target = target + 32'h10000;
    low = 32'h0;
    high = {1'b0, base[30:23] - 8'd5, 23'h0};
    while (low < high) begin
      middle = low + (high - low) / 2;
      if (sum_value(seed_value, DATA_SENSITIVE, 0, mask, element, middle) < target)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic logic [127:0] beat_value(logic [31:0] seed_value, int mode, int pad, logic [7:0] mask,
                                              int beat, logic format, logic [63:0] key, logic [511:0] solved_lanes); /*verilator no_inline_task*/
    logic [127:0] beat_data;
    int element;
    beat_data = '0;
    if (format == BF16) begin
      for (int m = 0; m < 8; m++) begin
        element = 8 * beat + m;
        beat_data[16*m +: 16] = round_bf16(sum_value(seed_value, mode, pad, mask, element, solved_lanes[32*m +: 32]),
                                           random_word(element, key));
      end
    end
    else begin
      for (int m = 0; m < 16; m++) begin
        element = 16 * beat + m;
        beat_data[8*m +: 8] = round_e4m3(sum_value(seed_value, mode, pad, mask, element, solved_lanes[32*m +: 32]),
                                         random_word(element, key));
      end
    end
    return beat_data;
  endfunction

  logic [31:0] solved [SOLVED_ELEMENTS];
  int          solved_job = -1;

  function automatic logic [31:0] solved_for(int job, int element);
    if (job == solved_job && element < SOLVED_ELEMENTS)
      return solved[element];
    return 32'h0;
  endfunction

  // adder corners, one element per case and slice

  logic [255:0] corner_lanes [CORNER_ELEMENTS];
  int           corner_job = -1;
  int           corner_adder = 0;
  int           corner_chunks = 1;

  function automatic logic [255:0] corner_for(int job, int element);
    if (job == corner_job && element < CORNER_ELEMENTS)
      return corner_lanes[element];
    return {8{32'h80000000}};
  endfunction

  function automatic logic [31:0] partial(int job, int port, int element);
    logic [255:0] lanes;
    if (job_mode[job] == DATA_CORNER) begin
      lanes = corner_for(job, element);
      return lanes[32*port +: 32];
    end
    if (job_mode[job] == DATA_SENSITIVE && port == 7)
      return solved_for(job, element);
    return partial_value(job_seed[job], job_mode[job], job_pad[job], port, element);
  endfunction

  function automatic logic [31:0] element_sum(int job, int element, logic [7:0] mask);
    if (job_mode[job] == DATA_CORNER)
      return tree_sum(corner_for(job, element), mask);
    return sum_value(job_seed[job], job_mode[job], job_pad[job], mask, element, solved_for(job, element));
  endfunction

  function automatic logic [127:0] corner_beat(int job, int beat, logic format, logic [63:0] key);
    logic [127:0] beat_data;
    logic [31:0] sum;
    int element;
    beat_data = '0;
    for (int m = 0; m < (format == E4M3 ? 16 : 8); m++) begin
      element = beat * (format == E4M3 ? 16 : 8) + m;
      sum = tree_sum(corner_for(job, element), job_mask[job]);
      if (format == BF16)
        beat_data[16*m +: 16] = round_bf16(sum, random_word(element, key));
      else
        beat_data[8*m +: 8] = round_e4m3(sum, random_word(element, key));
    end
    return beat_data;
  endfunction

  function automatic logic [127:0] expected_beat(int job, int beat, logic format, logic [63:0] key);
    logic [511:0] lanes;
    if (job_mode[job] == DATA_CORNER)
      return corner_beat(job, beat, format, key);
    for (int m = 0; m < 16; m++)
      lanes[32*m +: 32] = solved_for(job, beat * (format == E4M3 ? 16 : 8) + m);
    return beat_value(job_seed[job], job_mode[job], job_pad[job], job_mask[job], beat, format, key, lanes);
  endfunction

  function automatic int beats_per_chunk(int job);
    return job_format[job] == E4M3 ? 128 : 256;
  endfunction

  // adders 0 to 3 are the first level, 4 and 5 the second and 6 the third
  function automatic int corner_port(int adder, int operand);
    if (adder < 4)
      return 2 * adder + operand;
    if (adder == 4)
      return 2 * operand;
    if (adder == 5)
      return 4 + 2 * operand;
    return 4 * operand;
  endfunction

  function automatic logic [7:0] corner_mask(int adder);
    return 8'((1 << corner_port(adder, 0)) | (1 << corner_port(adder, 1)));
  endfunction

  // Operand b lies d places below a, with its guard bit set, its round bit clear and bit k of its
  // significand as the only bit below them (none for k < 0, a tie). The low bits of a put the
  // lower of the two FP32 candidates one step below a BF16 rounding boundary for random word r,
  // so that the sticky bit decides the BF16 result. That holds for d up to 24 when r[0] is 1 for
  // an add and 0 for a subtract.
  function automatic logic [63:0] sticky_case(int d, int k, logic subtract, logic ones, logic [31:0] r,
                                              logic [31:0] h); /*verilator no_inline_task*/
    logic [23:0] smaller;
    logic [23:0] larger;
    logic [23:0] whole;
    logic [23:0] lower;
    logic [15:0] step;
    logic [7:0] exponent;
    smaller = 24'h800000;
    for (int j = d; j < 23; j++)
      smaller[j] = ones | h[j];
    if (d <= 24) begin
      smaller[d - 1] = 1'b1;
      smaller[d - 2] = 1'b0;
    end
    if (k >= 0)
      smaller[k] = 1'b1;
    whole = d < 24 ? smaller >> d : 24'd0;
    larger = subtract ? 24'hC00000 : 24'h800000;
    larger[21:17] = h[29:25];
    lower = subtract ? larger - whole - 24'd1 : larger + whole;
    step = 16'hFFFF - r[15:0] - lower[15:0];
    larger = larger + {8'd0, step};
    if (d > 24 && subtract && h[30])
      larger = 24'h800000;
    exponent = 8'd64 + {1'b0, h[6:0]};
    return {h[31], exponent, larger[22:0], h[31] ^ subtract, exponent - 8'(d), smaller[22:0]};
  endfunction

  function automatic logic sticky_visible(logic [63:0] pair, int k, logic [31:0] r); /*verilator no_inline_task*/
    logic [31:0] other;
    other = k >= 0 ? pair[31:0] & ~(32'd1 << k) : pair[31:0] | 32'd1;
    return round_bf16(fp32_add(pair[63:32], pair[31:0]), r) != round_bf16(fp32_add(pair[63:32], other), r);
  endfunction

  function automatic logic [31:0] corner_special(int pick); /*verilator no_inline_task*/
    case (pick)
      0:  return 32'h7F800000;
      1:  return 32'hFF800000;
      2:  return 32'h7FC00000;
      3:  return 32'hFFC00001;
      4:  return 32'h7F800001;
      5:  return 32'hFFFFFFFF;
      6:  return 32'h3F800000;
      7:  return 32'hBF800000;
      8:  return 32'h7F7FFFFF;
      9:  return 32'hFF7FFFFF;
      10: return 32'h7F000000;
      11: return 32'hFF000000;
      12: return 32'h00800000;
      13: return 32'h80800000;
      14: return 32'h00000000;
      15: return 32'h80000000;
      16: return 32'h00000001;
      default: return 32'h807FFFFF;
    endcase
  endfunction

  // A fault can sit in the adder of one slice alone, so every slice takes the whole case list at
  // its own elements (i mod 8). A sticky case goes to the slice's next element whose random word
  // makes it visible, which r[0] decides, and the other cases fill the elements in between.
  task automatic build_corners(input int job);
    int sticky_cases [$];
    logic [63:0] other_cases [$];
    int add_next [8];
    int sub_next [8];
    int other_next [8];
    logic [63:0] pair;
    logic [255:0] lanes;
    logic [31:0] r;
    logic [31:0] h;
    logic subtract;
    int slice;
    int code;
    int order;
    int d;
    int k;
    int last;

    // sticky sweep: k = -2 is a tie with ones above the guard bit, k = -1 a tie with random bits
    for (int o = 0; o < 2; o++)
      for (int shift = 2; shift <= 24; shift++)
        for (int bit_index = -2; bit_index <= shift - 3; bit_index++)
          sticky_cases.push_back(o + 2 * (shift + 32 * (bit_index + 2)));

    // far operands, where no sticky bit can change the result
    for (int shift = 25; shift <= 26; shift++)
      for (int bit_index = -1; bit_index <= 22; bit_index++)
        for (int s = 0; s < 2; s++) begin
          pair = sticky_case(shift, bit_index, s[0], 1'b0, 32'h0, test_random());
          other_cases.push_back(pair);
          other_cases.push_back({pair[31:0], pair[63:32]});
        end

    // infinities and nans against everything
    for (int i = 0; i < 18; i++)
      for (int j = 0; j < 18; j++)
        if (i < 6 || j < 6)
          other_cases.push_back({corner_special(i), corner_special(j)});

    for (int s = 0; s < 8; s++) begin
      add_next[s] = 0;
      sub_next[s] = 0;
      other_next[s] = 0;
    end
    last = 0;
    for (int e = 0; e < CORNER_ELEMENTS; e++) begin
      slice = e % 8;
      r = random_word(32'(e), job_key[job]);
      h = test_random();
      order = 0;
      if ((r[0] && add_next[slice] < sticky_cases.size()) || (!r[0] && sub_next[slice] < sticky_cases.size())) begin
        subtract = !r[0];
        if (subtract) begin
          code = sticky_cases[sub_next[slice]];
          sub_next[slice]++;
        end
        else begin
          code = sticky_cases[add_next[slice]];
          add_next[slice]++;
        end
        order = code % 2;
        d = (code / 2) % 32;
        k = code / 64 - 2;
        pair = sticky_case(d, k < 0 ? -1 : k, subtract, k == -2, r, h);
        if (!sticky_visible(pair, k < 0 ? -1 : k, r))
          fail($sformatf("bench: sticky case %h + %h (d %0d, k %0d) does not reach the BF16 result", pair[63:32], pair[31:0], d, k));
        last = e;
      end
      else if (other_next[slice] < other_cases.size()) begin
        pair = other_cases[other_next[slice]];
        other_next[slice]++;
        last = e;
      end
      else begin
        r = mix32(h);
        pair = {h[31], 8'd100 + {4'b0, h[27:24]}, h[22:0], r[31], 8'd100 + {4'b0, r[26:23]}, r[22:0]};
      end
      lanes = {8{32'h80000000}};
      lanes[32*corner_port(corner_adder, order) +: 32] = pair[63:32];
      lanes[32*corner_port(corner_adder, 1 - order) +: 32] = pair[31:0];
      corner_lanes[e] = lanes;
    end
    for (int s = 0; s < 8; s++)
      if (add_next[s] < sticky_cases.size() || sub_next[s] < sticky_cases.size() || other_next[s] < other_cases.size())
        fail($sformatf("bench: adder corner cases of slice %0d do not fit in %0d chunks", s, CORNER_ELEMENTS / 2048));
    corner_chunks = last / 2048 + 1;
    corner_job = job;
    $display("adder corners: adder %0d (mask %h), %0d sticky adds, %0d sticky subtracts and %0d other cases in each slice, %0d chunks",
             corner_adder, corner_mask(corner_adder), sticky_cases.size(), sticky_cases.size(), other_cases.size(), corner_chunks);
  endtask

  // contributors and receiver

  int          credits [8];
  int          seq [8];
  int          tx_limit [8];
  int          tx_rate [8];
  int unsigned tx_start = 0;
  int          delivered [8];
  int          received_since_release [8];
  logic [7:0]  err_model = '0;
  int          tx_job = 0;
  logic        garbage_in_reset = 1'b0;
  int          bad_count = 0;
  int          bad_port [8];
  int          bad_seq [8];
  logic [31:0] bad_index [8];

  int          ready_rate = 100;
  logic        ready_now = 1'b0;

  int          eg_job = 0;
  int          eg_beat = 0;
  logic        held = 1'b0;
  logic [160:0] held_beat = '0;

  logic        core_checks = 1'b0;
  int          core_low_edges = 0;
  int          core_since_release = 0;
  int          core_flushes = 0;

  logic        latency_check = 1'b0;
  int          latency_max = -1;
  int unsigned first_beat_cycle = 0;
  int unsigned last_beat_cycle = 0;
  int          beats_seen = 0;
  int          elements_seen = 0;

  // result classes seen: zero, negative zero, subnormal, saturated or infinite, nan, normal
  int          seen_bf16 [6];
  int          seen_e4m3 [6];

  initial begin
    for (int k = 0; k < 6; k++) begin
      seen_bf16[k] = 0;
      seen_e4m3[k] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      credits[p] = 0;
      seq[p] = 0;
      tx_limit[p] = 0;
      tx_rate[p] = 100;
      delivered[p] = 0;
      received_since_release[p] = 0;
      bad_port[p] = -1;
      bad_seq[p] = -1;
      bad_index[p] = '0;
    end
  end

  function automatic int bf16_class(logic [15:0] value);
    if (value == 16'h0000)
      return 0;
    if (value == 16'h8000)
      return 1;
    if (value[14:7] == 0)
      return 2;
    if (value[14:7] == 8'hFF)
      return value[6:0] == 0 ? 3 : 4;
    return 5;
  endfunction

  function automatic int e4m3_class(logic [7:0] value);
    if (value == 8'h00)
      return 0;
    if (value == 8'h80)
      return 1;
    if (value[6:3] == 0)
      return 2;
    if (value[6:0] == 7'h7E)
      return 3;
    if (value[6:0] == 7'h7F)
      return 4;
    return 5;
  endfunction

  function automatic string class_name(int k);
    case (k)
      0: return "+0";
      1: return "-0";
      2: return "subnormal";
      3: return "saturated or infinite";
      4: return "NaN";
      default: return "normal";
    endcase
  endfunction

  task automatic check_classes(input string format, input logic [5:0] wanted);
    for (int k = 0; k < 6; k++)
      if (wanted[k] && (format == "BF16" ? seen_bf16[k] : seen_e4m3[k]) == 0)
        fail($sformatf("no %s result of class %s was produced", format, class_name(k)));
  endtask

  function automatic int total_beats(int job);
    return job_complete[job] * beats_per_chunk(job);
  endfunction

  function automatic logic job_finished(int job, int beat);
    if (job_alt[job] && job_complete[job] > 0)
      return 1'b0;
    return beat >= total_beats(job);
  endfunction

  function automatic logic egress_done();
    int j;
    int beat;
    j = eg_job;
    beat = eg_beat;
    while (j < tx_job) begin
      if (!job_finished(j, beat))
        return 1'b0;
      j++;
      beat = 0;
    end
    return job_finished(j, beat);
  endfunction

  function automatic logic tx_idle();
    for (int p = 0; p < 8; p++)
      if (seq[p] < tx_limit[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic advance_egress();
    while (eg_job < tx_job && job_finished(eg_job, eg_beat)) begin
      eg_job++;
      eg_beat = 0;
    end
  endtask

  // bench view of chunk completion
  task automatic update_complete(int unsigned accept_edge);
    int chunks;
    chunks = 1 << 30;
    if (job_mask[tx_job] == 0)
      return;
    for (int p = 0; p < 8; p++)
      if (job_mask[tx_job][p] && delivered[p] / CHUNK_FLITS < chunks)
        chunks = delivered[p] / CHUNK_FLITS;
    while (job_complete[tx_job] < chunks) begin
      if (job_complete[tx_job] < MAX_CHUNKS)
        job_done_edge[tx_job][job_complete[tx_job]] = int'(accept_edge);
      job_complete[tx_job]++;
    end
  endtask

  // a core reset discards every job in flight and restarts with the default job
  task automatic flush_core();
    int j;
    j = new_job(64'h0, BF16, 8'hFF, DATA_RANDOM, 0);
    tx_job = j;
    eg_job = j;
    eg_beat = 0;
    held = 1'b0;
    err_model = '0;
    bad_count = 0;
    for (int p = 0; p < 8; p++) begin
      seq[p] = 0;
      tx_limit[p] = 0;
      delivered[p] = 0;
      credits[p] = 0;
    end
    core_flushes++;
    core_checks = 1'b1;
  endtask

  task automatic resolve_candidate(int job);
    logic [127:0] primary;
    logic [127:0] other;
    primary = expected_beat(job, 0, job_format[job], job_key[job]);
    other = expected_beat(job, 0, job_alt_format[job], job_alt_key[job]);
    if (eg_data != primary && eg_data == other) begin
      job_key[job] = job_alt_key[job];
      job_format[job] = job_alt_format[job];
    end
    job_alt[job] = 1'b0;
  endtask

  task automatic show_beat();
    int chunk;
    int latency;
    advance_egress();
    if (job_alt[eg_job] && eg_beat == 0)
      resolve_candidate(eg_job);
    if (eg_beat % beats_per_chunk(eg_job) != 0)
      return;
    chunk = eg_beat / beats_per_chunk(eg_job);
    if (chunk >= job_complete[eg_job] || chunk >= MAX_CHUNKS)
      return;
    latency = int'(cycle) - 1 - job_done_edge[eg_job][chunk];
    job_latency[eg_job][chunk] = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency_check && latency > LATENCY_LIMIT)
      fail($sformatf("chunk %0d of job %0d took %0d cycles to its first beat, limit %0d", chunk, eg_job, latency, LATENCY_LIMIT));
  endtask

  task automatic take_beat();
    int j;
    int chunk;
    int lanes;
    int element;
    logic [31:0] want_index;
    logic want_last;
    logic [127:0] want;
    logic [31:0] sum;
    advance_egress();
    j = eg_job;
    lanes = job_format[j] == E4M3 ? 16 : 8;
    chunk = eg_beat / beats_per_chunk(j);
    if (chunk >= job_complete[j]) begin
      fail($sformatf("beat with eg_index %0d taken, but job %0d has %0d complete chunks and %0d beats were taken",
                     eg_index, j, job_complete[j], eg_beat));
      eg_beat++;
      return;
    end
    want_index = 32'(eg_beat * lanes);
    want_last = (eg_beat % beats_per_chunk(j)) == beats_per_chunk(j) - 1;
    if (eg_index != want_index)
      fail($sformatf("eg_index %0d, expected %0d (beat %0d of job %0d)", eg_index, want_index, eg_beat, j));
    if (eg_last != want_last)
      fail($sformatf("eg_last %0b on beat %0d of job %0d, expected %0b", eg_last, eg_beat, j, want_last));
    want = expected_beat(j, eg_beat, job_format[j], job_key[j]);
    if (eg_data != want) begin
      for (int m = 0; m < lanes; m++) begin
        element = eg_beat * lanes + m;
        if (lanes == 8 ? eg_data[16*m +: 16] != want[16*m +: 16] : eg_data[8*m +: 8] != want[8*m +: 8]) begin
          sum = element_sum(j, element, job_mask[j]);
          fail($sformatf("%s result of element %0d (job %0d) is %h, expected %h from sum %h, random word %h",
                         lanes == 8 ? "BF16" : "E4M3", element, j,
                         lanes == 8 ? eg_data[16*m +: 16] : {8'h0, eg_data[8*m +: 8]},
                         lanes == 8 ? want[16*m +: 16] : {8'h0, want[8*m +: 8]},
                         sum, random_word(element, job_key[j])));
          break;
        end
      end
    end
    for (int m = 0; m < lanes; m++)
      if (lanes == 8)
        seen_bf16[bf16_class(eg_data[16*m +: 16])]++;
      else
        seen_e4m3[e4m3_class(eg_data[8*m +: 8])]++;
    if (beats_seen == 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    beats_seen++;
    elements_seen += lanes;
    eg_beat++;
  endtask

  task automatic egress_step();
    if (!core_checks)
      return;
    if (!core_rst_n && core_low_edges > RESET_WINDOW) begin
      if (eg_valid)
        fail("eg_valid is high during core reset");
      held = 1'b0;
      return;
    end
    if (held && core_rst_n) begin
      if (!eg_valid)
        fail("eg_valid fell without a transfer");
      else if ({eg_data, eg_index, eg_last} != held_beat)
        fail($sformatf("beat with eg_index %0d changed while eg_ready was low", held_beat[32:1]));
    end
    if (eg_valid) begin
      if (!held)
        show_beat();
      if (ready_now) begin
        take_beat();
        held = 1'b0;
      end
      else begin
        held = 1'b1;
        held_beat = {eg_data, eg_index, eg_last};
      end
    end
    else begin
      held = 1'b0;
    end
  endtask

  task automatic drive_flit(int p, ref logic [255:0] index_next, ref logic [2047:0] data_next);
    int element;
    logic [31:0] index;
    element = 8 * seq[p];
    index = 32'(element);
    for (int b = 0; b < bad_count; b++)
      if (bad_port[b] == p && bad_seq[b] == seq[p])
        index = bad_index[b];
    index_next[32*p +: 32] = index;
    for (int k = 0; k < 8; k++)
      data_next[256*p + 32*k +: 32] = partial(tx_job, p, element + k);
    seq[p]++;
    if (job_mask[tx_job][p]) begin
      if (index != 32'(element))
        err_model[p] = 1'b1;
      delivered[p]++;
      if (delivered[p] % CHUNK_FLITS == 0)
        update_complete(cycle + 1);
    end
    else begin
      err_model[p] = 1'b1;
    end
  endtask

  task automatic ingress_step();
    logic [7:0] valid_next;
    logic [255:0] index_next;
    logic [2047:0] data_next;
    logic [31:0] draw;
    valid_next = '0;
    index_next = ig_index;
    data_next = ig_data;
    if (!core_rst_n) begin
      if (core_checks && core_low_edges > RESET_WINDOW && ig_credit != 0)
        fail($sformatf("ig_credit %b during core reset", ig_credit));
      for (int p = 0; p < 8; p++)
        credits[p] = 0;
      if (garbage_in_reset && core_low_edges > RESET_WINDOW) begin
        draw = traffic_random();
        valid_next = draw[7:0];
        for (int p = 0; p < 8; p++)
          if (valid_next[p]) begin
            index_next[32*p +: 32] = {traffic_random()} & 32'hFFF8;
            for (int k = 0; k < 8; k++)
              data_next[256*p + 32*k +: 32] = traffic_random();
          end
      end
    end
    else begin
      for (int p = 0; p < 8; p++) begin
        if (ig_credit[p]) begin
          credits[p]++;
          received_since_release[p]++;
          if (core_checks && credits[p] > PORT_CREDITS)
            fail($sformatf("port %0d was given more than %0d credits", p, PORT_CREDITS));
        end
        if (seq[p] < tx_limit[p] && credits[p] > 0 && cycle >= tx_start) begin
          draw = traffic_random();
          if (tx_rate[p] >= 100 || int'(draw % 100) < tx_rate[p]) begin
            credits[p]--;
            valid_next[p] = 1'b1;
            drive_flit(p, index_next, data_next);
          end
        end
      end
      if (core_checks && core_since_release == 10)
        for (int p = 0; p < 8; p++)
          if (received_since_release[p] == 0)
            fail($sformatf("port %0d got no credit within 10 cycles after core reset", p));
      if (core_checks && core_since_release == 540)
        for (int p = 0; p < 8; p++)
          if (received_since_release[p] < PORT_CREDITS)
            fail($sformatf("port %0d got %0d credits in the 540 cycles after core reset, %0d expected",
                           p, received_since_release[p], PORT_CREDITS));
    end
    ig_valid <= valid_next;
    ig_index <= index_next;
    ig_data <= data_next;
  endtask

  task automatic ready_step();
    logic [31:0] draw;
    logic ready_next;
    if (ready_rate >= 100)
      ready_next = 1'b1;
    else if (ready_rate <= 0)
      ready_next = 1'b0;
    else begin
      draw = traffic_random();
      ready_next = int'(draw % 100) < ready_rate;
    end
    ready_now = ready_next;
    eg_ready <= ready_next;
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      core_low_edges++;
      core_since_release = 0;
    end
    else begin
      if (core_low_edges > 0)
        for (int p = 0; p < 8; p++)
          received_since_release[p] = 0;
      core_low_edges = 0;
      core_since_release++;
    end
    egress_step();
    if (!core_rst_n && core_low_edges == RESET_WINDOW + 1)
      flush_core();
    ingress_step();
    ready_step();
  end

  // register port monitor

  int unsigned reg_cycle = 0;
  logic        reg_checks = 1'b0;
  int          reg_low_edges = 0;
  int          reg_since_release = 0;
  int          reg_resets = 0;
  logic        reg_req_seen = 1'b0;
  logic        reg_ack_seen = 1'b0;
  logic        reg_write_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  int unsigned last_apply_reg_cycle = 0;
  int unsigned last_core_reset_reg_cycle = 0;
  logic [31:0] shadow [4];

  task automatic reset_shadow_model();
    shadow[0] = 32'h0;
    shadow[1] = 32'h0;
    shadow[2] = 32'h0;
    shadow[3] = 32'hFF;
  endtask

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_since_release = 0;
      if (reg_low_edges > RESET_WINDOW)
        reg_checks = 1'b1;
    end
    else begin
      reg_low_edges = 0;
      reg_since_release++;
    end
    if (!core_rst_n)
      last_core_reset_reg_cycle = reg_cycle;
    if (reg_checks) begin
      if (!rp_ack && rp_rdata != 0)
        fail($sformatf("rp_rdata is %h while rp_ack is low", rp_rdata));
      if (rp_ack && !reg_req_seen)
        fail("rp_ack is high without a request");
      if (!reg_rst_n && reg_low_edges > RESET_WINDOW && rp_ack)
        fail("rp_ack is high during register reset");
      if (rp_ack && reg_ack_seen && !reg_write_seen && rp_rdata != reg_rdata_seen)
        fail("rp_rdata changed while rp_ack was high");
    end
    reg_req_seen = rp_req;
    reg_ack_seen = rp_ack;
    reg_write_seen = rp_write;
    reg_rdata_seen = rp_rdata;
  end

  // register host

  logic host_hold = 1'b0;

  function automatic logic prompt_expected(logic write, logic [3:0] address);
    if (!reg_rst_n || reg_since_release < 6)
      return 1'b0;
    if (!write || address > REG_APPLY)
      return 1'b1;
    return reg_cycle - last_apply_reg_cycle > 24 && reg_cycle - last_core_reset_reg_cycle > 24;
  endfunction

  function automatic logic [31:0] register_bits(logic [3:0] address, logic [31:0] value); /*verilator no_inline_task*/
    case (address)
      REG_KEY_LO, REG_KEY_HI: return value;
      REG_FORMAT: return {31'b0, value[0]};
      REG_MASK: return {24'b0, value[7:0]};
      default: return 32'h0;
    endcase
  endfunction

  logic        host_go = 1'b0;
  logic        host_done = 1'b0;
  logic        host_write = 1'b0;
  logic [3:0]  host_address = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  logic        host_served = 1'b0;

  task automatic reg_access(input logic write, input logic [3:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic served);
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    host_go = 1'b1;
    wait (host_done);
    host_go = 1'b0;
    wait (!host_done);
    rdata = host_rdata;
    served = host_served;
  endtask

  // One four-phase transfer for each request of the test. The host drives and samples on the
  // falling edge of reg_clk, so that no sample depends on the order of events at the rising edge.
  initial begin : register_host
    int waited;
    int resets_before;
    logic prompt;
    forever begin
      wait (host_go);
      host_rdata = '0;
      host_served = 1'b0;
      @(negedge reg_clk);
      prompt = prompt_expected(host_write, host_address);
      resets_before = reg_resets;
      rp_req = 1'b1;
      rp_write = host_write;
      rp_addr = host_address;
      rp_wdata = host_write ? host_wdata : test_random();
      waited = 0;
      while (!host_served) begin
        @(negedge reg_clk);
        waited++;
        if (!reg_rst_n && !host_hold) begin
          rp_req = 1'b0;
          @(negedge reg_clk);
          break;
        end
        if (rp_ack)
          host_served = 1'b1;
        else if (waited > 400) begin
          fatal($sformatf("register %s of address %0d not acknowledged in 400 cycles", host_write ? "write" : "read", host_address));
          rp_req = 1'b0;
          break;
        end
      end
      if (host_served) begin
        host_rdata = rp_rdata;
        if (prompt && reg_resets == resets_before && waited != 1)
          fail($sformatf("register %s of address %0d acknowledged %0d cycles after the request, expected 1",
                         host_write ? "write" : "read", host_address, waited));
        if (host_write && host_address <= REG_MASK && reg_rst_n)
          shadow[host_address] = register_bits(host_address, host_wdata);
        if (host_write && host_address == REG_APPLY && host_wdata[0])
          last_apply_reg_cycle = reg_cycle;
        rp_req = 1'b0;
        waited = 0;
        while (1) begin
          @(negedge reg_clk);
          waited++;
          if (!rp_ack)
            break;
          if (waited == 1 && reg_rst_n && reg_resets == resets_before)
            fail($sformatf("rp_ack still high after rp_req was sampled low (address %0d)", host_address));
          if (waited > 400) begin
            fatal("rp_ack never fell");
            break;
          end
        end
      end
      host_done = 1'b1;
      wait (!host_go);
      host_done = 1'b0;
    end
  end

  task automatic reg_write(input logic [3:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic served;
    reg_access(1'b1, address, wdata, rdata, served);
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] rdata);
    logic served;
    reg_access(1'b0, address, 32'h0, rdata, served);
    if (served && address == REG_APPLY && rdata[31:1] != 0)
      fail($sformatf("APPLY reads %h, only bit 0 may be set", rdata));
    if (served && address == REG_STATUS && (rdata[31:16] != 0 || rdata[7:2] != 0))
      fail($sformatf("STATUS reads %h, unused bits are set", rdata));
  endtask

  task automatic check_register(input logic [3:0] address, input logic [31:0] want);
    logic [31:0] value;
    reg_read(address, value);
    if (value != want)
      fail($sformatf("register %0d reads %h, expected %h", address, value, want));
  endtask

  task automatic check_shadow();
    for (int a = 0; a < 4; a++)
      check_register(4'(a), shadow[a]);
  endtask

  // pending -1, idle -1 or errors -1 is not checked
  task automatic check_status(input int pending, input int idle, input int errors);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (pending >= 0 && value[0] != pending[0])
      fail($sformatf("STATUS pending bit %0b, expected %0d", value[0], pending));
    if (idle >= 0 && value[1] != idle[0])
      fail($sformatf("STATUS idle bit %0b, expected %0d", value[1], idle));
    if (errors >= 0 && value[15:8] != errors[7:0])
      fail($sformatf("STATUS error bits %b, expected %b", value[15:8], errors[7:0]));
  endtask

  task automatic wait_pending_clear();
    logic [31:0] value;
    for (int n = 0; n < 1000; n++) begin
      reg_read(REG_APPLY, value);
      if (!value[0])
        return;
    end
    fatal("apply pending never cleared");
  endtask

  // test helpers

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send(input logic [7:0] ports, input int flits, input int rate);
    @(negedge core_clk);
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        tx_limit[p] = seq[p] + flits;
        tx_rate[p] = rate;
      end
  endtask

  task automatic send_chunks(input int chunks, input int rate);
    send(job_mask[tx_job], CHUNK_FLITS * chunks, rate);
  endtask

  task automatic add_bad_index(input int port, input int flit, input logic [31:0] index);
    @(negedge core_clk);
    if (bad_count == 8) begin
      fatal("more than eight wrong indices in one job");
      return;
    end
    bad_port[bad_count] = port;
    bad_seq[bad_count] = flit;
    bad_index[bad_count] = index;
    bad_count++;
  endtask

  task automatic wait_sent();
    int n;
    n = 0;
    @(negedge core_clk);
    while (!tx_idle()) begin
      @(negedge core_clk);
      n++;
      if (n > 200000) begin
        fatal("contributors could not send their flits (credits missing)");
        return;
      end
    end
  endtask

  task automatic wait_results();
    int n;
    n = 0;
    while (!egress_done()) begin
      @(negedge core_clk);
      n++;
      if (n > 100000) begin
        fatal($sformatf("results missing: %0d beats of job %0d taken, job %0d has %0d complete chunks",
                        eg_beat, eg_job, tx_job, job_complete[tx_job]));
        return;
      end
    end
  endtask

  task automatic wait_credits();
    int n;
    logic full;
    n = 0;
    full = 1'b0;
    while (!full) begin
      @(negedge core_clk);
      full = 1'b1;
      for (int p = 0; p < 8; p++)
        if (credits[p] != PORT_CREDITS)
          full = 1'b0;
      n++;
      if (n > 700 && !full) begin
        for (int p = 0; p < 8; p++)
          if (credits[p] != PORT_CREDITS)
            fail($sformatf("port %0d holds %0d credits when idle, expected %0d", p, credits[p], PORT_CREDITS));
        return;
      end
    end
  endtask

  // status bits reach reg_clk through a synchronizer
  task automatic quiesce();
    wait_sent();
    wait_results();
    wait_credits();
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic activate_job(input logic [63:0] key, input logic format, input logic [7:0] mask,
                              input int mode, input int pad);
    @(negedge core_clk);
    if (!egress_done())
      fail($sformatf("job applied while results of job %0d were still in flight (%0d of %0d beats taken)",
                     eg_job, eg_beat, total_beats(eg_job)));
    tx_job = new_job(key, format, mask, mode, pad);
    if (mode == DATA_SENSITIVE) begin
      for (int i = 0; i < SOLVED_ELEMENTS; i++)
        solved[i] = solve_sensitive(job_seed[tx_job], mask, i, random_word(i, key), mix32(job_seed[tx_job] ^ i) % 2 == 1);
      solved_job = tx_job;
    end
    if (mode == DATA_CORNER)
      build_corners(tx_job);
    err_model = '0;
    bad_count = 0;
    for (int p = 0; p < 8; p++) begin
      seq[p] = 0;
      tx_limit[p] = 0;
      delivered[p] = 0;
    end
  endtask

  task automatic write_job_registers(input logic [63:0] key, input logic format, input logic [7:0] mask);
    reg_write(REG_KEY_LO, key[31:0]);
    reg_write(REG_KEY_HI, key[63:32]);
    reg_write(REG_FORMAT, {31'b0, format});
    reg_write(REG_MASK, {24'b0, mask});
  endtask

  task automatic apply_written(input int mode, input int pad);
    logic [31:0] value;
    reg_write(REG_APPLY, 32'h1);
    reg_read(REG_APPLY, value);
    if (!value[0])
      fail("APPLY reads 0 in the first read after the APPLY write");
    wait_pending_clear();
    activate_job({shadow[1], shadow[0]}, shadow[2][0], shadow[3][7:0], mode, pad);
  endtask

  task automatic apply_job(input logic [63:0] key, input logic format, input logic [7:0] mask,
                           input int mode, input int pad);
    write_job_registers(key, format, mask);
    apply_written(mode, pad);
  endtask

  task automatic run_job(input logic format, input logic [7:0] mask, input int mode, input int chunks, input int rate);
    apply_job(test_key(), format, mask, mode, 0);
    send_chunks(chunks, rate);
    quiesce();
  endtask

  // a random point inside a clock phase, so that no reset edge meets a clock edge
  task automatic core_phase_delay();
    if (test_random() % 2)
      @(posedge core_clk);
    else
      @(negedge core_clk);
    #(core_period / 2.0 * (0.1 + 0.8 * real'(test_random() % 1000) / 1000.0));
  endtask

  task automatic reg_phase_delay();
    if (test_random() % 2)
      @(posedge reg_clk);
    else
      @(negedge reg_clk);
    #(REG_PERIOD / 2.0 * (0.1 + 0.8 * real'(test_random() % 1000) / 1000.0));
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    #(core_period * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    reg_rst_n = 1'b0;
    reg_resets++;
    reset_shadow_model();
    #(REG_PERIOD * cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset(8);
      pulse_reg_reset(4);
    join
  endtask

  task automatic wait_flush(input int flushes);
    while (core_flushes < flushes)
      @(negedge core_clk);
  endtask

  // vector self-check

  logic [63:0] vectors [0:9999];

  task automatic load_vectors(input string file, input int fields, output int cases);
    int words;
    for (int w = 0; w < 10000; w++)
      vectors[w] = 64'hFEED_FACE_CAFE_BEEF;
    $readmemh(file, vectors);
    words = 0;
    while (words < 10000 && vectors[words] != 64'hFEED_FACE_CAFE_BEEF)
      words++;
    cases = words / fields;
    if (cases == 0 || words % fields != 0) begin
      fail($sformatf("%s holds %0d words, not whole cases of %0d fields", file, words, fields));
      cases = 0;
    end
  endtask

  task automatic check_vectors();
    int cases;
    int wrong;
    int base;
    logic [31:0] got;
    logic [15:0] bf16;
    logic [7:0] e4m3;
    logic [255:0] partials;

    load_vectors("tests/cases/fp32_add.hex", 3, cases);
    wrong = 0;
    for (int n = 0; n < cases; n++) begin
      base = 3 * n;
      got = fp32_add(vectors[base][31:0], vectors[base + 1][31:0]);
      if (got != vectors[base + 2][31:0]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("fp32_add.hex case %0d: %h + %h gives %h, vector %h", n,
                         vectors[base][31:0], vectors[base + 1][31:0], got, vectors[base + 2][31:0]));
      end
    end
    $display("vectors: fp32_add.hex %0d cases, %0d wrong", cases, wrong);

    load_vectors("tests/cases/tree.hex", 10, cases);
    wrong = 0;
    for (int n = 0; n < cases; n++) begin
      base = 10 * n;
      for (int p = 0; p < 8; p++)
        partials[32*p +: 32] = vectors[base + 1 + p][31:0];
      got = tree_sum(partials, vectors[base][7:0]);
      if (got != vectors[base + 9][31:0]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("tree.hex case %0d: mask %h gives %h, vector %h", n, vectors[base][7:0], got, vectors[base + 9][31:0]));
      end
    end
    $display("vectors: tree.hex %0d cases, %0d wrong", cases, wrong);

    load_vectors("tests/cases/prng.hex", 3, cases);
    wrong = 0;
    for (int n = 0; n < cases; n++) begin
      base = 3 * n;
      got = random_word(vectors[base + 1][31:0], vectors[base]);
      if (got != vectors[base + 2][31:0]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("prng.hex case %0d: key %h index %h gives %h, vector %h", n,
                         vectors[base], vectors[base + 1][31:0], got, vectors[base + 2][31:0]));
      end
    end
    $display("vectors: prng.hex %0d cases, %0d wrong", cases, wrong);

    load_vectors("tests/cases/round.hex", 4, cases);
    wrong = 0;
    for (int n = 0; n < cases; n++) begin
      base = 4 * n;
      bf16 = round_bf16(vectors[base][31:0], vectors[base + 1][31:0]);
      e4m3 = round_e4m3(vectors[base][31:0], vectors[base + 1][31:0]);
      if (bf16 != vectors[base + 2][15:0] || e4m3 != vectors[base + 3][7:0]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("round.hex case %0d: %h with %h gives %h %h, vector %h %h", n,
                         vectors[base][31:0], vectors[base + 1][31:0], bf16, e4m3,
                         vectors[base + 2][15:0], vectors[base + 3][7:0]));
      end
    end
    $display("vectors: round.hex %0d cases, %0d wrong", cases, wrong);
  endtask

  // bring-up

  task automatic start_bench();
    real reg_offset;
    reg_offset = (real'(5 * test_range(600, 15400) + 2)) / 10000.0;
    reset_shadow_model();
    core_half = core_period / 2.0;
    fork
      forever begin
        #(core_half);
        core_clk = ~core_clk;
      end
      begin
        #(reg_offset);
        forever begin
          reg_clk = ~reg_clk;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
    fork
      begin
        #(core_period * (20 + test_range(0, 10)) + core_period * 0.37);
        core_rst_n = 1'b1;
      end
      begin
        #(REG_PERIOD * (5 + test_range(0, 3)) + reg_offset + REG_PERIOD * 0.41);
        reg_rst_n = 1'b1;
      end
    join
    wait_flush(1);
    repeat (6) @(posedge reg_clk);
  endtask

  task automatic report_latency(input int job, input int chunks);
    for (int c = 0; c < chunks; c++)
      $display("latency: job %0d (%s) chunk %0d: %0d cycles, last flit at edge parity %0d",
               job, job_format[job] == E4M3 ? "E4M3" : "BF16", c, job_latency[job][c], job_done_edge[job][c] % 2);
  endtask

  // runs

  task automatic test_workload();
    apply_job(test_key(), BF16, 8'hFF, DATA_RANDOM, 0);
    latency_check = 1'b1;
    latency_max = -1;
    beats_seen = 0;
    elements_seen = 0;
    send_chunks(6, 100);
    quiesce();
    check_status(0, 1, 0);
    report_latency(tx_job, 6);
    if (beats_seen != 6 * 256)
      fail($sformatf("%0d beats delivered, expected %0d", beats_seen, 6 * 256));
    $display("FIGURE elements_per_kcycle %0d", elements_seen * 1000 / int'(last_beat_cycle - first_beat_cycle + 1));
    $display("FIGURE chunk_latency_cycles %0d", latency_max);
  endtask

  task automatic test_backpressure();
    apply_job(test_key(), BF16, 8'hFF, DATA_RANDOM, 0);
    ready_rate = 50;
    send_chunks(4, 85);
    quiesce();
    apply_job(test_key(), E4M3, 8'hE7, DATA_RANDOM, 0);
    ready_rate = 35;
    send_chunks(3, 100);
    quiesce();
    ready_rate = 100;
    check_status(0, 1, 0);
  endtask

  task automatic test_e4m3();
    run_job(E4M3, 8'hFF, DATA_E4M3, 3, 100);
    run_job(E4M3, 8'h81, DATA_E4M3, 1, 100);
    check_status(0, 1, 0);
    check_classes("E4M3", 6'b101111);
  endtask

  task automatic test_masks();
    // several contributors, with a dropped port
    apply_job(test_key(), BF16, 8'h5A, DATA_RANDOM, 0);
    send_chunks(2, 100);
    send(8'h01, 20, 50);
    quiesce();
    check_status(0, 1, 8'h01);

    // one contributor
    run_job(E4M3, 8'h01, DATA_RANDOM, 1, 100);
    check_status(0, 1, 0);

    // mask 0 stops the engine
    apply_job(test_key(), BF16, 8'h00, DATA_RANDOM, 0);
    send(8'hFF, 300, 100);
    quiesce();
    core_wait(200);
    check_status(0, 1, 8'hFF);

    // a real mask afterwards
    apply_job(test_key(), BF16, 8'hFF, DATA_RANDOM, 0);
    check_status(0, 1, 0);
    send_chunks(2, 100);
    quiesce();
    check_status(0, 1, 0);
  endtask

  task automatic test_special();
    check_vectors();
    run_job(BF16, 8'hFF, DATA_SENSITIVE, 2, 100);
    run_job(BF16, 8'hFF, DATA_SPECIAL, 3, 100);
    run_job(E4M3, 8'hFF, DATA_SPECIAL, 2, 100);
    run_job(E4M3, 8'h3C, DATA_SPECIAL, 1, 100);

    // each adder of the tree alone, through a mask of its two inputs
    for (int adder = 0; adder < 7; adder++) begin
      corner_adder = adder;
      apply_job(test_key(), BF16, corner_mask(adder), DATA_CORNER, 0);
      send_chunks(corner_chunks, 100);
      quiesce();
    end
    check_status(0, 1, 0);
    check_classes("BF16", 6'b111011);
    check_classes("E4M3", 6'b111111);
  endtask

  task automatic apply_at_tail(input logic [63:0] key, input logic format, input logic [7:0] mask);
    logic [31:0] value;
    wait_sent();
    if (egress_done())
      fail("the results had all left before the apply, so it did not meet the last read");
    reg_write(REG_APPLY, 32'h1);
    reg_read(REG_APPLY, value);
    if (!value[0])
      fail("APPLY reads 0 right after an APPLY written during the last chunk's read");
    wait_pending_clear();
    activate_job(key, format, mask, DATA_RANDOM, 0);
  endtask

  // A transfer that drives the pins itself, from a falling edge at which the port is free, and
  // returns at the falling edge that first sees rp_ack low. The next request may rise right there,
  // which the register host never does.
  task automatic direct_transfer(input logic write, input logic [3:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output int waited);
    int release_wait;
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = address;
    rp_wdata = write ? wdata : test_random();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!rp_ack && waited < 400);
    if (!rp_ack)
      fatal($sformatf("register %s of address %0d not acknowledged in 400 cycles", write ? "write" : "read", address));
    rdata = rp_rdata;
    rp_req = 1'b0;
    release_wait = 0;
    do begin
      @(negedge reg_clk);
      release_wait++;
    end while (rp_ack && release_wait < 400);
    if (release_wait != 1)
      fail($sformatf("rp_ack fell %0d cycles after rp_req was sampled low (address %0d)", release_wait, address));
  endtask

  // Write APPLY, then read APPLY and STATUS in turn from the first possible read on, until the
  // pending bit reads 0 twice. The core reset is released at read number release_read, and reads
  // before it must show pending.
  task automatic apply_and_poll(input logic status_first, input int release_read, output int reads);
    logic [31:0] value;
    logic [3:0] address;
    logic applied;
    int waited;
    int zeros;
    @(negedge reg_clk);
    direct_transfer(1'b1, REG_APPLY, 32'h1, value, waited);
    last_apply_reg_cycle = reg_cycle;
    if (waited != 1)
      fail($sformatf("APPLY write acknowledged %0d cycles after the request, expected 1", waited));
    applied = 1'b0;
    zeros = 0;
    reads = 0;
    for (int n = 0; n < 3000 && zeros < 2; n++) begin
      if (n == release_read)
        core_rst_n = 1'b1;
      address = (n % 2 == 0) != status_first ? REG_APPLY : REG_STATUS;
      direct_transfer(1'b0, address, 32'h0, value, waited);
      reads++;
      if (waited != 1)
        fail($sformatf("read %0d after an APPLY write acknowledged %0d cycles after the request, expected 1", n, waited));
      if (address == REG_APPLY ? value[31:1] != 0 : value[31:16] != 0 || value[7:2] != 0)
        fail($sformatf("register %0d reads %h, unused bits are set", address, value));
      if (value[0] && applied)
        fail($sformatf("pending bit reads 1 in read %0d after an APPLY write, after it had read 0", n));
      else if (!value[0] && !applied) begin
        if (n == 0)
          fail($sformatf("%s pending bit reads 0 in the first possible read after the APPLY write", address == REG_APPLY ? "APPLY" : "STATUS"));
        else if (n < release_read)
          fail($sformatf("%s pending bit reads 0 in read %0d after the APPLY write, with the core held in reset",
                         address == REG_APPLY ? "APPLY" : "STATUS", n));
        else if (!egress_done())
          fail($sformatf("%s pending bit reads 0 in read %0d after the APPLY write, with %0d of %0d beats of job %0d taken",
                         address == REG_APPLY ? "APPLY" : "STATUS", n, eg_beat, total_beats(eg_job), eg_job));
        applied = 1'b1;
      end
      if (applied)
        zeros++;
    end
    if (!applied)
      fatal("apply pending never cleared");
  endtask

  // The last flit of port 0 completes the chunk at about offset core cycles from the edge that
  // acknowledges the APPLY write, which is 20 ns after the first falling edge below.
  task automatic timed_apply(input int offset, output int measured);
    realtime ack_time;
    realtime flit_time;
    int flits;
    flits = seq[0] + 1;
    @(negedge reg_clk);
    fork
      begin
        @(negedge reg_clk);
        fork
          reg_write(REG_APPLY, 32'h1);
          begin
            @(posedge rp_ack);
            ack_time = $realtime;
          end
        join
      end
      begin
        #(2.5 * REG_PERIOD + real'(offset - 2) * core_period);
        send(8'h01, 1, 100);
        wait (seq[0] == flits);
        @(posedge core_clk);
        flit_time = $realtime;
      end
    join
    measured = int'((flit_time - ack_time) / core_period);
  endtask

  // Job A's last chunk meets the APPLY of job B, which runs next as the following step's job A.
  task automatic apply_meets_last_chunk(input int offset, input logic pause, input logic [63:0] key,
                                        input logic format, input logic [7:0] mask);
    logic [7:0] ports;
    string note;
    int measured;
    int job;
    job = tx_job;
    ports = job_mask[job];
    write_job_registers(key, format, mask);
    if (pause) begin
      send_chunks(1, 100);
      wait_sent();
      core_wait(test_range(0, 300));
      check_status(0, -1, 0);
      wait_results();
      core_wait(test_range(0, 30));
      send(ports & 8'hFE, CHUNK_FLITS, 100);
      send(8'h01, CHUNK_FLITS - 1, 100);
    end
    else begin
      send(ports & 8'hFE, 2 * CHUNK_FLITS, 100);
      send(8'h01, 2 * CHUNK_FLITS - 1, 100);
    end
    wait_sent();
    check_status(0, 0, 0);
    timed_apply(offset, measured);
    note = pause ? ", after a pause" : "";
    $display("last flit of job %0d accepted %0d cycles after the APPLY acknowledge (aimed at %0d)%s",
             job, measured, offset, note);
    wait_pending_clear();
    if (job_complete[job] != 2 || !egress_done())
      fail($sformatf("apply pending cleared with %0d of 2 chunks of job %0d complete and %0d of %0d beats taken",
                     job_complete[job], job, eg_job == job ? eg_beat : 0, total_beats(job)));
    activate_job(key, format, mask, DATA_RANDOM, 0);
  endtask

  task automatic test_apply_tail();
    logic [63:0] key;
    apply_job(test_key(), BF16, 8'hFF, DATA_RANDOM, 0);
    send_chunks(3, 100);
    key = test_key();
    write_job_registers(key, E4M3, 8'h7D);
    apply_at_tail(key, E4M3, 8'h7D);

    ready_rate = 40;
    send_chunks(3, 100);
    key = test_key();
    write_job_registers(key, BF16, 8'hFF);
    apply_at_tail(key, BF16, 8'hFF);

    ready_rate = 50;
    send_chunks(1, 100);
    quiesce();
    ready_rate = 100;
    check_status(0, 1, 0);

    // Sweep the last flit of a job across the staging of the next job's APPLY, with the first
    // chunk still draining or, after a pause, drained.
    apply_job(test_key(), BF16, 8'hFF, DATA_RANDOM, 0);
    for (int pause = 0; pause < 2; pause++)
      for (int offset = -12; offset <= 12; offset++) begin
        ready_rate = test_range(40, 100);
        apply_meets_last_chunk(offset, pause[0], test_key(), offset % 2 != 0 ? E4M3 : BF16,
                               8'h01 | 8'(test_random()));
      end
    ready_rate = 100;
    send_chunks(1, 100);
    quiesce();
    check_status(0, 1, 0);

    // apply pending read back to back after the APPLY write, while the old job drains slowly
    for (int status_first = 0; status_first < 2; status_first++) begin
      int reads;
      apply_job(test_key(), status_first == 1 ? E4M3 : BF16, 8'hFF, DATA_RANDOM, 0);
      send_chunks(2, 100);
      wait_sent();
      ready_rate = 15;
      key = test_key();
      write_job_registers(key, E4M3, 8'hB7);
      apply_and_poll(status_first[0], -1, reads);
      $display("apply pending read %0d times while the old job drained", reads);
      activate_job(key, E4M3, 8'hB7, DATA_RANDOM, 0);
      ready_rate = 100;
      send_chunks(1, 100);
      quiesce();
      check_status(0, 1, 0);
    end

    // and while the core is held in reset with the request open
    for (int status_first = 0; status_first < 2; status_first++) begin
      int reads;
      int flushes;
      key = test_key();
      write_job_registers(key, status_first == 1 ? BF16 : E4M3, 8'h7E);
      flushes = core_flushes + 1;
      core_phase_delay();
      core_rst_n = 1'b0;
      wait_flush(flushes);
      core_wait(6);
      apply_and_poll(status_first[0], 24, reads);
      $display("apply pending read %0d times from a core reset, released at read 24", reads);
      activate_job(key, status_first == 1 ? BF16 : E4M3, 8'h7E, DATA_RANDOM, 0);
      send_chunks(1, 100);
      quiesce();
      check_status(0, 1, 0);
    end
  endtask

  // every port but port 0 sends the rest of a chunk, port 0 stops short
  task automatic stop_mid_chunk(input int short);
    send(8'hFE, CHUNK_FLITS - delivered[1] % CHUNK_FLITS, 100);
    send(8'h01, CHUNK_FLITS - delivered[0] % CHUNK_FLITS - short, 100);
    wait_sent();
    core_wait(40);
  endtask

  // Register reset at half_cycles from the release of a core reset, during which the APPLY of a
  // mask 0x0F job was written. Ports 4 to 7 send negative zero, so the error bits tell mask 0x0F
  // from 0xFF, and the first beat tells the key and format.
  task automatic reset_at_copy(input int half_cycles, input logic slow);
    logic [63:0] key;
    logic [31:0] value;
    logic staged;
    string note;
    string outcome;
    int flushes;
    int job;
    key = test_key();
    write_job_registers(key, E4M3, 8'h0F);
    flushes = core_flushes + 1;
    core_phase_delay();
    core_rst_n = 1'b0;
    wait_flush(flushes);
    core_wait(6);
    reg_write(REG_APPLY, 32'h1);
    check_register(REG_APPLY, 32'h1);
    if (slow) begin
      core_wait(test_range(1, 13));
      core_half = 6.0;
      core_wait(2);
    end
    @(posedge reg_clk);
    fork
      begin
        #(48.0 + REG_PERIOD / 2.0 * (0.2 + 0.6 * real'(test_random() % 100) / 100.0));
        core_rst_n = 1'b1;
      end
      begin
        #(48.0 + REG_PERIOD / 2.0 * (real'(half_cycles) + 0.2 + 0.6 * real'(test_random() % 100) / 100.0));
        pulse_reg_reset(4);
      end
    join
    if (!reg_rst_n)
      @(posedge reg_rst_n);
    core_wait(8);
    @(negedge core_clk);
    core_half = core_period / 2.0;
    check_shadow();
    wait_pending_clear();

    job = tx_job;
    job_mode[job] = DATA_UPPER_ZERO;
    job_alt[job] = 1'b1;
    job_alt_key[job] = key;
    job_alt_format[job] = E4M3;
    send(8'hFF, CHUNK_FLITS, 100);
    quiesce();
    reg_read(REG_STATUS, value);
    staged = job_format[job] == E4M3;
    if (staged ? job_key[job] != key || value[15:8] != 8'hF0 : job_key[job] != 0 || value[15:8] != 8'h00)
      fail($sformatf("after a register reset %0d half cycles from the core reset release, the job has key %h, format %0d and error bits %b, expected key %h, E4M3 and mask 0x0F, or key 0, BF16 and mask 0xFF",
                     half_cycles, job_key[job], job_format[job], value[15:8], key));
    note = slow ? " (core_clk 12 ns)" : "";
    outcome = staged ? "staged" : "dropped";
    $display("register reset %0d half cycles from the core reset release%s: %s", half_cycles, note, outcome);
  endtask

  // Register reset at half_cycles after an APPLY with core_clk at 12 ns, while the job before waits
  // mid-chunk. The staging copy then falls after the reset has started. A staged job must be the
  // shadow as written, and the reset values are kept as the other candidate to catch them.
  task automatic reset_after_slow_apply(input int half_cycles);
    logic [63:0] key;
    logic [31:0] value;
    logic applied;
    string outcome;
    int job;
    stop_mid_chunk(100);
    key = test_key();
    write_job_registers(key, E4M3, 8'h0F);
    core_wait(test_range(1, 13));
    core_half = 6.0;
    fork
      reg_write(REG_APPLY, 32'h1);
      begin
        @(posedge rp_ack);
        #(REG_PERIOD / 2.0 * half_cycles + REG_PERIOD * 0.1 + REG_PERIOD * 0.3 * real'(test_random() % 100) / 100.0);
        pulse_reg_reset(4);
      end
    join
    if (!reg_rst_n)
      @(posedge reg_rst_n);
    core_wait(6);
    @(negedge core_clk);
    core_half = core_period / 2.0;
    reg_read(REG_APPLY, value);
    applied = value[0];
    check_shadow();
    check_status(int'(applied), 0, 0);
    outcome = applied ? "staged" : "dropped";
    $display("register reset %0d half cycles after an APPLY (core_clk 12 ns): %s", half_cycles, outcome);
    send(8'h01, 100, 100);
    if (applied) begin
      wait_pending_clear();
      activate_job(key, E4M3, 8'hFF, DATA_UPPER_ZERO, 0);
      job = tx_job;
      job_alt[job] = 1'b1;
      job_alt_key[job] = 64'h0;
      job_alt_format[job] = BF16;
      send_chunks(1, 100);
      quiesce();
      reg_read(REG_STATUS, value);
      if (job_format[job] != E4M3 || job_key[job] != key || value[15:8] != 8'hF0)
        fail($sformatf("job staged across a register reset %0d half cycles after an APPLY has key %h, format %0d and error bits %b, expected key %h, E4M3 and mask 0x0F",
                       half_cycles, job_key[job], job_format[job], value[15:8], key));
      apply_job(test_key(), BF16, 8'hFF, DATA_RANDOM, 0);
    end
    else begin
      wait_sent();
      wait_results();
      check_register(REG_APPLY, 32'h0);
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [63:0] key;
    logic [63:0] next_key;
    logic next_format;
    logic applied;

    // reset values and unused addresses
    for (int a = 0; a < 16; a++)
      check_register(4'(a), a == 3 ? 32'hFF : a == 5 ? 32'h2 : 32'h0);
    for (int a = 0; a < 16; a++)
      reg_write(4'(a), a == 4 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    for (int a = 0; a < 16; a++)
      check_register(4'(a), a < 2 ? 32'hFFFF_FFFF : a == 2 ? 32'h1 : a == 3 ? 32'hFF : a == 5 ? 32'h2 : 32'h0);
    reg_write(REG_FORMAT, 32'hFFFF_FFFE);
    reg_write(REG_MASK, 32'hFFFF_FF00);
    check_shadow();
    check_register(REG_APPLY, 32'h0);

    // a clean job
    run_job(BF16, 8'hFF, DATA_RANDOM, 1, 100);

    // status while a contributor has stopped mid-chunk
    stop_mid_chunk(100);
    check_status(0, 0, 0);

    // apply while busy, then a shadow write while the handshake is open
    key = test_key();
    write_job_registers(key, E4M3, 8'hFF);
    reg_write(REG_APPLY, 32'h1);
    check_register(REG_APPLY, 32'h1);
    reg_write(REG_KEY_LO, ~key[31:0]);
    check_register(REG_KEY_LO, ~key[31:0]);
    for (int n = 0; n < 4; n++) begin
      check_register(REG_APPLY, 32'h1);
      check_status(1, 0, 0);
    end
    send(8'h01, 100, 100);
    wait_pending_clear();
    activate_job(key, E4M3, 8'hFF, DATA_RANDOM, 0);
    send_chunks(1, 100);
    quiesce();

    // Shadow writes right behind an APPLY with core_clk slowed to 12 ns, so that a write that
    // did not wait for the handshake to close would reach the staging copy.
    stop_mid_chunk(100);
    key = test_key();
    write_job_registers(key, BF16, 8'hFF);
    @(negedge core_clk);
    core_half = 6.0;
    reg_write(REG_APPLY, 32'h1);
    reg_write(REG_KEY_LO, ~key[31:0]);
    reg_write(REG_KEY_HI, ~key[63:32]);
    reg_write(REG_FORMAT, 32'h1);
    check_register(REG_APPLY, 32'h1);
    core_wait(8);
    core_half = core_period / 2.0;
    send(8'h01, 100, 100);
    wait_pending_clear();
    activate_job(key, BF16, 8'hFF, DATA_RANDOM, 0);
    send_chunks(1, 100);
    quiesce();
    write_job_registers({key[63:32], ~key[31:0]}, E4M3, 8'hFF);

    // two applies before the first is applied
    stop_mid_chunk(60);
    reg_write(REG_APPLY, 32'h1);
    next_key = test_key();
    reg_write(REG_KEY_HI, next_key[63:32]);
    reg_write(REG_FORMAT, 32'h0);
    reg_write(REG_APPLY, 32'h1);
    for (int n = 0; n < 3; n++)
      check_register(REG_APPLY, 32'h1);
    send(8'h01, 60, 100);
    wait_pending_clear();
    activate_job({next_key[63:32], ~key[31:0]}, BF16, 8'hFF, DATA_RANDOM, 0);
    send_chunks(1, 100);
    quiesce();

    // register reset at each half cycle of an apply handshake
    for (int step = 0; step < 16; step++) begin
      stop_mid_chunk(100);
      next_key = test_key();
      next_format = step % 2 == 0;
      write_job_registers(next_key, next_format, 8'hFF);
      fork
        reg_write(REG_APPLY, 32'h1);
        begin
          @(posedge rp_req);
          #(REG_PERIOD / 2.0 * step + REG_PERIOD * 0.1 + REG_PERIOD * 0.3 * real'(test_random() % 100) / 100.0);
          pulse_reg_reset(4);
        end
      join
      if (!reg_rst_n)
        @(posedge reg_rst_n);
      reg_read(REG_APPLY, value);
      applied = value[0];
      check_shadow();
      check_status(applied, 0, 0);
      $display("register reset %0d half cycles into an apply: %s", step, applied ? "staged" : "dropped");
      send(8'h01, 100, 100);
      if (applied) begin
        wait_pending_clear();
        activate_job(next_key, next_format, 8'hFF, DATA_RANDOM, 0);
      end
      else begin
        wait_sent();
        wait_results();
        check_register(REG_APPLY, 32'h0);
      end
    end
    send_chunks(1, 100);
    quiesce();
    check_status(0, 1, 0);

    // register reset across the staging copy that follows a core reset
    for (int step = -4; step <= 3; step++)
      reset_at_copy(step, 1'b0);
    for (int step = -10; step <= 10; step++)
      reset_at_copy(step, 1'b1);

    // register reset across a slow staging copy with a job waiting
    apply_job(test_key(), BF16, 8'hFF, DATA_RANDOM, 0);
    for (int step = 0; step < 14; step++)
      reset_after_slow_apply(step);
    send_chunks(1, 100);
    quiesce();
    check_status(0, 1, 0);
  endtask

  task automatic test_resets();
    logic [63:0] key;
    logic [31:0] value;
    int flushes;
    int applied;

    // core reset alone in mid-traffic
    key = test_key();
    apply_job(key, E4M3, 8'hFF, DATA_RANDOM, 0);
    ready_rate = 70;
    send_chunks(3, 80);
    core_wait(test_range(300, 700));
    garbage_in_reset = 1'b1;
    flushes = core_flushes + 1;
    core_phase_delay();
    fork
      pulse_core_reset(8);
      begin
        wait_flush(flushes);
        send(8'hFF, 3 * CHUNK_FLITS, 100);
      end
      begin
        @(posedge core_rst_n);
        check_register(REG_KEY_HI, key[63:32]);
      end
    join
    garbage_in_reset = 1'b0;
    check_shadow();
    check_status(-1, -1, 0);
    quiesce();
    check_status(0, 1, 0);

    // register reset alone with traffic running
    key = test_key();
    apply_job(key, BF16, 8'hFF, DATA_RANDOM, 0);
    ready_rate = 100;
    send_chunks(3, 100);
    core_wait(200);
    host_hold = 1'b1;
    fork
      begin
        reg_phase_delay();
        pulse_reg_reset(4);
      end
      begin
        @(negedge reg_rst_n);
        #(REG_PERIOD * 0.6);
        reg_write(REG_KEY_LO, 32'h1357_9BDF);
      end
    join
    host_hold = 1'b0;
    check_shadow();
    fork
      begin
        reg_phase_delay();
        pulse_reg_reset(4);
      end
      begin
        @(posedge reg_rst_n);
        reg_read(REG_KEY_LO, value);
        if (value != shadow[0])
          fail($sformatf("KEY_LO read in the first cycle after a register reset gives %h, expected %h", value, shadow[0]));
      end
    join
    check_shadow();

    // a read held through a register reset that starts mid-transfer
    reg_write(REG_KEY_HI, 32'hABCD_0123);
    host_hold = 1'b1;
    fork
      begin
        reg_read(REG_KEY_HI, value);
        if (value != 32'hABCD_0123 && value != 32'h0)
          fail($sformatf("KEY_HI read through a register reset gives %h", value));
      end
      begin
        @(posedge rp_req);
        #(REG_PERIOD * (0.2 + 0.6 * real'(test_random() % 100) / 100.0));
        pulse_reg_reset(4);
      end
    join
    host_hold = 1'b0;
    check_shadow();
    quiesce();
    check_status(0, 1, 0);

    // both resets in mid-traffic, with an apply open
    apply_job(test_key(), E4M3, 8'h7F, DATA_RANDOM, 0);
    ready_rate = 60;
    send_chunks(2, 90);
    core_wait(test_range(200, 500));
    key = test_key();
    write_job_registers(key, E4M3, 8'hFF);
    flushes = core_flushes + 1;
    fork
      reg_write(REG_APPLY, 32'h1);
      begin
        @(posedge rp_req);
        #(REG_PERIOD * 1.3);
        pulse_both_resets();
      end
      begin
        wait_flush(flushes);
        job_alt[tx_job] = 1'b1;
        job_alt_key[tx_job] = key;
        job_alt_format[tx_job] = E4M3;
      end
    join
    reset_shadow_model();
    ready_rate = 100;
    check_shadow();
    wait_pending_clear();
    send(8'hFF, CHUNK_FLITS, 100);
    quiesce();
    check_status(0, 1, 0);

    // core reset at each core cycle of an apply handshake, from a random state
    key = test_key();
    write_job_registers(key, E4M3, 8'hFF);
    applied = 0;
    for (int step = 0; step < 64; step++) begin
      send(8'(test_random()), test_range(1, 60), 70);
      ready_rate = test_range(20, 100);
      core_wait(test_range(10, 80));
      flushes = core_flushes + 1;
      fork
        reg_write(REG_APPLY, 32'h1);
        begin
          @(posedge rp_req);
          #(core_period * step + core_period * 0.05 + core_period * 0.9 * real'(test_random() % 100) / 100.0);
          pulse_core_reset(8);
        end
        begin
          wait_flush(flushes);
          job_alt[tx_job] = 1'b1;
          job_alt_key[tx_job] = key;
          job_alt_format[tx_job] = E4M3;
        end
      join
      ready_rate = 100;
      wait_pending_clear();
      send(8'hFF, CHUNK_FLITS, 100);
      quiesce();
      applied += job_format[tx_job] == E4M3;
    end
    $display("core reset during an apply: %0d of 64 applied the staged job", applied);
    check_status(0, 1, 0);
    check_shadow();

    // both resets at each reg_clk cycle of an apply handshake
    applied = 0;
    for (int step = 0; step < 8; step++) begin
      key = test_key();
      write_job_registers(key, E4M3, 8'hFF);
      send(8'(test_random()), test_range(1, 60), 70);
      core_wait(test_range(10, 80));
      flushes = core_flushes + 1;
      fork
        reg_write(REG_APPLY, 32'h1);
        begin
          @(posedge rp_req);
          #(REG_PERIOD * step + REG_PERIOD * 0.1 + REG_PERIOD * 0.8 * real'(test_random() % 100) / 100.0);
          pulse_both_resets();
        end
        begin
          wait_flush(flushes);
          job_alt[tx_job] = 1'b1;
          job_alt_key[tx_job] = key;
          job_alt_format[tx_job] = E4M3;
        end
      join
      reset_shadow_model();
      check_shadow();
      wait_pending_clear();
      send(8'hFF, CHUNK_FLITS, 100);
      quiesce();
      applied += job_format[tx_job] == E4M3;
    end
    $display("both resets during an apply: %0d of 8 applied the staged job", applied);
    check_status(0, 1, 0);
  endtask

  task automatic test_index_errors();
    apply_job(test_key(), BF16, 8'h7E, DATA_RANDOM, 0);
    add_bad_index(3, 10, 32'd88);
    add_bad_index(2, 100, 32'd800 + 32'h1000);
    add_bad_index(3, 300, 32'h1234_5678);
    add_bad_index(3, 301, 32'd2411);
    add_bad_index(4, 500, 32'd4000 | 32'h8000_0000);
    add_bad_index(5, 600, 32'd4792);
    add_bad_index(1, 767, 32'd0);
    send(8'h7E, CHUNK_FLITS, 100);
    quiesce();
    check_status(0, 1, 8'h0C);
    send(8'h7E, 2 * CHUNK_FLITS, 100);
    send(8'h01, 50, 100);
    send(8'h80, 300, 70);
    quiesce();
    check_status(0, 1, 8'hBF);

    apply_job(test_key(), E4M3, 8'hFF, DATA_RANDOM, 0);
    check_status(0, 1, 0);
    add_bad_index(6, 255, 32'd0);
    add_bad_index(7, 300, 32'd2400 + 32'h0040_0000);
    send_chunks(2, 100);
    quiesce();
    check_status(0, 1, 8'hC0);
    run_job(BF16, 8'hFF, DATA_RANDOM, 1, 100);
    check_status(0, 1, 0);
  endtask

  task automatic test_padding();
    // short job padded to a whole chunk
    apply_job(test_key(), BF16, 8'hFF, DATA_PADDED, 1000);
    send_chunks(1, 100);
    quiesce();
    run_job(E4M3, 8'hFF, DATA_RANDOM, 1, 100);

    // three chunks without port 7 and with port 6 lagging, then all ports
    apply_job(test_key(), BF16, 8'h7F, DATA_RANDOM, 0);
    send(8'h3F, 3 * CHUNK_FLITS, 100);
    send(8'h40, 3 * CHUNK_FLITS, 45);
    quiesce();
    run_job(BF16, 8'hFF, DATA_RANDOM, 1, 100);
    check_status(0, 1, 0);
  endtask

  task automatic test_latency();
    int job;
    latency_check = 1'b1;
    for (int f = 0; f < 2; f++) begin
      apply_job(test_key(), f == 1 ? E4M3 : BF16, 8'hFF, DATA_RANDOM, 0);
      job = tx_job;
      for (int c = 0; c < 4; c++) begin
        core_wait(30);
        @(negedge core_clk);
        tx_start = cycle + 4 + ((cycle + 4 + c) % 2);
        send_chunks(1, 100);
        quiesce();
      end
      report_latency(job, 4);
      for (int c = 0; c < 4; c++)
        if (job_latency[job][c] < 17 || job_latency[job][c] > 19)
          $display("note: latency %0d is outside the specification's 17 to 19", job_latency[job][c]);
      if (job_done_edge[job][0] % 2 == job_done_edge[job][1] % 2)
        fail("the latency chunks did not cover both read-slot alignments");
    end
    tx_start = 0;
    check_status(0, 1, 0);
  endtask

  task automatic test_random_jobs();
    logic format;
    logic [7:0] mask;
    int mode;
    for (int n = 0; n < 6; n++) begin
      format = test_random() % 2;
      mask = 8'(test_random());
      if (mask == 0)
        mask = 8'h10;
      if (n == 2)
        mask = 8'(1 << test_range(0, 7));
      mode = test_range(0, 2);
      apply_job(test_key(), format, mask, mode, 0);
      ready_rate = test_range(30, 100);
      for (int p = 0; p < 8; p++)
        if (mask[p])
          send(8'(1 << p), CHUNK_FLITS * 2, test_range(60, 100));
      quiesce();
    end
    ready_rate = 100;
    check_status(0, 1, 0);
  endtask

  // runs, each in its own process

  logic test_started = 1'b0;
  logic test_done = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "e4m3") begin
      test_e4m3();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "masks") begin
      test_masks();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "special") begin
      test_special();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apply_tail") begin
      test_apply_tail();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "index_errors") begin
      test_index_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "padding") begin
      test_padding();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random_jobs();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"workload", "backpressure", "e4m3", "masks", "special", "apply_tail", "registers", "resets", "index_errors", "padding", "latency", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

  // watchdog

  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    traffic_state = xorshift64(64'h9e37_79b9_7f4a_7c15 ^ {32'(seed), 32'(seed) * 32'h2545_f491});
    test_state = xorshift64(64'hc2b2_ae3d_27d4_eb4f ^ {32'(seed) * 32'h9e37_79b9, 32'(seed)});
    for (int i = 0; i < test_name.len(); i++)
      test_state = xorshift64(test_state ^ 64'(test_name[i]));
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

    start_bench();
    test_started = 1'b1;
    wait (test_done);
    quiesce();
    $display("test %s: %0d beats checked, %0d jobs, %0d cycles", test_name, beats_seen, job_count, cycle);
    finish_run();
  end

endmodule
