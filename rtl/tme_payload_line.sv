// Clock-gated delay line that carries payload beats from the west capture to the aligner.
module tme_payload_line #(
  parameter int STAGES = 11
) (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [255:0] out_data
);

  logic stage_enable;

  // The enable is forced on in reset so that the valid bits clear.
  assign stage_enable = advance | !core_reset_n;

  // STAGES
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic         stage_clk;
    logic         prior_valid;
    logic         prior_first;
    logic         prior_last;
    logic [255:0] prior_data;
    logic         valid;
    logic         first;
    logic         last;
    logic [255:0] data;

    if (s == 0) begin : g_head
      assign prior_valid = in_valid;
      assign prior_first = in_first;
      assign prior_last  = in_last;
      assign prior_data  = in_data;
    end else begin : g_body
      assign prior_valid = g_stage[s-1].valid;
      assign prior_first = g_stage[s-1].first;
      assign prior_last  = g_stage[s-1].last;
      assign prior_data  = g_stage[s-1].data;
    end

    tme_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!core_reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= prior_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      first <= prior_first;
      last  <= prior_last;
      data  <= prior_data;
    end
  end

  assign out_valid = g_stage[STAGES-1].valid;
  assign out_first = g_stage[STAGES-1].first;
  assign out_last  = g_stage[STAGES-1].last;
  assign out_data  = g_stage[STAGES-1].data;

endmodule
