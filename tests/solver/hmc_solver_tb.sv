// Solver bench: one field's banks from a generated case, verdicts and planes checked against the model.
module hmc_solver_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // DUT
  logic        tile_end = 1'b0;
  logic        tile_end_ok = 1'b1;
  logic        tile_end_last = 1'b0;
  logic [15:0] tile_end_vscale = '0;
  logic        moments_field_done = 1'b0;
  logic [47:0] moments_regions = '0;
  logic        pads_field_done = 1'b0;
  logic        pads_dropped = 1'b0;
  logic        solver_busy;
  logic        close_taken;
  logic        sweep_busy;
  logic        ref_free;
  logic        field_done;
  logic        mom_enable;
  logic        mom_write;
  logic [7:0]  mom_addr;
  logic [63:0] mom_wdata0;
  logic [63:0] mom_wdata1;
  logic [63:0] mom_rdata0;
  logic [63:0] mom_rdata1;
  logic        pad_enable;
  logic        pad_write;
  logic [8:0]  pad_addr;
  logic [63:0] pad_wdata0;
  logic [63:0] pad_wdata1;
  logic [63:0] pad_rdata0;
  logic [63:0] pad_rdata1;
  logic        ref_req = 1'b0;
  logic        ref_write = 1'b0;
  logic [8:0]  ref_addr = '0;
  logic [63:0] ref_wdata = '0;
  logic        ref_ack;
  logic [63:0] ref_rdata;
  logic        ver_valid;
  logic [63:0] ver_data;
  logic        ver_last;
  logic        ver_ready = 1'b1;

  hmc_solver dut (.*, .scan_en(1'b0));

  // BANKS
  logic [63:0] mom0 [256];
  logic [63:0] mom1 [256];
  logic [63:0] pad0 [512];
  logic [63:0] pad1 [512];

  always_ff @(posedge clk) begin
    if (mom_enable) begin
      if (mom_write) begin
        mom0[mom_addr] <= mom_wdata0;
        mom1[mom_addr] <= mom_wdata1;
      end else begin
        mom_rdata0 <= mom0[mom_addr];
        mom_rdata1 <= mom1[mom_addr];
      end
    end
    if (pad_enable) begin
      if (pad_write) begin
        pad0[pad_addr] <= pad_wdata0;
        pad1[pad_addr] <= pad_wdata1;
      end else begin
        pad_rdata0 <= pad0[pad_addr];
        pad_rdata1 <= pad1[pad_addr];
      end
    end
  end

  // CASE
  logic [63:0] ref_entries [512];
  logic [63:0] planes [96];
  logic [63:0] expected [513];
  logic [63:0] job [5];
  string       dir;
  int          errors = 0;
  int          received = 0;
  int          cycle = 0;
  int          start_cycle = 0;
  int          last_cycle = 0;
  bit          stall;
  bit          seen_done = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic host(input bit write, input int index, input logic [63:0] data, output logic [63:0] value);
    @(negedge clk);
    ref_req = 1'b1;
    ref_write = write;
    ref_addr = 9'(index);
    ref_wdata = data;
    do @(posedge clk); while (!ref_ack);
    value = ref_rdata;
    @(negedge clk);
    ref_req = 1'b0;
  endtask

  // VERDICTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      ver_ready <= stall ? $urandom_range(0, 3) != 0 : 1'b1;
      if (ver_valid && ver_ready) begin
        if (ver_data !== expected[received] || ver_last !== (received == int'(job[4]) - 1)) begin
          if (errors < 10) $display("verdict %0d: got %016x last %0d, expected %016x", received, ver_data,
                                    ver_last, expected[received]);
          errors++;
        end
        received++;
        last_cycle = cycle;
      end
      if (field_done) seen_done = 1;
    end
  end

  initial begin
    logic [63:0] value;
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "no +case");
    stall = $test$plusargs("stall");
    $readmemh({dir, "/mom0.hex"}, mom0);
    $readmemh({dir, "/mom1.hex"}, mom1);
    $readmemh({dir, "/ref.hex"}, ref_entries);
    $readmemh({dir, "/planes.hex"}, planes);
    $readmemh({dir, "/verdicts.hex"}, expected);
    $readmemh({dir, "/job.hex"}, job);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // reference entries wait for the sweep, then land
    for (int i = 511; i >= 0; i--) host(1, i, ref_entries[i], value);
    if (sweep_busy) begin $display("FAIL sweep still busy"); errors++; end
    host(0, 511, '0, value);
    for (int p = 0; p < 512; p++) begin
      if (pad0[p] !== '0 || pad1[p] !== '0) begin $display("FAIL record %0d not swept", p); errors++; end
    end

    // records written by the pad tracker after the sweep
    $readmemh({dir, "/pad0.hex"}, pad0);
    $readmemh({dir, "/pad1.hex"}, pad1);
    if (value !== ref_entries[511]) begin $display("FAIL reference read back %016x", value); errors++; end

    // field close
    @(negedge clk);
    tile_end = 1'b1;
    tile_end_last = 1'b1;
    tile_end_ok = !job[2][0];
    tile_end_vscale = job[1][15:0];
    @(negedge clk);
    tile_end = 1'b0;
    repeat (20) @(negedge clk);
    moments_field_done = 1'b1;
    moments_regions = job[0][47:0];
    @(negedge clk);
    moments_field_done = 1'b0;
    repeat (5) @(negedge clk);
    pads_field_done = 1'b1;
    pads_dropped = job[3][0];
    @(negedge clk);
    pads_field_done = 1'b0;
    start_cycle = cycle;

    // a host read during the fit is served at once
    repeat (100) @(negedge clk);
    host(0, 7, '0, value);
    if (value !== ref_entries[7]) begin $display("FAIL reference read during fit"); errors++; end

    fork
      begin
        wait (received == int'(job[4]) && job[4] != 0);
      end
      begin
        wait (job[4] == 0 && seen_done);
      end
      begin
        repeat (40000) @(posedge clk);
        $display("FAIL watchdog: %0d of %0d verdicts", received, job[4]);
        errors++;
      end
    join_any
    disable fork;
    repeat (30) @(posedge clk);
    if (solver_busy || !ref_free) begin $display("FAIL busy %0d ref_free %0d after the field", solver_busy, ref_free); errors++; end
    if (job[4] != 0 && seen_done) begin $display("FAIL field_done pulsed for a field with verdicts"); errors++; end

    for (int r = 0; r < 48; r++) begin
      if (mom0[5 * r] !== planes[r] || mom1[5 * r] !== planes[48 + r]) begin
        if (errors < 20) $display("plane %0d: got %016x %016x, expected %016x %016x", r, mom0[5 * r], mom1[5 * r],
                                  planes[r], planes[48 + r]);
        errors++;
      end
    end
    for (int p = 0; p < 512; p++) begin
      if (pad0[p] !== '0 || pad1[p] !== '0) begin
        if (errors < 20) $display("record %0d not cleared", p);
        errors++;
      end
    end
    $display("FIGURE solver_cycles %0d", (job[4] != 0 ? last_cycle : cycle) - start_cycle);
    if (errors == 0) $display("PASS %s: %0d verdicts", dir, received);
    else $display("FAIL %s: %0d errors", dir, errors);
    $finish;
  end

endmodule
