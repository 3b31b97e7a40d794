// Parallel-prefix adder whose carry levels stay separate through synthesis.
module tme_prefix_adder #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int Levels = $clog2(WIDTH);

  // The generate bits of every level are kept as nets. Left to itself, ABC
  // once rebuilt the landing address's tree as a chain of 24 gates behind the
  // descriptor read, 127 ps short at placement (run route-20).
  (* keep *)
  logic [Levels:0][WIDTH-1:0] generate_bits;
  logic [Levels:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < Levels; level++) begin : g_level
    localparam int Distance = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= Distance) begin : g_combine
        assign generate_bits[level+1][i]  = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-Distance]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-Distance];
      end else begin : g_pass
        assign generate_bits[level+1][i]  = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[Levels][WIDTH-2:0], 1'b0};

endmodule
