// Kogge-Stone adder for the solver's wide sums.
module hmc_solver_add #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Written out as a prefix tree, since synthesis otherwise keeps these
  // sums as ripple chains of 100 gates and more.
  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] half;

  assign half = a ^ b;
  assign generate_bit[0] = (a & b) | {{(WIDTH-1){1'b0}}, half[0] & carry_in};
  assign propagate_bit[0] = half;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bit[level+1][i] = generate_bit[level][i]
                                          | (propagate_bit[level][i] & generate_bit[level][i-SPAN]);
        assign propagate_bit[level+1][i] = propagate_bit[level][i] & propagate_bit[level][i-SPAN];
      end else begin : g_pass
        assign generate_bit[level+1][i] = generate_bit[level][i];
        assign propagate_bit[level+1][i] = propagate_bit[level][i];
      end
    end
  end

  assign sum = half ^ {generate_bit[LEVELS][WIDTH-2:0], carry_in};

endmodule
