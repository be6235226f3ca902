module rse_slice_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,
  input  logic         rd_valid,
  input  logic [20:0]  rd_chunk,
  input  logic [6:0]   rd_word,
  input  logic [7:0]   cfg_mask,
  input  logic         cfg_format,
  input  logic [63:0]  cfg_key,
  input  logic [511:0] read_data,
  output logic         slot,
  output logic         read_enable,
  output logic [7:0]   read_addr,
  output logic         tree_valid,
  output logic [255:0] tree_data,
  output logic [31:0]  tree_index,
  output logic         format,
  output logic [63:0]  key
);

  logic         read_valid_q;
  logic [20:0]  read_chunk_q;
  logic [6:0]   read_word_q;
  logic         fire;
  logic         fire_clk;
  logic [27:0]  fire_index;
  logic         capture;
  logic         odd_pending;
  logic [7:0]   mask;
  logic [255:0] even_word;
  logic [255:0] odd_word;
  logic         hold_clk;
  logic [255:0] hold;
  logic         tree_load;
  logic         tree_clk;

  // slot bit, 0 writes and 1 reads
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= 1'b0;
    else
      slot <= ~slot;
  end

  // configuration
  always_ff @(posedge clk) begin
    mask <= cfg_mask;
    format <= cfg_format;
    key <= cfg_key;
  end

  // read address register
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= rd_valid;
  end

  always_ff @(posedge clk) begin
    read_chunk_q <= rd_chunk;
    read_word_q <= rd_word;
  end

  assign read_enable = read_valid_q;
  assign read_addr = {read_chunk_q[0], read_word_q};

  // read fire
  assign fire = slot & read_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      odd_pending <= 1'b0;
      tree_valid <= 1'b0;
    end
    else begin
      capture <= fire;
      odd_pending <= capture;
      tree_valid <= capture | odd_pending;
    end
  end

  // The address register can hold the next read by the capture edge, so
  // the index of the word read is kept from the fire.
  rse_icg u_fire_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (fire_clk)
  );

  always_ff @(posedge fire_clk) begin
    fire_index <= {read_chunk_q, read_word_q};
  end

  // absent contributors enter as negative zero
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      even_word[32*c +: 32] = mask[c] ? read_data[64*c +: 32] : 32'h8000_0000;
      odd_word[32*c +: 32] = mask[c] ? read_data[64*c+32 +: 32] : 32'h8000_0000;
    end
  end

  // read capture, even element now and odd one a cycle later
  rse_icg u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= odd_word;
  end

  assign tree_load = capture | odd_pending;

  rse_icg u_tree_gate (
    .clk         (clk),
    .enable      (tree_load),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_data <= capture ? even_word : hold;
    tree_index <= {fire_index, odd_pending, slice_id};
  end

endmodule
