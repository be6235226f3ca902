module rse_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [3:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n_core,
  input  logic        pending,
  input  logic        idle_status,
  input  logic [7:0]  error,
  output logic [72:0] staging,
  output logic        staged
);

  localparam logic [3:0] KEY_LO = 4'd0;
  localparam logic [3:0] KEY_HI = 4'd1;
  localparam logic [3:0] FORMAT = 4'd2;
  localparam logic [3:0] MASK = 4'd3;
  localparam logic [3:0] APPLY = 4'd4;
  localparam logic [3:0] STATUS = 4'd5;

  logic        reset_stage_1;
  logic        reset_stage_2;
  logic        in_reset;
  logic [31:0] shadow_key_lo;
  logic [31:0] shadow_key_hi;
  logic        shadow_format;
  logic [7:0]  shadow_mask;
  logic        apply_request;
  logic        apply_flag;
  logic        ack_sync;
  logic        apply_open;
  logic        held;
  logic        serve;
  logic        write;
  logic        pending_read;
  logic [31:0] read_value;
  logic        pending_sync;
  logic        idle_sync;
  logic [7:0]  error_sync;
  logic        request_sync;
  logic        handshake_rst_n;
  logic        core_ack;
  logic        copy;

  // The request clears at once and the shadow two cycles later, so a copy
  // that the core started just before the reset still reads stable values.
  always_ff @(posedge reg_clk) begin
    reset_stage_1 <= reg_rst_n;
    reset_stage_2 <= reset_stage_1;
  end

  assign in_reset = !reg_rst_n || !reset_stage_1 || !reset_stage_2;

  // register port handshake
  assign apply_open = apply_request || ack_sync;
  assign held = rp_write && (rp_addr <= APPLY) && apply_open;
  assign serve = rp_req && !rp_ack && !held;
  assign write = serve && rp_write;

  always_ff @(posedge reg_clk) begin
    if (in_reset) begin
      rp_ack <= 1'b0;
      rp_rdata <= 32'd0;
    end
    else if (serve) begin
      rp_ack <= 1'b1;
      rp_rdata <= rp_write ? 32'd0 : read_value;
    end
    else if (!rp_req) begin
      rp_ack <= 1'b0;
      rp_rdata <= 32'd0;
    end
  end

  // read data
  assign pending_read = apply_flag || pending_sync;

  always_comb begin
    case (rp_addr)
      KEY_LO:  read_value = shadow_key_lo;
      KEY_HI:  read_value = shadow_key_hi;
      FORMAT:  read_value = {31'd0, shadow_format};
      MASK:    read_value = {24'd0, shadow_mask};
      APPLY:   read_value = {31'd0, pending_read};
      STATUS:  read_value = {16'd0, error_sync, 6'd0, idle_sync, pending_read};
      default: read_value = 32'd0;
    endcase
  end

  // shadow registers
  always_ff @(posedge reg_clk) begin
    if (!reset_stage_2) begin
      shadow_key_lo <= 32'd0;
      shadow_key_hi <= 32'd0;
      shadow_format <= 1'b0;
      shadow_mask <= 8'hFF;
    end
    else if (write) begin
      if (rp_addr == KEY_LO)
        shadow_key_lo <= rp_wdata;
      if (rp_addr == KEY_HI)
        shadow_key_hi <= rp_wdata;
      if (rp_addr == FORMAT)
        shadow_format <= rp_wdata[0];
      if (rp_addr == MASK)
        shadow_mask <= rp_wdata[7:0];
    end
  end

  // apply request, open until the acknowledge is seen low again
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      apply_request <= 1'b0;
      apply_flag <= 1'b0;
    end
    else if (write && rp_addr == APPLY && rp_wdata[0]) begin
      apply_request <= 1'b1;
      apply_flag <= 1'b1;
    end
    else begin
      if (ack_sync)
        apply_request <= 1'b0;
      if (!apply_request && !ack_sync)
        apply_flag <= 1'b0;
    end
  end

  // crossings into reg_clk
  rse_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  rse_sync #(.WIDTH(10)) u_status_sync (
    .clk (reg_clk),
    .d   ({error, idle_status, pending}),
    .q   ({error_sync, idle_sync, pending_sync})
  );

  // core side: copy into staging and acknowledge
  rse_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (apply_request),
    .q   (request_sync)
  );

  assign copy = handshake_rst_n && request_sync && !core_ack;

  always_ff @(posedge core_clk) begin
    if (copy)
      staging <= {shadow_key_hi, shadow_key_lo, shadow_format, shadow_mask};
  end

  // The core side also stays in reset while the register reset is asserted,
  // because a request flip-flop that the register reset has not cleared yet
  // could otherwise stage a random shadow when both resets start together.
  assign handshake_rst_n = core_rst_n && reg_rst_n_core;

  // staged marks the new copy for the tracker one edge later
  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      core_ack <= 1'b0;
      staged <= 1'b0;
    end
    else begin
      if (copy)
        core_ack <= 1'b1;
      else if (!request_sync)
        core_ack <= 1'b0;
      staged <= copy;
    end
  end

endmodule
