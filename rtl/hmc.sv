// Height-map comparator top level.
module hmc #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axil_phase,
  input  logic                  axil_rst_n,

  // PIXEL STREAM
  input  logic                  s_pix_tvalid,
  output logic                  s_pix_tready,
  input  logic [24*LANES-1:0]   s_pix_tdata,
  input  logic [31:0]           s_pix_tuser,
  input  logic                  s_pix_tlast,

  // VERDICT STREAM
  output logic                  m_ver_tvalid,
  input  logic                  m_ver_tready,
  output logic [63:0]           m_ver_tdata,
  output logic                  m_ver_tlast,

  // AXI4-LITE
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [12:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [12:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  irq,

  // OBSERVATION
  output logic                  phase_summed,

  // TEST
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // CLOCK AND RESETS
  logic clk_axil;
  logic core_reset_n;
  logic axil_reset_n;

  hmc_clock_gate u_axil_gate (
    .clk(clk),
    .enable(axil_phase),
    .test_enable(scan_en),
    .gated_clk(clk_axil)
  );

  hmc_reset_sync u_core_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n_in(rst_n),
    .rst_n_out(core_reset_n)
  );

  hmc_reset_sync u_axil_reset_sync (
    .clk(clk_axil),
    .test_mode(test_mode),
    .rst_n_in(axil_rst_n),
    .rst_n_out(axil_reset_n)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // PIXEL INPUT
  logic                  run;
  logic [11:0]           ratio1_cfg;
  logic [11:0]           ratio2_cfg;
  logic [15:0]           vscale_cfg;
  logic                  solver_busy;
  logic                  close_taken;
  logic                  sweep_busy;
  logic                  beat_valid;
  logic [3:0]            beat_frame;
  logic [8:0]            beat_index;
  logic [24*LANES-1:0]   beat_data;
  logic [11:0]           tile_ratio1;
  logic [11:0]           tile_ratio2;
  logic [11:0]           f11_origin_x;
  logic [11:0]           f11_origin_y;
  logic [5:0]            f11_region;
  logic                  tile_end;
  logic                  tile_end_ok;
  logic                  tile_end_last;
  logic [5:0]            tile_end_region;
  logic [11:0]           tile_end_origin_x;
  logic [11:0]           tile_end_origin_y;
  logic [15:0]           tile_end_vscale;
  logic                  frame_error;
  logic                  discarding;

  hmc_pixel_in #(
    .LANES(LANES)
  ) u_pixel_in (
    .clk(clk),
    .rst_n(core_reset_n),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast),
    .run(run),
    .sweep_busy(sweep_busy),
    .solver_busy(solver_busy),
    .close_taken(close_taken),
    .ratio1_cfg(ratio1_cfg),
    .ratio2_cfg(ratio2_cfg),
    .vscale_cfg(vscale_cfg),
    .beat_valid(beat_valid),
    .beat_frame(beat_frame),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .tile_ratio1(tile_ratio1),
    .tile_ratio2(tile_ratio2),
    .f11_origin_x(f11_origin_x),
    .f11_origin_y(f11_origin_y),
    .f11_region(f11_region),
    .tile_end(tile_end),
    .tile_end_ok(tile_end_ok),
    .tile_end_last(tile_end_last),
    .tile_end_region(tile_end_region),
    .tile_end_origin_x(tile_end_origin_x),
    .tile_end_origin_y(tile_end_origin_y),
    .tile_end_vscale(tile_end_vscale),
    .frame_error(frame_error),
    .discarding(discarding)
  );

  // LANES
  logic [LANES-1:0]      lane_valid;
  logic [9*LANES-1:0]    lane_index;
  logic [24*LANES-1:0]   phase_z;
  logic [11*LANES-1:0]   phase_pad;
  logic [LANES-1:0]      phase_bare;
  logic                  phase_valid;
  logic [8:0]            phase_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hmc_lane u_lane (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_frame(beat_frame),
      .beat_index(beat_index),
      .lane_data(beat_data[24*lane +: 24]),
      .tile_ratio1(tile_ratio1),
      .tile_ratio2(tile_ratio2),
      .phase_valid(lane_valid[lane]),
      .phase_index(lane_index[9*lane +: 9]),
      .phase_z(phase_z[24*lane +: 24]),
      .phase_pad(phase_pad[11*lane +: 11]),
      .phase_bare(phase_bare[lane])
    );
  end

  // The lanes run in lockstep, so lane 0 stands for all.
  assign phase_valid = lane_valid[0];
  assign phase_index = lane_index[8:0];

  lanes_in_lockstep: assert property (@(posedge clk) disable iff (!core_reset_n)
    lane_valid == {LANES{phase_valid}} && lane_index == {LANES{phase_index}});

  // MOMENTS AND PAD TRACKER
  logic        moments_mom_enable;
  logic        moments_mom_write;
  logic [7:0]  moments_mom_addr;
  logic [63:0] moments_mom_wdata0;
  logic [63:0] moments_mom_wdata1;
  logic        moments_field_done;
  logic [47:0] moments_regions;
  logic        moments_beat_summed;
  logic        tracker_pad_enable;
  logic        tracker_pad_write;
  logic [8:0]  tracker_pad_addr;
  logic [63:0] tracker_pad_wdata0;
  logic [63:0] tracker_pad_wdata1;
  logic        pads_field_done;
  logic        pads_dropped;
  logic [$clog2(LANES+1)-1:0] drop_count;
  logic [63:0] mom_rdata0;
  logic [63:0] mom_rdata1;
  logic [63:0] pad_rdata0;
  logic [63:0] pad_rdata1;

  hmc_moments #(
    .LANES(LANES)
  ) u_moments (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .phase_valid(phase_valid),
    .phase_index(phase_index),
    .phase_z(phase_z),
    .phase_bare(phase_bare),
    .f11_origin_x(f11_origin_x),
    .f11_origin_y(f11_origin_y),
    .f11_region(f11_region),
    .tile_end(tile_end),
    .tile_end_ok(tile_end_ok),
    .tile_end_last(tile_end_last),
    .tile_end_region(tile_end_region),
    .tile_end_origin_x(tile_end_origin_x),
    .tile_end_origin_y(tile_end_origin_y),
    .mom_enable(moments_mom_enable),
    .mom_write(moments_mom_write),
    .mom_addr(moments_mom_addr),
    .mom_wdata0(moments_mom_wdata0),
    .mom_wdata1(moments_mom_wdata1),
    .mom_rdata0(mom_rdata0),
    .mom_rdata1(mom_rdata1),
    .moments_busy(),
    .moments_field_done(moments_field_done),
    .moments_regions(moments_regions),
    .beat_summed(moments_beat_summed)
  );

  // PHASE OBSERVATION
  // Registered once more so that the port leaves a flop beside its pin.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase_summed <= 1'b0;
    end else begin
      phase_summed <= moments_beat_summed;
    end
  end

  hmc_pad_tracker #(
    .LANES(LANES)
  ) u_pad_tracker (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .phase_valid(phase_valid),
    .phase_index(phase_index),
    .phase_z(phase_z),
    .phase_pad(phase_pad),
    .f11_origin_x(f11_origin_x),
    .f11_origin_y(f11_origin_y),
    .f11_region(f11_region),
    .tile_end(tile_end),
    .tile_end_ok(tile_end_ok),
    .tile_end_last(tile_end_last),
    .tile_end_region(tile_end_region),
    .tile_end_origin_x(tile_end_origin_x),
    .tile_end_origin_y(tile_end_origin_y),
    .pad_enable(tracker_pad_enable),
    .pad_write(tracker_pad_write),
    .pad_addr(tracker_pad_addr),
    .pad_wdata0(tracker_pad_wdata0),
    .pad_wdata1(tracker_pad_wdata1),
    .pad_rdata0(pad_rdata0),
    .pad_rdata1(pad_rdata1),
    .pads_busy(),
    .pads_field_done(pads_field_done),
    .pads_dropped(pads_dropped),
    .drop_count(drop_count)
  );

  // SOLVER AND VERDICT OUTPUT
  logic        ref_free;
  logic        field_done;                // a field with no enabled entry
  logic        field_finished;            // its last verdict accepted, or field_done
  logic        solver_mom_enable;
  logic        solver_mom_write;
  logic [7:0]  solver_mom_addr;
  logic [63:0] solver_mom_wdata0;
  logic [63:0] solver_mom_wdata1;
  logic        solver_pad_enable;
  logic        solver_pad_write;
  logic [8:0]  solver_pad_addr;
  logic [63:0] solver_pad_wdata0;
  logic [63:0] solver_pad_wdata1;
  logic        ref_req;
  logic        ref_write;
  logic [8:0]  ref_addr;
  logic [63:0] ref_wdata;
  logic        ref_ack;
  logic [63:0] ref_rdata;
  logic        ver_valid;
  logic        ver_ready;
  logic [63:0] ver_data;
  logic        ver_last;

  hmc_solver u_solver (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tile_end(tile_end),
    .tile_end_ok(tile_end_ok),
    .tile_end_last(tile_end_last),
    .tile_end_vscale(tile_end_vscale),
    .moments_field_done(moments_field_done),
    .moments_regions(moments_regions),
    .pads_field_done(pads_field_done),
    .pads_dropped(pads_dropped),
    .solver_busy(solver_busy),
    .close_taken(close_taken),
    .sweep_busy(sweep_busy),
    .ref_free(ref_free),
    .field_done(field_done),
    .mom_enable(solver_mom_enable),
    .mom_write(solver_mom_write),
    .mom_addr(solver_mom_addr),
    .mom_wdata0(solver_mom_wdata0),
    .mom_wdata1(solver_mom_wdata1),
    .mom_rdata0(mom_rdata0),
    .mom_rdata1(mom_rdata1),
    .pad_enable(solver_pad_enable),
    .pad_write(solver_pad_write),
    .pad_addr(solver_pad_addr),
    .pad_wdata0(solver_pad_wdata0),
    .pad_wdata1(solver_pad_wdata1),
    .pad_rdata0(pad_rdata0),
    .pad_rdata1(pad_rdata1),
    .ref_req(ref_req),
    .ref_write(ref_write),
    .ref_addr(ref_addr),
    .ref_wdata(ref_wdata),
    .ref_ack(ref_ack),
    .ref_rdata(ref_rdata),
    .ver_valid(ver_valid),
    .ver_data(ver_data),
    .ver_last(ver_last),
    .ver_ready(ver_ready)
  );

  assign field_finished = field_done || (m_ver_tvalid && m_ver_tready && m_ver_tlast);

  hmc_verdict_out u_verdict_out (
    .clk(clk),
    .rst_n(core_reset_n),
    .ver_valid(ver_valid),
    .ver_ready(ver_ready),
    .ver_data(ver_data),
    .ver_last(ver_last),
    .m_ver_tvalid(m_ver_tvalid),
    .m_ver_tready(m_ver_tready),
    .m_ver_tdata(m_ver_tdata),
    .m_ver_tlast(m_ver_tlast)
  );

  // SUM BANKS
  // The solver owns the moment and pad banks while it solves and during the
  // post-reset sweep, the moment unit and pad tracker otherwise. The merge
  // units drive their ports from registers and the solver keeps its enables
  // low outside its ownership, so each multiplexer selects on the merge
  // unit's registered enable rather than on the decoded solver state.
  logic solver_owns_banks;
  logic mom_enable;
  logic mom_write;
  logic [7:0] mom_addr;
  logic [63:0] mom_wdata0;
  logic [63:0] mom_wdata1;
  logic pad_enable;
  logic pad_write;
  logic [8:0] pad_addr;
  logic [63:0] pad_wdata0;
  logic [63:0] pad_wdata1;

  assign solver_owns_banks = solver_busy || sweep_busy;

  assign mom_enable = moments_mom_enable || solver_mom_enable;
  assign mom_write = moments_mom_enable ? moments_mom_write : solver_mom_write;
  assign mom_addr = moments_mom_enable ? moments_mom_addr : solver_mom_addr;
  assign mom_wdata0 = moments_mom_enable ? moments_mom_wdata0 : solver_mom_wdata0;
  assign mom_wdata1 = moments_mom_enable ? moments_mom_wdata1 : solver_mom_wdata1;

  assign pad_enable = tracker_pad_enable || solver_pad_enable;
  assign pad_write = tracker_pad_enable ? tracker_pad_write : solver_pad_write;
  assign pad_addr = tracker_pad_enable ? tracker_pad_addr : solver_pad_addr;
  assign pad_wdata0 = tracker_pad_enable ? tracker_pad_wdata0 : solver_pad_wdata0;
  assign pad_wdata1 = tracker_pad_enable ? tracker_pad_wdata1 : solver_pad_wdata1;

  banks_not_shared: assert property (@(posedge clk) disable iff (!core_reset_n)
    !solver_owns_banks || (!moments_mom_enable && !tracker_pad_enable));

  solver_quiet_outside: assert property (@(posedge clk) disable iff (!core_reset_n)
    solver_owns_banks || (!solver_mom_enable && !solver_pad_enable));

  hmc_sram_1p_256x64 u_mom_bank0 (
    .clk(clk),
    .enable(mom_enable),
    .write(mom_write),
    .addr(mom_addr),
    .wdata(mom_wdata0),
    .rdata(mom_rdata0)
  );

  hmc_sram_1p_256x64 u_mom_bank1 (
    .clk(clk),
    .enable(mom_enable),
    .write(mom_write),
    .addr(mom_addr),
    .wdata(mom_wdata1),
    .rdata(mom_rdata1)
  );

  hmc_sram_1p_512x64 u_pad_bank0 (
    .clk(clk),
    .enable(pad_enable),
    .write(pad_write),
    .addr(pad_addr),
    .wdata(pad_wdata0),
    .rdata(pad_rdata0)
  );

  hmc_sram_1p_512x64 u_pad_bank1 (
    .clk(clk),
    .enable(pad_enable),
    .write(pad_write),
    .addr(pad_addr),
    .wdata(pad_wdata1),
    .rdata(pad_rdata1)
  );

  // HOST INTERFACE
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
    .clk_axil(clk_axil),
    .rst_n(axil_reset_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .core_ready(core_ready),
    .irq_pending(irq_pending)
  );

  hmc_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk),
    .rst_n(core_reset_n),
    .axil_rst_n(axil_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .core_ready(core_ready),
    .irq_pending(irq_pending),
    .run(run),
    .ratio1_cfg(ratio1_cfg),
    .ratio2_cfg(ratio2_cfg),
    .vscale_cfg(vscale_cfg),
    .ref_free(ref_free),
    .solver_busy(solver_busy),
    .sweep_busy(sweep_busy),
    .discarding(discarding),
    .field_done(field_finished),
    .field_close(tile_end && tile_end_last),
    .drop_count(drop_count),
    .frame_error(frame_error),
    .ref_req(ref_req),
    .ref_write(ref_write),
    .ref_addr(ref_addr),
    .ref_wdata(ref_wdata),
    .ref_ack(ref_ack),
    .ref_rdata(ref_rdata)
  );

endmodule
