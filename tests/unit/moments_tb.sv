// Random tiles through the moment unit, checked against the model's moment sums.
module moments_tb;

  localparam int LANES = 3;
  localparam int BEATS = 512;
  localparam int TILES = 40;
  localparam int WRITE_LIMIT = 40;    // cycles from the token to the last bank write

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  logic                  phase_valid = 1'b0;
  logic [8:0]            phase_index = '0;
  logic [24*LANES-1:0]   phase_z = '0;
  logic [LANES-1:0]      phase_bare = '0;
  logic [11:0]           f11_origin_x = '0;
  logic [11:0]           f11_origin_y = '0;
  logic [5:0]            f11_region = '0;
  logic                  tile_end = 1'b0;
  logic                  tile_end_ok = 1'b0;
  logic                  tile_end_last = 1'b0;
  logic [5:0]            tile_end_region = '0;
  logic [11:0]           tile_end_origin_x = '0;
  logic [11:0]           tile_end_origin_y = '0;
  logic                  mom_enable;
  logic                  mom_write;
  logic [7:0]            mom_addr;
  logic [63:0]           mom_wdata0;
  logic [63:0]           mom_wdata1;
  logic [63:0]           mom_rdata0;
  logic [63:0]           mom_rdata1;
  logic                  moments_busy;
  logic                  moments_field_done;
  logic [47:0]           moments_regions;
  logic                  beat_summed;

  hmc_moments #(.LANES(LANES)) dut (.*);

  hmc_sram_1p_256x64 u_bank0 (
    .clk(clk), .enable(mom_enable), .write(mom_write), .addr(mom_addr),
    .wdata(mom_wdata0), .rdata(mom_rdata0)
  );

  hmc_sram_1p_256x64 u_bank1 (
    .clk(clk), .enable(mom_enable), .write(mom_write), .addr(mom_addr),
    .wdata(mom_wdata1), .rdata(mom_rdata1)
  );

  // BANK SHADOW
  logic [63:0] shadow0 [256];
  logic [63:0] shadow1 [256];
  int          cycle = 0;
  int          last_write = 0;
  logic [47:0] regions_seen [$];    // flags of each field-done pulse

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mom_enable && mom_write) begin
      shadow0[mom_addr] <= mom_wdata0;
      shadow1[mom_addr] <= mom_wdata1;
      last_write <= cycle;
    end
    if (moments_field_done)
      regions_seen.push_back(moments_regions);
  end

  // EXPECTED SUMS
  longint      expected [48][9];   // n, Sx, Sy, Sz, Sxx, Sxy, Syy, Sxz, Syz
  logic [47:0] written = '0;
  int          errors = 0;
  int          checks = 0;
  bit          break_check = 1'b0;

  task automatic check_region(int region);
    longint got [9];
    int address;
    address = 5 * region;
    got[0] = shadow0[address];
    got[1] = shadow0[address + 1];
    got[2] = shadow0[address + 2];
    got[3] = shadow0[address + 3];
    got[4] = shadow0[address + 4];
    got[5] = shadow1[address];
    got[6] = shadow1[address + 1];
    got[7] = shadow1[address + 2];
    got[8] = shadow1[address + 3];
    for (int index = 0; index < 9; index++) begin
      longint want;
      want = expected[region][index];
      if (break_check && index == 3)
        want = want + 1;
      checks++;
      if (got[index] !== want) begin
        errors++;
        if (errors < 10)
          $display("region %0d sum %0d: got %h, expected %h", region, index, got[index], want);
      end
    end
  endtask

  // STIMULUS
  // Each extra close is the token of a tile with the last-tile flag that is aborted a beat or
  // two after its header, so it carries no pixels.
  task automatic run_tile(int region, bit ok, bit last, int bare_mode, int extra_closes);
    int origin_x;
    int origin_y;
    int beats;
    int token_delay;
    int start;
    longint sums [9];
    int closes;

    origin_x = $urandom_range(4096 - 16 * LANES);
    origin_y = $urandom_range(4064);
    if ($urandom_range(3) == 0) begin
      origin_x = 4096 - 16 * LANES;
      origin_y = 4064;
    end
    beats = ok ? BEATS : $urandom_range(BEATS - 1);
    token_delay = $urandom_range(3);
    for (int index = 0; index < 9; index++)
      sums[index] = 0;

    @(negedge clk);
    f11_origin_x = 12'(origin_x);
    f11_origin_y = 12'(origin_y);
    f11_region = 6'(region);
    repeat (2) @(negedge clk);

    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(15) == 0) begin
        phase_valid = 1'b0;
        @(negedge clk);
      end
      phase_valid = 1'b1;
      phase_index = 9'(beat);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [23:0] z;
        bit bare;
        case ($urandom_range(7))
          0:       z = 24'h7FFFFF;
          1:       z = 24'h800000;
          default: z = 24'($urandom);
        endcase
        case (bare_mode)
          0:       bare = 1'b0;
          1:       bare = 1'b1;
          default: bare = 1'($urandom);
        endcase
        phase_z[24*lane +: 24] = z;
        phase_bare[lane] = bare;
        if (bare) begin
          longint x;
          longint y;
          longint height;
          x = origin_x + LANES * (beat % 16) + lane;
          y = origin_y + beat / 16;
          height = longint'($signed(z));
          sums[0] += 1;
          sums[1] += x;
          sums[2] += y;
          sums[3] += height;
          sums[4] += x * x;
          sums[5] += x * y;
          sums[6] += y * y;
          sums[7] += x * height;
          sums[8] += y * height;
        end
      end
      if (beat == beats - 1 && token_delay == 0) begin
        tile_end = 1'b1;
        tile_end_ok = ok;
        tile_end_last = last;
        tile_end_region = 6'(region);
        tile_end_origin_x = 12'(origin_x);
        tile_end_origin_y = 12'(origin_y);
        start = cycle;
      end
      @(negedge clk);
      tile_end = 1'b0;
    end
    phase_valid = 1'b0;
    phase_bare = '0;
    phase_z = '0;

    if (token_delay != 0 || beats == 0) begin
      repeat (token_delay) @(negedge clk);
      tile_end = 1'b1;
      tile_end_ok = ok;
      tile_end_last = last;
      tile_end_region = 6'(region);
      tile_end_origin_x = 12'(origin_x);
      tile_end_origin_y = 12'(origin_y);
      start = cycle;
      @(negedge clk);
      tile_end = 1'b0;
    end

    for (int close = 0; close < extra_closes; close++) begin
      repeat ($urandom_range(2)) @(negedge clk);
      tile_end = 1'b1;
      tile_end_ok = 1'b0;
      tile_end_last = 1'b1;
      @(negedge clk);
      tile_end = 1'b0;
    end

    // The next frame 11 is thousands of cycles away; 80 is plenty.
    repeat (80) @(negedge clk);

    if (ok) begin
      if (last_write - start > WRITE_LIMIT) begin
        errors++;
        $display("region %0d write-back ended %0d cycles after the token", region, last_write - start);
      end
      for (int index = 0; index < 9; index++)
        expected[region][index] = written[region] ? expected[region][index] + sums[index] : sums[index];
      written[region] = 1'b1;
      check_region(region);
    end
    closes = int'(last) + extra_closes;
    checks++;
    if (regions_seen.size() != closes) begin
      errors++;
      $display("region %0d: %0d field-done pulses, expected %0d", region, regions_seen.size(),
               closes);
    end
    for (int close = 0; close < regions_seen.size() && close < closes; close++) begin
      logic [47:0] want;
      want = close == 0 ? written : '0;
      checks++;
      if (regions_seen[close] !== want) begin
        errors++;
        $display("field close %0d of %0d: regions %h, expected %h", close + 1, closes,
                 regions_seen[close], want);
      end
    end
    regions_seen.delete();
    if (closes != 0)
      written = '0;
  endtask

  initial begin
    int regions [6];
    if ($test$plusargs("break"))
      break_check = 1'b1;
    if ($test$plusargs("scan"))
      scan_en = 1'b1;
    for (int index = 0; index < 6; index++)
      regions[index] = $urandom_range(47);
    regions[5] = 47;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // TWO CLOSES IN ONE WRITE-BACK
    run_tile(regions[0], 1'b1, 1'b0, 1, 0);
    run_tile(regions[5], 1'b1, 1'b1, 2, 1);
    run_tile(regions[1], 1'b1, 1'b1, 2, 0);

    // RANDOM TILES
    for (int tile = 0; tile < TILES; tile++) begin
      int region;
      bit ok;
      bit last;
      int extra;
      region = regions[$urandom_range(5)];
      ok = $urandom_range(4) != 0;
      last = $urandom_range(3) == 0 || tile == TILES - 1;
      extra = $urandom_range(4) == 0 ? $urandom_range(1, 2) : 0;
      run_tile(region, ok, last, tile < 3 ? tile : $urandom_range(2, 4), extra);
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS moments: %0d tiles, %0d checks", TILES + 3, checks);
      $finish;
    end else begin
      $display("FAIL moments: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

endmodule
