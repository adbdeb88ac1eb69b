// Scan shift of every chain of an hmc netlist with a pseudo-random pattern.
`timescale 1ns/1ps
module hmc_scan_tb;

  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * LONGEST + 16;    // fill every chain, then unload it fully
  localparam real HALF_PERIOD = 20.0;          // 25 MHz shift clock

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  bit pattern [CHAINS][SHIFTS];
  int seed = 1;
  int checked = 0;
  int errors = 0;

  hmc dut (
    .clk(clk),
    .rst_n(1'b1),
    .axil_phase(1'b0),
    .axil_rst_n(1'b1),
    .s_pix_tvalid(1'b0),
    .s_pix_tready(),
    .s_pix_tdata('0),
    .s_pix_tuser('0),
    .s_pix_tlast(1'b0),
    .m_ver_tvalid(),
    .m_ver_tready(1'b0),
    .m_ver_tdata(),
    .m_ver_tlast(),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr('0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .irq(),
    .phase_summed(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  always #(HALF_PERIOD) clk = ~clk;

  // PATTERN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = $random(seed) & 1;
      end
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge. After k rising
  // edges a chain of length L shows the bit it took at edge k - L + 1.
  initial begin
    for (int edges = 0; edges <= SHIFTS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= chain_length(chain)) begin
          logic expected;
          expected = pattern[chain][edges - chain_length(chain)] ^ chain_inverted(chain);
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN chain %0d, shift %0d: scan_out %b, expected %b",
                       chain, edges, scan_out[chain], expected);
            end
          end
        end
        if (edges < SHIFTS) begin
          scan_in[chain] = pattern[chain][edges];
        end
      end
    end

    $display("SCAN shift: %0d clocks, %0d bits checked, %0d wrong", SHIFTS, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("SCAN bench PASS");
    end else begin
      $display("SCAN bench FAIL");
    end
    $finish;
  end

endmodule
