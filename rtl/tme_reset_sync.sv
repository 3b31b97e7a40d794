// Reset synchronizer that asserts at once and releases on the second clock edge.
module tme_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      reset_out_n   <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      reset_out_n   <= first_stage_n;
    end
  end

endmodule
