module otaru_rse (
  input  logic          core_clk,
  input  logic          reg_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,
  input  logic [7:0]    ig_valid,
  input  logic [255:0]  ig_index,
  input  logic [2047:0] ig_data,
  output logic [7:0]    ig_credit,
  output logic          eg_valid,
  output logic [127:0]  eg_data,
  output logic [31:0]   eg_index,
  output logic          eg_last,
  input  logic          eg_ready,
  input  logic          rp_req,
  input  logic          rp_write,
  input  logic [3:0]    rp_addr,
  input  logic [31:0]   rp_wdata,
  output logic          rp_ack,
  output logic [31:0]   rp_rdata,
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  logic          core_reset_n;
  logic          reg_reset_n;
  logic          reg_reset_core_n;
  logic [7:0]    slice_reset_n;
  logic [7:0]    lane_valid;
  logic [71:0]   lane_pos;
  logic [7:0]    lane_buffer;
  logic [2047:0] lane_data;
  logic [7:0]    dropped;
  logic          flit_present;
  logic [7:0]    error;
  logic          rd_valid;
  logic [20:0]   rd_chunk;
  logic [6:0]    rd_word;
  logic          idle_q;
  logic [72:0]   staging;
  logic          staged;
  logic          pending;
  logic          apply;
  logic          apply_q;
  logic [63:0]   key;
  logic          format;
  logic [7:0]    mask;
  logic          res_valid;
  logic [127:0]  res_data;
  logic [1:0]    steps_moved;
  logic          egress_busy;

  // reset entry
  rse_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  rse_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_reset_n)
  );

  // register reset as seen by the core side of the apply handshake
  rse_reset_sync u_reg_reset_core (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_reset_core_n)
  );

  // One register per slice, placed beside it, gives the reset net across the
  // die a whole cycle. keep stops synthesis from merging the eight into one.
  for (genvar s = 0; s < 8; s++) begin : slice_reset
    (* keep *) logic reset_n;

    always_ff @(posedge core_clk) begin
      reset_n <= core_reset_n;
    end

    assign slice_reset_n[s] = reset_n;
  end

  // ingress and lane split
  rse_ingress u_ingress (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .ig_valid     (ig_valid),
    .ig_index     (ig_index),
    .ig_data      (ig_data),
    .mask         (mask),
    .apply        (apply),
    .lane_valid   (lane_valid),
    .lane_pos     (lane_pos),
    .lane_buffer  (lane_buffer),
    .lane_data    (lane_data),
    .dropped      (dropped),
    .flit_present (flit_present),
    .error        (error)
  );

  // chunk tracking, reads, credits and the applied job
  rse_tracker u_tracker (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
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

  // register port and staging copy
  rse_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .reg_rst_n_core (reg_reset_core_n),
    .pending        (pending),
    .idle_status    (idle_q),
    .error          (error),
    .staging        (staging),
    .staged         (staged)
  );

  // slices
  rse_slice u_slice_0 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[0]),
    .slice_id   (3'd0),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[255:0]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (res_valid),
    .res_data   (res_data[15:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rse_slice u_slice_1 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[1]),
    .slice_id   (3'd1),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[511:256]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (),
    .res_data   (res_data[31:16]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rse_slice u_slice_2 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[2]),
    .slice_id   (3'd2),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[767:512]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (),
    .res_data   (res_data[47:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rse_slice u_slice_3 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[3]),
    .slice_id   (3'd3),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[1023:768]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (),
    .res_data   (res_data[63:48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  rse_slice u_slice_4 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[4]),
    .slice_id   (3'd4),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[1279:1024]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (),
    .res_data   (res_data[79:64]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  rse_slice u_slice_5 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[5]),
    .slice_id   (3'd5),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[1535:1280]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (),
    .res_data   (res_data[95:80]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  rse_slice u_slice_6 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[6]),
    .slice_id   (3'd6),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[1791:1536]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (),
    .res_data   (res_data[111:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  rse_slice u_slice_7 (
    .core_clk   (core_clk),
    .rst_n      (slice_reset_n[7]),
    .slice_id   (3'd7),
    .in_valid   (lane_valid),
    .in_pos     (lane_pos),
    .in_data    (lane_data[2047:1792]),
    .rd_valid   (rd_valid),
    .rd_chunk   (rd_chunk),
    .rd_word    (rd_word),
    .cfg_mask   (mask),
    .cfg_format (format),
    .cfg_key    (key),
    .res_valid  (),
    .res_data   (res_data[127:112]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // result buffer, packer and egress registers
  // Every slice presents a step in the same cycle, so slice 0's valid serves for all.
  rse_egress u_egress (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .format      (format),
    .apply       (apply_q),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .eg_ready    (eg_ready),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_index    (eg_index),
    .eg_last     (eg_last),
    .steps_moved (steps_moved),
    .busy        (egress_busy)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[39:32] = 8'h00;

endmodule
