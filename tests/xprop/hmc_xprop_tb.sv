// Four-state check that no control output of an hmc netlist is unknown after reset.
`timescale 1ns/1ps
module hmc_xprop_tb;

  localparam int CYCLES = 700;    // past the 512-cycle sweep after reset

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_phase = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [7:0] scan_out;
  logic s_pix_tready;
  logic m_ver_tvalid;
  logic m_ver_tlast;
  logic [63:0] m_ver_tdata;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic phase_summed;
  int errors = 0;
  int checked = 0;
  int unknown_data = 0;
  bit skip_reset;

  hmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_phase(axil_phase),
    .axil_rst_n(axil_rst_n),
    .s_pix_tvalid(1'b0),
    .s_pix_tready(s_pix_tready),
    .s_pix_tdata('0),
    .s_pix_tuser('0),
    .s_pix_tlast(1'b0),
    .m_ver_tvalid(m_ver_tvalid),
    .m_ver_tready(1'b1),
    .m_ver_tdata(m_ver_tdata),
    .m_ver_tlast(m_ver_tlast),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr('0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .phase_summed(phase_summed),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #4.1665 clk = ~clk;

  always @(posedge clk) begin
    axil_phase <= ~axil_phase;
  end

  // OUTPUTS
  // Only the control outputs decide the result. Unknown data outputs are
  // counted and printed for the record.
  task automatic check_outputs(input int cycle);
    logic [17:0] controls;
    logic [99:0] data;
    controls = {s_pix_tready, m_ver_tvalid, m_ver_tlast, s_axil_awready, s_axil_wready,
                s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, phase_summed, scan_out};
    data = {m_ver_tdata, s_axil_rdata, s_axil_bresp, s_axil_rresp};
    checked++;
    if ($isunknown(data)) begin
      unknown_data++;
    end
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 5) begin
        $display("XPROP unknown control output in cycle %0d: %b", cycle, controls);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    // +skip_reset holds both resets inactive from the start, so the check must fail
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end
    $display("XPROP %0d cycles checked, data outputs unknown in %0d", checked, unknown_data);
    if (errors == 0 && checked == CYCLES) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
