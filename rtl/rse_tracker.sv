module rse_tracker (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [72:0] staging,
  input  logic        staged,
  input  logic [7:0]  lane_valid,
  input  logic [7:0]  lane_buffer,
  input  logic [7:0]  dropped,
  input  logic        flit_present,
  input  logic [1:0]  steps_moved,
  input  logic        egress_busy,
  output logic        rd_valid,
  output logic [20:0] rd_chunk,
  output logic [6:0]  rd_word,
  output logic [7:0]  ig_credit,
  output logic        pending,
  output logic        apply,
  output logic        apply_q,
  output logic [63:0] key,
  output logic        format,
  output logic [7:0]  mask,
  output logic        idle_q
);

  // steps allowed between read issue and the egress output stage
  localparam int STEP_LIMIT = 24;

  logic        fill_buffer;
  logic [7:0]  full;
  logic [7:0]  partial;
  logic        complete;
  logic [1:0]  ready_count;
  logic        issue;
  logic        last_word;
  logic        read_hold;
  logic [20:0] read_chunk;
  logic [6:0]  read_word;
  logic [4:0]  steps;
  logic [1:0]  moved_seen;
  logic        busy_seen;
  logic        idle;

  // flit counts and credits of each port
  for (genvar p = 0; p < 8; p++) begin : port
    logic [8:0] count_0;
    logic [8:0] count_1;
    logic [9:0] credits;
    logic [1:0] returned;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count_0 <= 9'd0;
        count_1 <= 9'd0;
      end
      else begin
        count_0 <= (complete && !fill_buffer ? 9'd0 : count_0) + {8'd0, lane_valid[p] && !lane_buffer[p]};
        count_1 <= (complete && fill_buffer ? 9'd0 : count_1) + {8'd0, lane_valid[p] && lane_buffer[p]};
      end
    end

    // A count never passes 256, so bit 8 alone marks a full buffer.
    assign full[p] = fill_buffer ? count_1[8] : count_0[8];
    assign partial[p] = |{count_0, count_1};

    // two credits per word read, one per dropped flit
    assign returned = {issue && mask[p], dropped[p]};

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credits <= 10'd512;
        ig_credit[p] <= 1'b0;
      end
      else begin
        credits <= credits - {9'd0, credits != 10'd0} + {8'd0, returned};
        ig_credit[p] <= credits != 10'd0;
      end
    end
  end

  // chunk completion
  assign complete = (mask != 8'h00) && ((full | ~mask) == 8'hFF) && (ready_count != 2'd2);

  // read sequencer, one word every two cycles while the result buffer has room
  assign issue = (ready_count != 2'd0) && !read_hold && (steps <= 5'(STEP_LIMIT - 2));
  assign last_word = issue && (read_word == 7'd127);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      read_hold <= 1'b0;
    end
    else if (issue) begin
      rd_valid <= 1'b1;
      read_hold <= 1'b1;
    end
    else if (read_hold) begin
      read_hold <= 1'b0;
    end
    else begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      rd_chunk <= read_chunk;
      rd_word <= read_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || apply) begin
      fill_buffer <= 1'b0;
      read_chunk <= 21'd0;
      read_word <= 7'd0;
    end
    else begin
      if (complete)
        fill_buffer <= ~fill_buffer;
      if (issue)
        read_word <= read_word + 7'd1;
      if (last_word)
        read_chunk <= read_chunk + 21'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      ready_count <= 2'd0;
    else
      ready_count <= ready_count + {1'b0, complete} - {1'b0, last_word};
  end

  // steps read and not yet moved to the egress output stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      moved_seen <= 2'd0;
      busy_seen <= 1'b0;
      steps <= 5'd0;
    end
    else begin
      moved_seen <= steps_moved;
      busy_seen <= egress_busy;
      steps <= steps + {2'd0, issue, 1'b0} - {3'd0, moved_seen};
    end
  end

  // The core is idle with no flit in the ingress registers, no partial or
  // unread chunk and no step short of the egress output stage or in it.
  assign idle = !flit_present && (partial == 8'h00) && (ready_count == 2'd0) && !rd_valid && (steps == 5'd0) && !busy_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      idle_q <= 1'b0;
    else
      idle_q <= idle;
  end

  // Apply at idle. The decision sits here beside the state that it resets, so
  // only registers cross the die: the staging copy in and the job out.
  assign apply = pending && idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      apply_q <= 1'b0;
    end
    else begin
      pending <= staged || (pending && !apply);
      apply_q <= apply;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      key <= 64'd0;
      format <= 1'b0;
      mask <= 8'hFF;
    end
    else if (apply) begin
      {key, format, mask} <= staging;
    end
  end

endmodule
