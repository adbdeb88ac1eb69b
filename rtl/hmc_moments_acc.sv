// Accumulator in short limbs, with the carries between the limbs registered.
module hmc_moments_acc #(
  parameter int WIDTH = 48,
  parameter int LIMB = 16,
  parameter int TERMS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        restart,   // drop the held value and its carries
  input  logic                        shift,     // double the held value
  input  logic [TERMS*WIDTH-1:0]       terms,
  input  logic [1:0]                  carry_in,
  output logic [WIDTH-1:0]            value,
  output logic [WIDTH-1:0]            carries    // pending carries at their limb positions
);

  localparam int LIMBS = (WIDTH + LIMB - 1) / LIMB;
  localparam int CARRY_WIDTH = $clog2(TERMS + 2);

  // LIMB SUMS
  logic [WIDTH-1:0]                  next_value;
  logic [WIDTH-1:0]                  next_carries;
  logic [LIMBS-2:0][CARRY_WIDTH-1:0] carry_out;

  for (genvar limb = 0; limb < LIMBS; limb++) begin : g_limb
    localparam int LOW = limb * LIMB;
    localparam int SIZE = WIDTH - LOW < LIMB ? WIDTH - LOW : LIMB;
    localparam int SUM_WIDTH = limb == LIMBS - 1 ? SIZE : SIZE + CARRY_WIDTH;

    logic [SUM_WIDTH-1:0] sum;

    always_comb begin
      sum = restart ? '0 : SUM_WIDTH'(value[LOW +: SIZE]);
      if (limb == 0)
        sum = sum + SUM_WIDTH'(carry_in);
      else if (!restart)
        sum = sum + SUM_WIDTH'(carries[LOW +: CARRY_WIDTH]);
      for (int term = 0; term < TERMS; term++)
        sum = sum + SUM_WIDTH'(terms[term*WIDTH+LOW +: SIZE]);
    end

    assign next_value[LOW +: SIZE] = sum[SIZE-1:0];
    if (limb < LIMBS - 1) begin : g_carry
      assign carry_out[limb] = sum[SIZE +: CARRY_WIDTH];
    end
  end

  always_comb begin
    next_carries = '0;
    for (int limb = 1; limb < LIMBS; limb++)
      next_carries[limb*LIMB +: CARRY_WIDTH] = carry_out[limb-1];
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      carries <= '0;
    end else if (clear) begin
      value <= '0;
      carries <= '0;
    end else if (shift) begin
      value <= {value[WIDTH-2:0], 1'b0};
    end else begin
      value <= next_value;
      carries <= next_carries;
    end
  end

  // A shift of an unsettled value would lose the carries.
  assert property (@(posedge clk) disable iff (!rst_n) !(shift && carries != '0));

endmodule
