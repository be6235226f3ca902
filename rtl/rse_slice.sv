module rse_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic [7:0]   in_valid,
  input  logic [71:0]  in_pos,
  input  logic [255:0] in_data,
  input  logic         rd_valid,
  input  logic [20:0]  rd_chunk,
  input  logic [6:0]   rd_word,
  input  logic [7:0]   cfg_mask,
  input  logic         cfg_format,
  input  logic [63:0]  cfg_key,
  output logic         res_valid,
  output logic [15:0]  res_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         slot;
  logic [7:0]   write_valid;
  logic [63:0]  write_addr;
  logic [511:0] write_data;
  logic         read_enable;
  logic [7:0]   read_addr;
  logic [511:0] read_data;
  logic [7:0]   sram_ce;
  logic [7:0]   sram_we;
  logic [63:0]  sram_addr;
  logic         tree_valid;
  logic [255:0] tree_data;
  logic [31:0]  tree_index;
  logic         format;
  logic [63:0]  key;
  logic         sum_valid;
  logic [31:0]  sum;
  logic [31:0]  random;

  // lane writes and memory pins
  for (genvar c = 0; c < 8; c++) begin : lane
    rse_lane_write u_write (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slot        (slot),
      .in_valid    (in_valid[c]),
      .in_pos      (in_pos[9*c +: 9]),
      .in_data     (in_data[32*c +: 32]),
      .write_valid (write_valid[c]),
      .write_addr  (write_addr[8*c +: 8]),
      .write_data  (write_data[64*c +: 64])
    );

    assign sram_ce[c] = slot ? read_enable : write_valid[c];
    assign sram_we[c] = ~slot & write_valid[c];
    assign sram_addr[8*c +: 8] = slot ? read_addr : write_addr[8*c +: 8];
  end

  // one memory per contributor
  rse_sram u_sram_0 (
    .clk   (core_clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[7:0]),
    .wdata (write_data[63:0]),
    .rdata (read_data[63:0])
  );

  rse_sram u_sram_1 (
    .clk   (core_clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[15:8]),
    .wdata (write_data[127:64]),
    .rdata (read_data[127:64])
  );

  rse_sram u_sram_2 (
    .clk   (core_clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[23:16]),
    .wdata (write_data[191:128]),
    .rdata (read_data[191:128])
  );

  rse_sram u_sram_3 (
    .clk   (core_clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[31:24]),
    .wdata (write_data[255:192]),
    .rdata (read_data[255:192])
  );

  rse_sram u_sram_4 (
    .clk   (core_clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[39:32]),
    .wdata (write_data[319:256]),
    .rdata (read_data[319:256])
  );

  rse_sram u_sram_5 (
    .clk   (core_clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[47:40]),
    .wdata (write_data[383:320]),
    .rdata (read_data[383:320])
  );

  rse_sram u_sram_6 (
    .clk   (core_clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[55:48]),
    .wdata (write_data[447:384]),
    .rdata (read_data[447:384])
  );

  rse_sram u_sram_7 (
    .clk   (core_clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[63:56]),
    .wdata (write_data[511:448]),
    .rdata (read_data[511:448])
  );

  // read sequencing and capture
  rse_slice_ctrl u_ctrl (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .rd_valid    (rd_valid),
    .rd_chunk    (rd_chunk),
    .rd_word     (rd_word),
    .cfg_mask    (cfg_mask),
    .cfg_format  (cfg_format),
    .cfg_key     (cfg_key),
    .read_data   (read_data),
    .slot        (slot),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .tree_valid  (tree_valid),
    .tree_data   (tree_data),
    .tree_index  (tree_index),
    .format      (format),
    .key         (key)
  );

  // sum, random word and rounding
  rse_add_tree u_tree (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (tree_valid),
    .in_data   (tree_data),
    .out_valid (sum_valid),
    .out_sum   (sum)
  );

  rse_prng u_prng (
    .clk        (core_clk),
    .in_index   (tree_index),
    .key        (key),
    .out_random (random)
  );

  rse_round u_round (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .in_sum    (sum),
    .in_random (random),
    .format    (format),
    .out_valid (res_valid),
    .out_data  (res_data)
  );

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
