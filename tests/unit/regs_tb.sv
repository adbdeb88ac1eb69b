// Register map, interrupt status and reference window through the AXI4-Lite slave.
module regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic axil_phase = 1'b0;
  logic clk_axil;

  always #5 clk = !clk;

  always @(posedge clk)
    axil_phase <= !axil_phase;

  hmc_clock_gate u_axil_gate (
    .clk(clk), .enable(axil_phase), .test_enable(1'b0), .gated_clk(clk_axil)
  );

  // AXI4-LITE
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;

  logic        reg_req;
  logic        reg_write;
  logic [12:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        core_ready;
  logic        irq_pending;

  hmc_axil u_axil (
    .clk_axil(clk_axil), .rst_n(axil_rst_n), .*
  );

  // CORE SIDE
  logic        run;
  logic [11:0] ratio1_cfg;
  logic [11:0] ratio2_cfg;
  logic [15:0] vscale_cfg;
  logic        ref_free = 1'b0;
  logic        solver_busy = 1'b0;
  logic        sweep_busy = 1'b0;
  logic        discarding = 1'b1;
  logic        field_done = 1'b0;
  logic        field_close = 1'b0;
  logic [1:0]  drop_count = '0;
  logic        frame_error;
  logic        frame_error_pulse = 1'b0;
  logic        frame_error_on_clear = 1'b0;

  assign frame_error = frame_error_pulse || frame_error_on_clear;
  logic        ref_req;
  logic        ref_write;
  logic [8:0]  ref_addr;
  logic [63:0] ref_wdata;
  logic        ref_ack = 1'b0;
  logic [63:0] ref_rdata = '0;

  hmc_regs #(.LANES(3)) u_regs (.*);

  // REFERENCE BANK
  // Each request is served after a random wait, as behind the solver's priority.
  logic [63:0] bank [512];
  int          bank_writes = 0;

  initial begin
    for (int index = 0; index < 512; index++)
      bank[index] = '0;
    forever begin
      @(negedge clk);
      ref_ack = 1'b0;
      if (ref_req) begin
        repeat ($urandom_range(6)) @(negedge clk);
        if (ref_write) begin
          bank[ref_addr] = ref_wdata;
          bank_writes++;
        end else begin
          ref_rdata = bank[ref_addr];
        end
        ref_ack = 1'b1;
        @(negedge clk);
        ref_ack = 1'b0;
        ref_rdata = {$urandom, $urandom};
      end
    end
  end

  // A pending event lands in the very cycle the core takes an IRQ_STATUS write.
  logic [3:0] event_on_clear = '0;

  always @(negedge clk) begin
    frame_error_on_clear = 1'b0;
    if (event_on_clear != '0 && reg_req && reg_write && !reg_ack && !ref_req
        && reg_addr[12:2] == 11'h003) begin
      frame_error_on_clear = event_on_clear[3];
      event_on_clear = '0;
    end
  end

  // HOST
  int errors = 0;
  int checks = 0;
  bit break_check = 1'b0;

  task automatic write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe,
                       output logic [1:0] response);
    @(posedge clk_axil);
    #1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b1;
    fork
      begin
        do @(posedge clk_axil); while (!s_axil_awready);
        #1 s_axil_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_axil); while (!s_axil_wready);
        #1 s_axil_wvalid = 1'b0;
      end
    join
    while (!s_axil_bvalid) @(posedge clk_axil);
    response = s_axil_bresp;
    @(posedge clk_axil);
    #1 s_axil_bready = 1'b0;
  endtask

  task automatic read(logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_axil);
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    do @(posedge clk_axil); while (!s_axil_arready);
    #1 s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(posedge clk_axil);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(posedge clk_axil);
    #1 s_axil_rready = 1'b0;
  endtask

  task automatic expect_value(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("%s: got %h, expected %h", what, got, want);
    end
  endtask

  task automatic expect_read(logic [12:0] address, logic [31:0] want, logic [1:0] want_response = 2'b00);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    expect_value($sformatf("read %h", address), data, want);
    expect_value($sformatf("read %h response", address), response, want_response);
  endtask

  task automatic expect_write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] want_response);
    logic [1:0] response;
    write(address, data, strobe, response);
    expect_value($sformatf("write %h response", address), response, want_response);
  endtask

  task automatic pulse(ref logic signal_, input int count);
    repeat (count) begin
      @(negedge clk);
      signal_ = 1'b1;
      @(negedge clk);
      signal_ = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] ratio;
    logic [63:0] entry;
    if ($test$plusargs("break"))
      break_check = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // REGISTER MAP
    expect_read(13'h000, break_check ? 32'h484D_4300 : 32'h484D_4301);
    expect_read(13'h008, 32'h8);
    expect_write(13'h004, 32'h1, 4'hF, 2'b00);
    expect_read(13'h004, 32'h1);
    expect_write(13'h004, 32'h0, 4'hE, 2'b00);
    expect_read(13'h004, 32'h1);
    ratio = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] data;
      logic [3:0] strobe;
      logic [31:0] byte_mask;
      data = $urandom;
      strobe = 4'($urandom);
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      expect_write(13'h014, data, strobe, 2'b00);
      ratio = ((ratio & ~byte_mask) | (data & byte_mask)) & 32'hFFF;
      expect_read(13'h014, ratio);
    end
    expect_write(13'h018, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_read(13'h018, 32'hFFF);
    expect_write(13'h01C, 32'hFFFF_1234, 4'hF, 2'b00);
    expect_read(13'h01C, 32'h1234);
    expect_value("ratio2_cfg", ratio2_cfg, 12'hFFF);
    expect_value("vscale_cfg", vscale_cfg, 16'h1234);
    expect_write(13'h0FC, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_read(13'h0FC, 32'h0);
    expect_read(13'h020 | 13'h3, 32'h0);

    // COUNTERS
    pulse(field_close, 3);
    pulse(field_done, 2);
    expect_read(13'h020, 32'd3);
    @(negedge clk);
    drop_count = 2'd3;
    repeat (3) @(negedge clk);
    drop_count = 2'd1;
    @(negedge clk);
    drop_count = 2'd0;
    expect_read(13'h024, 32'd10);
    pulse(frame_error_pulse, 4);
    expect_read(13'h028, 32'd4);

    // INTERRUPTS
    expect_read(13'h00C, 32'hD);
    expect_value("irq with nothing enabled", irq, 1'b0);
    expect_write(13'h010, 32'h1, 4'hF, 2'b00);
    repeat (4) @(posedge clk_axil);
    expect_value("irq on FIELD_DONE", irq, 1'b1);
    expect_write(13'h00C, 32'h1, 4'hF, 2'b00);
    repeat (4) @(posedge clk_axil);
    expect_value("irq after the clear", irq, 1'b0);
    expect_read(13'h00C, 32'hC);
    event_on_clear = 4'b1000;
    expect_write(13'h00C, 32'hC, 4'hF, 2'b00);
    expect_value("event raised during the clear", event_on_clear, 4'b0000);
    expect_read(13'h00C, 32'h8);
    @(negedge clk);
    ref_free = 1'b1;
    repeat (3) @(negedge clk);
    expect_read(13'h00C, 32'hA);
    expect_read(13'h008, 32'h9);

    // REFERENCE WINDOW
    entry = {$urandom, $urandom};
    expect_write(13'h1000 + 13'(8 * 5), entry[31:0], 4'hF, 2'b00);
    expect_value("bank untouched by a low half", bank_writes, 0);
    expect_write(13'h1004 + 13'(8 * 5), entry[63:32], 4'hF, 2'b00);
    expect_value("entry 5", bank[5], entry);
    expect_read(13'h1000 + 13'(8 * 5), entry[31:0]);
    expect_read(13'h1004 + 13'(8 * 5), entry[63:32]);
    expect_write(13'h1004 + 13'(8 * 5), 32'h1234_5678, 4'hF, 2'b10);
    expect_value("entry 5 after a lone high half", bank[5], entry);
    expect_write(13'h1000 + 13'(8 * 7), 32'h7777_7777, 4'hF, 2'b00);
    expect_write(13'h1000 + 13'(8 * 8), 32'h8888_8888, 4'hF, 2'b00);
    expect_write(13'h1004 + 13'(8 * 7), 32'h7777_0000, 4'hF, 2'b10);
    expect_write(13'h1004 + 13'(8 * 8), 32'h8888_0000, 4'hF, 2'b00);
    expect_value("entry 8", bank[8], 64'h8888_0000_8888_8888);
    expect_value("entry 7", bank[7], 64'h0);
    expect_write(13'h1000 + 13'(8 * 9), 32'h9999_9999, 4'h7, 2'b10);
    expect_write(13'h1004 + 13'(8 * 9), 32'h9999_0000, 4'hF, 2'b10);
    expect_value("entry 9", bank[9], 64'h0);
    expect_value("bank writes", bank_writes, 2);
    expect_write(13'h1000 + 13'(8 * 511), 32'h0000_0010, 4'hF, 2'b00);
    expect_write(13'h1004 + 13'(8 * 511), 32'h8000_0020, 4'hF, 2'b00);
    expect_read(13'h1FFC, 32'h8000_0020);

    if (errors == 0 && checks > 0) begin
      $display("PASS regs: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL regs: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("FAIL regs: time-out");
    $fatal(1);
  end

endmodule
