// Self-checking top-level testbench of the height-map comparator.
module hmc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hmc_pkg::*;

  localparam int LANES = 3;
  localparam int TILE_BEATS = BEATS * FRAMES;
  localparam int MAX_BEATS = 250000;
  localparam int MAX_OPS = 512;
  localparam int MAX_VERDICTS = 4096;
  localparam int SWEEP_CYCLES = 512;
  localparam int LATENCY_LIMIT = 6000;
  localparam int DRAIN_CYCLES = 6000;   // no extra verdict may follow within this time
  localparam int STALL_CYCLES = 8000;   // outlasts a tile, so the interlock must act
  localparam int IDLE_LIMIT = 20000;
  localparam int ACCESS_LIMIT = 10000;  // clk_axil cycles
  localparam int RESET_CYCLES = 8;      // of the reset's own clock
  localparam int CUT_CYCLES = 16;       // clk_axil cycles from an access's handshake to its reset
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Bench flags above a stream word's beat
  localparam int ALIGN_BIT = 105;       // hand the beat over on a cycle of the parity below
  localparam int PARITY_BIT = 106;
  localparam int SINK_READY_BIT = 107;  // m_ver_tready held high while the last beat taken has it

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic axil_phase = 1'b0;
  logic axil_rst_n = 1'b0;

  logic s_pix_tvalid = 1'b0;
  logic s_pix_tready;
  logic [24*LANES-1:0] s_pix_tdata = '0;
  logic [31:0] s_pix_tuser = '0;
  logic s_pix_tlast = 1'b0;

  logic m_ver_tvalid;
  logic m_ver_tready = 1'b0;
  logic [63:0] m_ver_tdata;
  logic m_ver_tlast;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic phase_summed;
  logic [7:0] scan_out;

  hmc dut (
    .clk,
    .rst_n,
    .axil_phase,
    .axil_rst_n,
    .s_pix_tvalid,
    .s_pix_tready,
    .s_pix_tdata,
    .s_pix_tuser,
    .s_pix_tlast,
    .m_ver_tvalid,
    .m_ver_tready,
    .m_ver_tdata,
    .m_ver_tlast,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_awaddr,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_bresp,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_araddr,
    .s_axil_rvalid,
    .s_axil_rready,
    .s_axil_rdata,
    .s_axil_rresp,
    .irq,
    .phase_summed,
    .scan_en(1'b0),
    .test_mode,
    .scan_in(8'h00),
    .scan_out
  );

  // RUN STATE
  string test = "";
  int seed = 1;
  bit steady = 1'b0;       // no tvalid gaps, m_ver_tready always high
  bit long_stalls = 1'b0;
  bit monitoring = 1'b0;
  bit failed = 1'b0;
  int cycle = 0;
  int cycle_limit = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s, cycle %0d: %s", test, cycle, reason);
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // CLOCKS
  real period_ns = 8.333;
  logic axil_enable = 1'b0;
  logic clk_axil;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) axil_phase <= ~axil_phase;

  // The bench's own copy of the fabric's gate, latch open while clk is low.
  always_latch if (!clk) axil_enable <= axil_phase;
  assign clk_axil = clk & axil_enable;

  always @(posedge clk) cycle <= cycle + 1;

  // CASE FILES
  logic [107:0] stream_words [0:MAX_BEATS];
  logic [95:0] host_ops [0:MAX_OPS];
  logic [67:0] expected_verdicts [0:MAX_VERDICTS];
  logic [67:0] alternative_verdicts [0:MAX_VERDICTS];
  int tile_position [0:MAX_BEATS];
  bit field_last_beat [0:MAX_BEATS];
  bit phase_beat [0:MAX_BEATS];        // a good frame-11 beat, from a clean start
  int stream_beats = 0;
  int op_count = 0;
  int verdict_count = 0;
  int field_count = 0;
  bit have_alternatives = 1'b0;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    int position;
    bit last_tile;
    bit discarding;
    bit open;
    int frame;
    int beat;
    bit first;
    bit start;
    bit in_tile;
    int frame_now;
    int beat_now;
    bit good;

    folder = {"tests/cases/", test, "/"};
    foreach (stream_words[index]) stream_words[index] = '0;
    foreach (host_ops[index]) host_ops[index] = '0;
    foreach (expected_verdicts[index]) expected_verdicts[index] = '0;
    foreach (alternative_verdicts[index]) alternative_verdicts[index] = '0;

    if (!readable({folder, "stream.hex"}) || !readable({folder, "host.hex"}) || !readable({folder, "verdicts.hex"})) begin
      fail({"cannot read the case files in ", folder});
      return;
    end
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "host.hex"}, host_ops);
    $readmemh({folder, "verdicts.hex"}, expected_verdicts);
    have_alternatives = readable({folder, "verdicts_alt.hex"});
    if (have_alternatives) $readmemh({folder, "verdicts_alt.hex"}, alternative_verdicts);

    stream_beats = -1;
    for (int index = 0; index <= MAX_BEATS && stream_beats < 0; index++)
      if (stream_words[index] == '1) stream_beats = index;
      else if (stream_words[index][PARITY_BIT] && !stream_words[index][ALIGN_BIT])
        fail($sformatf("stream.hex line %0d is malformed", index + 1));
    op_count = -1;
    for (int index = 0; index <= MAX_OPS && op_count < 0; index++)
      if (host_ops[index] == '1) op_count = index;
    verdict_count = -1;
    for (int index = 0; index <= MAX_VERDICTS && verdict_count < 0; index++)
      if (expected_verdicts[index] == '1) verdict_count = index;
    if (stream_beats < 0 || op_count < 0 || verdict_count < 0)
      fail({"a case file in ", folder, " lacks its end line"});
    if (have_alternatives && alternative_verdicts[verdict_count] != '1)
      fail("verdicts_alt.hex and verdicts.hex differ in length");

    // Tile positions and field ends
    position = 0;
    last_tile = 1'b0;
    field_count = 0;
    for (int index = 0; index < stream_beats; index++) begin
      if (stream_words[index][72]) begin
        position = 0;
        last_tile = stream_words[index][103];
      end else begin
        position++;
      end
      tile_position[index] = position;
      field_last_beat[index] = last_tile && position == TILE_BEATS - 1;
      if (field_last_beat[index]) field_count++;
    end

    // Frame-11 beats
    // The core's framing checks drop the rest of a tile after a misplaced tlast or first-beat flag, or
    // a bad region, so those beats never reach the moment sums although their tile position is frame 11.
    discarding = 1'b1;
    open = 1'b0;
    frame = 0;
    beat = 0;
    for (int index = 0; index < stream_beats; index++) begin
      first = stream_words[index][72];
      start = first && stream_words[index][102:97] < REGIONS;
      in_tile = start || (open && !first);
      frame_now = start ? 0 : frame;
      beat_now = start ? 0 : beat;
      good = in_tile && stream_words[index][104] == (!start && beat == BEATS - 1);
      phase_beat[index] = good && frame_now == FRAMES - 1;
      if ((first && !start) || (in_tile && !good) || (!first && !discarding && !open))
        discarding = 1'b1;
      else if (start)
        discarding = 1'b0;
      if (good) begin
        beat = (beat_now + 1) % BEATS;
        frame = beat != 0 ? frame_now : frame_now == FRAMES - 1 ? 0 : frame_now + 1;
      end
      open = !discarding && (frame != 0 || beat != 0);
    end

    cycle_limit = cycle + 4 * stream_beats + (field_count + 4) * (STALL_CYCLES + LATENCY_LIMIT) + 1000 * op_count;
    $display("case %s: %0d beats, %0d fields, %0d host operations, %0d verdicts", test, stream_beats, field_count,
             op_count, verdict_count);
    if (have_alternatives) $display("case %s: alternative verdicts given", test);
  endtask

  // PIXEL STREAM
  int beats_accepted = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = 0;
  int field_ends [$];
  int next_beat;
  bit stream_open = 1'b0;
  bit hold_stream = 1'b0;  // present a beat through a core reset and its first cycle
  bit sink_ready = 1'b0;   // SINK_READY_BIT of the last beat taken
  bit on_cycle;
  logic [31:0] stream_random = 32'h1;

  always @(posedge clk) begin
    stream_random <= xorshift(stream_random);
    if (s_pix_tvalid && s_pix_tready) begin
      beats_accepted <= beats_accepted + 1;
      if (first_beat_cycle < 0) first_beat_cycle <= cycle;
      last_beat_cycle <= cycle;
      if (field_last_beat[beats_accepted]) field_ends.push_back(cycle);
      sink_ready <= stream_words[beats_accepted][SINK_READY_BIT];
      if (stream_words[beats_accepted][ALIGN_BIT] && cycle % 2 != int'(stream_words[beats_accepted][PARITY_BIT]))
        fail($sformatf("beat %0d taken on a cycle of the wrong parity", beats_accepted));
    end
    if (!s_pix_tvalid || s_pix_tready) begin
      next_beat = beats_accepted + (s_pix_tvalid ? 1 : 0);
      on_cycle = !stream_words[next_beat][ALIGN_BIT] || (cycle + 1) % 2 == int'(stream_words[next_beat][PARITY_BIT]);
      if (stream_open && next_beat < stream_beats && on_cycle
          && (steady || hold_stream || stream_random[2:0] != 3'd0)) begin
        s_pix_tvalid <= 1'b1;
        {s_pix_tlast, s_pix_tuser, s_pix_tdata} <= stream_words[next_beat][104:0];
      end else begin
        s_pix_tvalid <= 1'b0;
      end
    end
  end

  // VERDICT STREAM
  int verdicts_received = 0;
  int stall_left = 0;
  bit stall_armed = 1'b1;
  bit sink_open = 1'b0;
  bit draining = 1'b0;
  bit sink_hold = 1'b0;     // verdict stream stalled up to a core reset
  logic [31:0] sink_random = 32'h1;

  always @(posedge clk) begin
    sink_random <= xorshift(sink_random);
    if (!sink_open || sink_hold) begin
      m_ver_tready <= 1'b0;
    end else if (steady || draining || sink_ready) begin
      m_ver_tready <= 1'b1;
    end else if (long_stalls) begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        m_ver_tready <= 1'b0;
      end else if (stall_armed && m_ver_tvalid) begin
        stall_left <= STALL_CYCLES;
        stall_armed <= 1'b0;
        m_ver_tready <= 1'b0;
      end else begin
        m_ver_tready <= sink_random[0];
      end
      if (m_ver_tvalid && m_ver_tready && m_ver_tlast) stall_armed <= 1'b1;
    end else begin
      m_ver_tready <= sink_random[1:0] != 2'd0;
    end
  end

  // SCOREBOARD
  int worst_latency = 0;
  int unmatched_fields = 0;
  int latency;
  logic [64:0] seen_verdict;
  logic [64:0] wanted_verdict;
  bit skip_cut_field = 1'b0;
  int skip_to;
  int verdicts_skipped = 0;

  function automatic string describe(input logic [64:0] word);
    return $sformatf("record %0d pass %0b below %0b above %0b incomplete %0b dropped %0b count %0d volume %0d last %0b",
                     word[8:0], word[9], word[10], word[11], word[12], word[13], word[31:16], $signed(word[63:32]), word[64]);
  endfunction

  always @(posedge clk) begin
    if (monitoring && m_ver_tvalid && m_ver_tready) begin
      seen_verdict = {m_ver_tlast, m_ver_tdata};
      wanted_verdict = expected_verdicts[verdicts_received][64:0];
      if (verdicts_received >= verdict_count)
        fail($sformatf("extra verdict %0d (%s)", verdicts_received, describe(seen_verdict)));
      else if (seen_verdict !== wanted_verdict
               && !(have_alternatives && seen_verdict === alternative_verdicts[verdicts_received][64:0]))
        fail($sformatf("verdict %0d mismatch: expected %h (%s), seen %h (%s)", verdicts_received, wanted_verdict,
                       describe(wanted_verdict), seen_verdict, describe(seen_verdict)));
      verdicts_received <= verdicts_received + 1;
      if (m_ver_tlast) begin
        if (field_ends.size() == 0) begin
          unmatched_fields++;
        end else begin
          latency = cycle - field_ends.pop_front();
          if (latency > worst_latency) worst_latency = latency;
        end
      end
    end else if (skip_cut_field) begin
      // Verdicts marked optional belong to a field whose solve the core reset cut short.
      skip_cut_field = 1'b0;
      skip_to = verdicts_received;
      while (skip_to < verdict_count && expected_verdicts[skip_to][65]) skip_to++;
      verdicts_skipped <= verdicts_skipped + skip_to - verdicts_received;
      verdicts_received <= skip_to;
    end
  end

  // VERDICT STREAM CHECKS
  logic verdict_held = 1'b0;
  logic [64:0] held_verdict = '0;

  always @(posedge clk) begin
    if (monitoring && rst_n && verdict_held && !(m_ver_tvalid === 1'b1 && {m_ver_tlast, m_ver_tdata} === held_verdict))
      fail($sformatf("verdict withdrawn or changed while stalled: held %h, now valid %b word %h", held_verdict,
                     m_ver_tvalid, {m_ver_tlast, m_ver_tdata}));
    verdict_held <= monitoring && rst_n && m_ver_tvalid && !m_ver_tready;
    held_verdict <= {m_ver_tlast, m_ver_tdata};
  end

  // CORE RESET CHECKS
  int core_low = 0;        // clk edges that have seen rst_n low
  int core_high = 0;       // clk edges since rst_n rose
  bit run_shadow = 1'b0;   // CTRL.RUN as last written
  int run_stamp = 0;
  int interlock_cycles = 0;

  always @(posedge clk) begin
    core_low <= rst_n ? 0 : core_low + 1;
    core_high <= !rst_n ? 0 : core_high < 1_000_000 ? core_high + 1 : core_high;

    // The two-stage synchronizer takes effect by the third edge.
    if ((!rst_n && core_low >= 3) || (rst_n && core_high < SWEEP_CYCLES)) begin
      if (s_pix_tready !== 1'b0) fail("s_pix_tready high during the core reset or the sweep");
      if (m_ver_tvalid !== 1'b0) fail("m_ver_tvalid high during the core reset or the sweep");
    end
    if (!rst_n && core_low >= 6 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
      fail("an AXI4-Lite ready is high during the core reset");

    if (monitoring && rst_n && !run_shadow && cycle - run_stamp >= 4 && s_pix_tready !== 1'b0)
      fail("s_pix_tready high while CTRL.RUN is clear");

    if (monitoring && $isunknown({s_pix_tready, m_ver_tvalid, m_ver_tdata, m_ver_tlast, s_axil_awready, s_axil_wready,
                                  s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp,
                                  irq, phase_summed}))
      fail("an output is unknown after reset");

    if (long_stalls && rst_n && core_high >= SWEEP_CYCLES && s_pix_tvalid && !s_pix_tready && m_ver_tvalid
        && !m_ver_tready && run_shadow && tile_position[beats_accepted] == 11 * BEATS)
      interlock_cycles <= interlock_cycles + 1;
  end

  // PHASE LATENCY
  // Clk edges from a frame-11 beat's handshake at s_pix to the edge at which the moment sums take its
  // heights, one edge before phase_summed shows it.
  int phase_limit = 18;
  int phase_worst = -1;
  int phase_best = -1;
  int phase_beats = 0;
  int phase_accepted [$];
  int phase_latency;
  bit phase_discarding = 1'b1;   // the core drops beats from its reset to the next tile start

  initial void'($value$plusargs("phase_latency_limit=%d", phase_limit));

  always @(posedge clk) begin
    if (monitoring && phase_summed) begin
      if (phase_accepted.size() == 0) begin
        fail("phase_summed high with no accepted frame-11 beat waiting");
      end else begin
        phase_latency = cycle - 1 - phase_accepted.pop_front();
        if (phase_worst < 0 || phase_latency > phase_worst) phase_worst = phase_latency;
        if (phase_best < 0 || phase_latency < phase_best) phase_best = phase_latency;
        phase_beats++;
        if (phase_latency > phase_limit)
          fail($sformatf("phase latency %0d cycles, limit %0d", phase_latency, phase_limit));
      end
    end

    // The core reset takes effect at the second edge after rst_n falls, so the pulses up to that edge
    // still count. Beats accepted from the first edge on are flushed with the pipeline.
    if (!rst_n && core_low >= 1) begin
      phase_accepted.delete();
      phase_discarding = 1'b1;
    end else if (rst_n && s_pix_tvalid && s_pix_tready) begin
      if (stream_words[beats_accepted][72] && stream_words[beats_accepted][102:97] < REGIONS)
        phase_discarding = 1'b0;
      if (!phase_discarding && phase_beat[beats_accepted]) phase_accepted.push_back(cycle);
    end
  end

  // WATCHDOG
  int idle_cycles = 0;
  int ops_done = 0;
  int last_progress = 0;

  always @(posedge clk) begin
    if (beats_accepted + verdicts_received + ops_done != last_progress) begin
      last_progress <= beats_accepted + verdicts_received + ops_done;
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles > IDLE_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles (beats %0d of %0d, verdicts %0d of %0d, operations %0d of %0d)",
                     IDLE_LIMIT, beats_accepted, stream_beats, verdicts_received, verdict_count, ops_done, op_count));
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail($sformatf("watchdog: over %0d cycles", cycle_limit));
  end

  // AXI4-LITE CHECKS
  logic [$bits({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata,
                s_axil_rresp, irq})-1:0] axil_outputs;
  logic [$bits(axil_outputs)-1:0] axil_early;
  logic [$bits(axil_outputs)-1:0] axil_late = '0;
  bit axil_late_phase = 1'b0;
  bit axil_sampled = 1'b0;
  int axil_low = 0;
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  logic response_held = 1'b0;
  logic [1:0] held_bresp = '0;
  logic read_held = 1'b0;
  logic [33:0] held_read = '0;
  logic [3:0] irq_enable_shadow = '0;
  int irq_stamp = 0;

  assign axil_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                         s_axil_rdata, s_axil_rresp, irq};

  // Sample the slave outputs a quarter period either side of mid-cycle, never at an edge, so the check cannot
  // race the DUT's own gated clock. They may change only across a clk edge that axil_phase lets through the gate.
  always @(posedge clk) begin
    #(period_ns / 4.0);
    axil_early = axil_outputs;
    if (monitoring && axil_sampled && !axil_late_phase && axil_early !== axil_late)
      fail($sformatf("AXI4-Lite output or irq changed at a clk edge with axil_phase low: %h to %h", axil_late,
                     axil_early));
    #(period_ns / 2.0);
    if (monitoring && axil_outputs !== axil_early)
      fail($sformatf("AXI4-Lite output or irq changed between clk edges: %h to %h", axil_early, axil_outputs));
    axil_late = axil_outputs;
    axil_late_phase = axil_phase;
    axil_sampled = monitoring;
  end

  always @(posedge clk_axil) begin
    axil_low <= axil_rst_n ? 0 : axil_low + 1;
    if (!axil_rst_n) begin
      if (axil_low >= 3 && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'b0)
        fail("a ready, a response valid or irq is high during the AXI4-Lite reset");
      write_addresses <= 0;
      write_data <= 0;
      write_responses <= 0;
      read_addresses <= 0;
      read_responses <= 0;
      response_held <= 1'b0;
      read_held <= 1'b0;
    end else if (monitoring) begin
      if (response_held && !(s_axil_bvalid && s_axil_bresp == held_bresp))
        fail("write response withdrawn or changed before bready");
      if (read_held && !(s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == held_read))
        fail("read response withdrawn or changed before rready");
      if (s_axil_bvalid && (write_addresses == write_responses || write_data == write_responses))
        fail("bvalid with no complete write outstanding");
      if (s_axil_rvalid && read_addresses == read_responses)
        fail("rvalid with no read outstanding");
      if (irq_enable_shadow == 4'h0 && cycle - irq_stamp >= 8 && irq)
        fail("irq high while IRQ_ENABLE is zero");

      if (s_axil_awvalid && s_axil_awready) write_addresses <= write_addresses + 1;
      if (s_axil_wvalid && s_axil_wready) write_data <= write_data + 1;
      if (s_axil_bvalid && s_axil_bready) write_responses <= write_responses + 1;
      if (s_axil_arvalid && s_axil_arready) read_addresses <= read_addresses + 1;
      if (s_axil_rvalid && s_axil_rready) read_responses <= read_responses + 1;
      response_held <= s_axil_bvalid && !s_axil_bready;
      held_bresp <= s_axil_bresp;
      read_held <= s_axil_rvalid && !s_axil_rready;
      held_read <= {s_axil_rresp, s_axil_rdata};
    end
  end

  // AXI4-LITE MASTER
  // Inputs change and outputs are read at the falling clk edge after each clk_axil edge. Driving at the rising edge
  // from a task races the block's own sampling in Verilator.
  logic [31:0] host_random = 32'h1;

  task automatic axil_cycle();
    @(posedge clk_axil);
    @(negedge clk);
  endtask

  bit immediate_access = 1'b0;  // the next access follows a reset with no delay

  function automatic int host_delay();
    host_random = xorshift(host_random);
    if (immediate_access) return 0;
    return host_random[1:0] == 2'd3 ? 2 : int'(host_random[0]);
  endfunction

  function automatic logic [12:0] byte_address(input logic [9:0] word);
    return {1'b0, word, 2'b00};
  endfunction

  task automatic axil_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input logic [1:0] expected, input string what);
    int address_wait;
    int data_wait;
    int response_wait;
    int waited;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response;

    address_wait = host_delay();
    data_wait = host_delay();
    immediate_access = 1'b0;
    response_wait = host_delay();
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    forever begin
      s_axil_awvalid = !address_done && address_wait == 0;
      s_axil_wvalid = !data_done && data_wait == 0;
      s_axil_bready = address_done && data_done && response_wait == 0;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      axil_cycle();
      if (response_taken) break;
      address_done |= address_taken;
      data_done |= data_taken;
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      if (address_done && data_done && response_wait > 0) response_wait--;
      if (++waited > ACCESS_LIMIT) fail($sformatf("%s: write of %h to %h gets no response", what, data, address));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (response !== expected)
      fail($sformatf("%s: write of %h to %h with strobes %b: response %b, expected %b", what, data, address, strobes,
                     response, expected));
  endtask

  task automatic axil_read(input logic [12:0] address, output logic [31:0] data, input string what);
    int address_wait;
    int response_wait;
    int waited;
    bit address_done;
    bit address_taken;
    bit response_taken;
    logic [1:0] response;

    address_wait = host_delay();
    immediate_access = 1'b0;
    response_wait = host_delay();
    address_done = 1'b0;
    waited = 0;
    s_axil_araddr = address;
    forever begin
      s_axil_arvalid = !address_done && address_wait == 0;
      s_axil_rready = address_done && response_wait == 0;
      address_taken = s_axil_arvalid && s_axil_arready;
      response_taken = s_axil_rvalid && s_axil_rready;
      response = s_axil_rresp;
      data = s_axil_rdata;
      axil_cycle();
      if (response_taken) break;
      address_done |= address_taken;
      if (address_wait > 0) address_wait--;
      if (address_done && response_wait > 0) response_wait--;
      if (++waited > ACCESS_LIMIT) fail($sformatf("%s: read of %h gets no response", what, address));
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (response !== OKAY) fail($sformatf("%s: read of %h: response %b, expected OKAY", what, address, response));
  endtask

  task automatic check_after_reset(input bit core, input string what);
    logic [31:0] value;

    axil_read(byte_address(ADDR_ID), value, what);
    if (value !== ID_VALUE) fail($sformatf("%s: ID reads %h after the reset", what, value));
    if (core) begin
      axil_read(byte_address(ADDR_STATUS), value, what);
      if (value[3:1] !== 3'b110)
        fail($sformatf("%s: STATUS reads %h after the core reset, expected SWEEP_BUSY and DISCARDING", what, value));
    end
  endtask

  // Shadows of CTRL.RUN and IRQ_ENABLE. A write that may set a bit lifts its check at once, a write that clears one
  // applies when its response arrives, since the core register changes in between.
  task automatic note_write(input logic [12:0] address, input logic [31:0] data, input bit done);
    if (address[12] || address[11:2] != ADDR_CTRL && address[11:2] != ADDR_IRQ_ENABLE) return;
    if (address[11:2] == ADDR_CTRL && (done || data[0])) begin
      run_shadow = data[0];
      run_stamp = cycle;
    end
    if (address[11:2] == ADDR_IRQ_ENABLE && (done || data[3:0] != 4'h0)) begin
      irq_enable_shadow = data[3:0];
      irq_stamp = cycle;
    end
  endtask

  // FIRST CYCLE AFTER A RESET
  bit core_first_cycle = 1'b0;
  bit core_access_held = 1'b0;  // an access is already in flight across the core reset
  bit axil_first_edge = 1'b0;

  always @(posedge clk) begin
    if (core_first_cycle) begin
      core_first_cycle = 1'b0;
      hold_stream = 1'b0;
      if (axil_phase !== 1'b1) fail("the core reset ended away from a clk_axil edge");
      if (!core_access_held && !s_axil_awvalid && !s_axil_arvalid)
        fail("no register access in the first cycle after the core reset");
      if (beats_accepted < stream_beats && s_pix_tvalid !== 1'b1)
        fail("no pixel transfer attempt in the first cycle after the core reset");
    end
  end

  always @(posedge clk_axil) begin
    if (axil_first_edge) begin
      axil_first_edge = 1'b0;
      if (!s_axil_awvalid && !s_axil_arvalid) fail("no access at the first clk_axil edge after the AXI4-Lite reset");
    end
  end

  // Both resets start at the falling clk edge after a clk_axil edge. The core reset ends at a falling edge
  // with axil_phase high, so the next clk edge is also a clk_axil edge and carries the first access.
  task automatic core_reset(input bit access_held);
    hold_stream = 1'b1;
    rst_n = 1'b0;
    run_shadow = 1'b0;
    run_stamp = cycle;
    irq_enable_shadow = 4'h0;
    irq_stamp = cycle;
    repeat (RESET_CYCLES) @(negedge clk);
    while (axil_phase !== 1'b1) @(negedge clk);
    rst_n = 1'b1;
    field_ends.delete();
    skip_cut_field = 1'b1;
    core_access_held = access_held;
    immediate_access = !access_held;
    core_first_cycle = 1'b1;
  endtask

  task automatic axil_reset();
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) axil_cycle();
    axil_rst_n = 1'b1;
    immediate_access = 1'b1;
    axil_first_edge = 1'b1;
  endtask

  // ACCESSES HELD ACROSS A RESET
  // The case places each one where the core makes it wait (sweep or pad phase), so it is still in flight
  // CUT_CYCLES after its handshake.
  task automatic read_across_core_reset(input logic [12:0] address, input logic [31:0] expected, input string what);
    int waited;
    bit taken;
    logic [1:0] response;
    logic [31:0] data;

    // The verdicts of the field being solved back up into the output's skid entry.
    sink_hold = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    do begin
      taken = s_axil_arready;
      axil_cycle();
      if (++waited > ACCESS_LIMIT) fail($sformatf("%s: read of %h never taken", what, address));
    end while (!taken);
    s_axil_arvalid = 1'b0;
    repeat (CUT_CYCLES) begin
      if (s_axil_rvalid) fail($sformatf("%s: read of %h answered before the core reset", what, address));
      axil_cycle();
    end

    core_reset(1'b1);
    sink_hold = 1'b0;

    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      taken = s_axil_rvalid;
      response = s_axil_rresp;
      data = s_axil_rdata;
      axil_cycle();
      if (++waited > ACCESS_LIMIT) fail($sformatf("%s: read of %h gets no response after the core reset", what, address));
    end while (!taken);
    s_axil_rready = 1'b0;
    if (response !== OKAY || data !== expected)
      fail($sformatf("%s: read of %h across the core reset: %h response %b, expected %h OKAY", what, address, data,
                     response, expected));
  endtask

  task automatic write_across_axil_reset(input logic [12:0] address, input logic [31:0] data, input string what);
    int waited;
    bit address_done;
    bit data_done;

    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!address_done || !data_done) begin
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      address_done |= s_axil_awready;
      data_done |= s_axil_wready;
      axil_cycle();
      if (++waited > ACCESS_LIMIT) fail($sformatf("%s: write of %h to %h never taken", what, data, address));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (CUT_CYCLES) begin
      if (s_axil_bvalid) fail($sformatf("%s: write to %h answered before the AXI4-Lite reset", what, address));
      axil_cycle();
    end

    // The core completes the write, and no response may follow the reset.
    axil_reset();
  endtask

  // HOST OPERATIONS
  task automatic run_operations();
    logic [31:0] at_beat;
    logic [7:0] kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    string what;

    for (int index = 0; index < op_count; index++) begin
      {at_beat, kind, address, data} = {host_ops[index][95:56], host_ops[index][47:0]};
      what = $sformatf("operation %0d (kind %h at beat %0d)", index + 1, kind, at_beat);
      while (beats_accepted < at_beat) axil_cycle();
      case (kind)
        8'h01: begin
          note_write(address[12:0], data, 1'b0);
          axil_write(address[12:0], data, 4'hF, OKAY, what);
          note_write(address[12:0], data, 1'b1);
        end
        8'h02: begin
          axil_read(address[12:0], value, what);
          if (value !== data) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, data));
        end
        8'h03: begin
          while (beats_accepted < stream_beats || verdicts_received < verdict_count) axil_cycle();
          axil_read(address[12:0], value, what);
          if (value !== data) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, data));
        end
        8'h04: while (verdicts_received < data) axil_cycle();
        8'h05: core_reset(1'b0);
        8'h06: axil_reset();
        8'h07: axil_write(address[12:0], data, address[15:12], SLVERR, what);
        8'h08: read_across_core_reset(address[12:0], data, what);
        8'h09: write_across_axil_reset(address[12:0], data, what);
        default: fail($sformatf("%s: unknown kind", what));
      endcase
      ops_done++;
    end
  endtask

  // NEXT CASE
  // A run may name several cases, separated by commas. Each starts from both resets, as the first one does,
  // with the bench's counts cleared while the stream and the sink are closed.
  int case_start = 0;

  task automatic next_case();
    monitoring = 1'b0;
    stream_open = 1'b0;
    sink_open = 1'b0;
    draining = 1'b0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) axil_cycle();

    beats_accepted = 0;
    first_beat_cycle = -1;
    last_beat_cycle = 0;
    field_ends.delete();
    sink_ready = 1'b0;
    stall_left = 0;
    stall_armed = 1'b1;
    verdicts_received = 0;
    verdicts_skipped = 0;
    worst_latency = 0;
    unmatched_fields = 0;
    skip_cut_field = 1'b0;
    run_shadow = 1'b0;
    run_stamp = cycle;
    irq_enable_shadow = 4'h0;
    irq_stamp = cycle;
    interlock_cycles = 0;
    phase_worst = -1;
    phase_best = -1;
    phase_beats = 0;
    ops_done = 0;
    last_progress = 0;
    idle_cycles = 0;
    immediate_access = 1'b0;
    case_start = cycle;
  endtask

  // SEQUENCE
  task automatic play_case();
    steady = test == "virus";
    long_stalls = test == "backpressure";
    stream_random = xorshift(32'h2545F491 ^ seed);
    sink_random = xorshift(32'h9E3779B9 ^ seed);
    host_random = xorshift(32'h6A09E667 ^ seed);
    load_case();

    // Both clocks run through both resets. The reset cases take their first reset and first
    // accesses with the synchronizers bypassed, then leave test_mode while both resets are high.
    test_mode = test == "reset_core" || test == "reset_axil";
    repeat (16) axil_cycle();
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    monitoring = 1'b1;
    stream_open = 1'b1;
    sink_open = 1'b1;
    check_after_reset(1'b1, "first reset");
    test_mode = 1'b0;

    run_operations();

    while (beats_accepted < stream_beats || verdicts_received < verdict_count) axil_cycle();
    draining = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("%s: %0d beats, %0d verdicts (%0d more cut off by a core reset), %0d host operations in %0d cycles", test,
             beats_accepted, verdicts_received - verdicts_skipped, verdicts_skipped, ops_done,
             cycle - case_start);
    $display("FIGURE cycles %0d", cycle);
    $display("phase latency: worst %0d, best %0d over %0d beats", phase_worst, phase_best, phase_beats);
    if (phase_accepted.size() != 0)
      fail($sformatf("%0d accepted frame-11 beats never reached the moment sums, the first at cycle %0d",
                     phase_accepted.size(), phase_accepted[0]));
    if (long_stalls) begin
      $display("input held at frame 11 behind stalled verdicts for %0d cycles", interlock_cycles);
      if (interlock_cycles == 0) fail("s_pix_tready never fell at frame 11 while the verdicts were stalled");
    end
    if (steady) begin
      if (first_beat_cycle < 0) fail("no beat accepted");
      $display("FIGURE pixels_per_cycle %.3f", real'(LANES * beats_accepted) / real'(last_beat_cycle - first_beat_cycle + 1));
      $display("FIGURE verdict_latency_cycles %0d", worst_latency);
      if (LANES * beats_accepted < 3 * (last_beat_cycle - first_beat_cycle + 1))
        fail("fewer than 3.0 pixels a cycle");
      if (unmatched_fields != 0 || field_ends.size() != 0)
        fail($sformatf("verdict latency not measured: %0d fields without verdicts, %0d last verdicts without a field",
                       field_ends.size(), unmatched_fields));
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("last verdict %0d cycles after the field's last beat, limit %0d", worst_latency, LATENCY_LIMIT));
      if (phase_beats == 0) fail("phase latency not measured: no frame-11 beat reached the moment sums");
      $display("FIGURE phase_latency_cycles %0d", phase_worst);
    end
  endtask

  initial begin
    string list;
    string cases [$];
    int from;

    if (!$value$plusargs("test=%s", list)) fail("no +test=<case>");
    void'($value$plusargs("seed=%d", seed));
    from = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list.getc(index) == ",") begin
        cases.push_back(list.substr(from, index - 1));
        from = index + 1;
      end

    foreach (cases[number]) begin
      if (number > 0) next_case();
      test = cases[number];
      play_case();
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
