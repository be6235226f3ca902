module rse_egress (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         format,
  input  logic         apply,
  input  logic         res_valid,
  input  logic [127:0] res_data,
  input  logic         eg_ready,
  output logic         eg_valid,
  output logic [127:0] eg_data,
  output logic [31:0]  eg_index,
  output logic         eg_last,
  output logic [1:0]   steps_moved,
  output logic         busy
);

  // The tracker lets 24 steps be in flight up to the output stage. The fifo
  // grows only while the packer holds a full beat, so 23 entries hold them all.
  localparam int DEPTH = 23;

  logic             result_valid;
  logic [127:0]     result_data;
  logic             format_q;
  logic             restart;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [4:0]       fill;
  logic [127:0]     entry [DEPTH];
  logic             fifo_empty;
  logic             pack_take;
  logic             bypass;
  logic             push;
  logic             pop;
  logic             step_valid;
  logic [127:0]     head;
  logic [127:0]     step_data;
  logic [63:0]      step_bytes;
  logic             beat_done;
  logic             pack_valid;
  logic             pack_half;
  logic [127:0]     pack_data;
  logic [31:0]      pack_index;
  logic             pack_last;
  logic [31:0]      beat_index;
  logic             move;
  logic             skid_valid;
  logic [127:0]     skid_data;
  logic [31:0]      skid_index;
  logic             skid_last;
  logic             load;

  // result register
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= res_valid;
  end

  always_ff @(posedge core_clk) begin
    result_data <= res_data;
  end

  // job settings, which change only while the core is idle
  always_ff @(posedge core_clk) begin
    format_q <= format;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      restart <= 1'b0;
    else
      restart <= apply;
  end

  // fifo, passed through while empty
  assign fifo_empty = fill == 5'd0;
  assign pack_take = !pack_valid || !skid_valid;
  assign bypass = fifo_empty && pack_take;
  assign push = result_valid && !bypass;
  assign pop = pack_take && !fifo_empty;
  assign step_valid = result_valid || !fifo_empty;
  assign step_data = fifo_empty ? result_data : head;

  // one-hot pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fill <= 5'd0;
    end
    else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      fill <= fill + {4'd0, push} - {4'd0, pop};
    end
  end

  always_comb begin
    head = 128'd0;
    for (int i = 0; i < DEPTH; i++)
      head = head | (entry[i] & {128{read_select[i]}});
  end

  for (genvar i = 0; i < DEPTH; i++) begin : fifo_entry
    logic         entry_clk;
    logic [127:0] word;

    rse_icg u_gate (
      .clk         (core_clk),
      .enable      (push && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= result_data;
    end

    assign entry[i] = word;
  end

  // packer, lanes of the first E4M3 step in the low half
  for (genvar s = 0; s < 8; s++) begin : lane
    assign step_bytes[8*s +: 8] = step_data[16*s +: 8];
  end

  assign beat_done = step_valid && (!format_q || pack_half);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_half <= 1'b0;
      beat_index <= 32'd0;
    end
    else begin
      if (pack_take) begin
        pack_valid <= beat_done;
        if (step_valid && format_q)
          pack_half <= ~pack_half;
      end
      if (restart)
        beat_index <= 32'd0;
      else if (pack_take && beat_done)
        beat_index <= beat_index + (format_q ? 32'd16 : 32'd8);
    end
  end

  always_ff @(posedge core_clk) begin
    if (pack_take && step_valid) begin
      if (!format_q)
        pack_data <= step_data;
      else if (!pack_half)
        pack_data[63:0] <= step_bytes;
      else
        pack_data[127:64] <= step_bytes;
    end
    if (pack_take && beat_done) begin
      pack_index <= beat_index;
      pack_last <= format_q ? &beat_index[10:4] : &beat_index[10:3];
    end
  end

  // The packer and fifo move on registered state only. eg_ready selects
  // hold or load on the output flip-flops and sets the skid entry, nothing more.
  assign move = pack_valid && !skid_valid;
  assign load = !eg_valid || eg_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      eg_valid <= 1'b0;
    end
    else begin
      skid_valid <= !load && (skid_valid || pack_valid);
      if (load)
        eg_valid <= skid_valid || pack_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid_data <= pack_data;
      skid_index <= pack_index;
      skid_last <= pack_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      eg_data <= skid_valid ? skid_data : pack_data;
      eg_index <= skid_valid ? skid_index : pack_index;
      eg_last <= skid_valid ? skid_last : pack_last;
    end
  end

  // steps that reached the output stage, for the read limit and idle
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      steps_moved <= 2'd0;
    else
      steps_moved <= move ? (format_q ? 2'd2 : 2'd1) : 2'd0;
  end

  assign busy = eg_valid || skid_valid;

endmodule
