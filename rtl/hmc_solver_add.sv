// Kogge-Stone adder for the solver's wide sums.
module hmc_solver_add #(
  parameter int WIDTH = 64,
  parameter bit CUT = 1'b0               // keep every second level from logic restructuring
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Written out as a prefix tree. Technology mapping still folded the
  // accumulator's tree back into a ripple chain, so CUT keeps every second
  // level as a boundary it cannot map across.
  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] half;

  assign half = a ^ b;
  assign generate_bit[0] = (a & b) | {{(WIDTH-1){1'b0}}, half[0] & carry_in};
  assign propagate_bit[0] = half;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    logic [WIDTH-1:0] g_next;
    logic [WIDTH-1:0] p_next;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign g_next[i] = generate_bit[level][i] | (propagate_bit[level][i] & generate_bit[level][i-SPAN]);
        assign p_next[i] = propagate_bit[level][i] & propagate_bit[level][i-SPAN];
      end else begin : g_pass
        assign g_next[i] = generate_bit[level][i];
        assign p_next[i] = propagate_bit[level][i];
      end
    end

    if (CUT && level % 2 == 1) begin : g_cut
      (* keep *) logic [WIDTH-1:0] g_kept;
      (* keep *) logic [WIDTH-1:0] p_kept;
      assign g_kept = g_next;
      assign p_kept = p_next;
      assign generate_bit[level+1] = g_kept;
      assign propagate_bit[level+1] = p_kept;
    end else begin : g_free
      assign generate_bit[level+1] = g_next;
      assign propagate_bit[level+1] = p_next;
    end
  end

  assign sum = half ^ {generate_bit[LEVELS][WIDTH-2:0], carry_in};

endmodule
