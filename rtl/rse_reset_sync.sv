module rse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  // Both edges of the pin pass through the two flip-flops, because no
  // ASAP7 scan flip-flop has an asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    rst_n_out <= first_stage;
  end

endmodule
