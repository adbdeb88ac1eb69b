// Moment sums of a tile's bare-board pixels, added to its region's words in the moment banks.
module hmc_moments #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  phase_valid,
  input  logic [8:0]            phase_index,
  input  logic [24*LANES-1:0]   phase_z,
  input  logic [LANES-1:0]      phase_bare,
  input  logic [11:0]           f11_origin_x,
  input  logic [11:0]           f11_origin_y,
  input  logic [5:0]            f11_region,
  input  logic                  tile_end,
  input  logic                  tile_end_ok,
  input  logic                  tile_end_last,
  input  logic [5:0]            tile_end_region,
  input  logic [11:0]           tile_end_origin_x,
  input  logic [11:0]           tile_end_origin_y,
  output logic                  mom_enable,
  output logic                  mom_write,
  output logic [7:0]            mom_addr,
  output logic [63:0]           mom_wdata0,
  output logic [63:0]           mom_wdata1,
  input  logic [63:0]           mom_rdata0,
  input  logic [63:0]           mom_rdata1,
  output logic                  moments_busy,
  output logic                  moments_field_done,
  output logic [47:0]           moments_regions,
  output logic                  beat_summed
);

  localparam int PIXELS = hmc_pkg::BEATS * LANES;
  localparam int COLUMNS = 16 * LANES;
  localparam int COUNT_WIDTH = $clog2(PIXELS + 1);
  localparam int X_WIDTH = $clog2(PIXELS * 4095 + 1);
  localparam int U_WIDTH = $clog2(PIXELS * (4095 + 2 * (COLUMNS - 1)) + 1);
  localparam int Z_WIDTH = 24 + $clog2(PIXELS);
  localparam int ROW_WIDTH = 25 + $clog2(16 * LANES * LANES);
  localparam int SECOND_WIDTH = 36;
  localparam int THIRD_WIDTH = 48;
  localparam int SCALE = 12;                     // conversion steps, one per origin bit
  localparam int WORDS = 5;
  localparam int LIMBS = 4;

  // Steps count from the token, which may come with the last beat. Conversion starts once the
  // z sum has settled. Word i is read at STEP_READ + 4i, its limbs are picked from the sums two
  // to five cycles later, after each limb of the third-order sums has settled, and it is written
  // at STEP_READ + 4i + 7. Reads and writes never meet on the port.
  localparam logic [5:0] STEP_CONVERT = 6'd3;
  localparam logic [5:0] STEP_READ = STEP_CONVERT + 6'(SCALE) - 6'd1;
  localparam logic [5:0] STEP_WRITE = STEP_READ + 6'd7;
  localparam logic [5:0] STEP_END = STEP_WRITE + 6'(4 * (WORDS - 1));

  // The region comes with the token.
  logic unused;
  assign unused = ^f11_region;

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  hmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TILE ORIGIN
  logic [11:0] origin_x;
  logic [11:0] origin_y;
  logic [13:0] origin_x3;
  logic [13:0] origin_y3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
      origin_x3 <= '0;
      origin_y3 <= '0;
    end else begin
      origin_x <= f11_origin_x;
      origin_y <= f11_origin_y;
      origin_x3 <= 14'(origin_x) + 14'({origin_x, 1'b0});
      origin_y3 <= 14'(origin_y) + 14'({origin_y, 1'b0});
    end
  end

  function automatic logic [14:0] times_count(logic [3:0] count_select, logic [11:0] base, logic [13:0] base3);
    return (count_select[0] ? 15'(base) : '0) | (count_select[1] ? 15'({base, 1'b0}) : '0)
         | (count_select[2] ? 15'(base3) : '0) | (count_select[3] ? 15'({base, 2'b0}) : '0);
  endfunction

  // INPUT REGISTER
  // Pixels that are not valid bare-board pixels enter as zeros, so every later stage adds
  // without a valid gate.
  logic                   in_valid;
  logic [8:0]             in_index;
  logic [LANES-1:0][23:0] in_z;
  logic [2:0]             in_count;              // bare pixels in the beat
  logic [3:0]             in_lane_sum;           // lane numbers of the bare pixels
  logic [4:0]             in_lane_square_sum;
  logic [3:0]             in_count_select;       // one-hot, counts 1 to 4
  logic [7:0]             in_column_sum;         // columns of the bare pixels
  logic [7:0]             in_row_sum;            // bare pixels times the row

  logic [2:0] bare_count;
  logic [3:0] lane_sum;
  logic [4:0] lane_square_sum;

  always_comb begin
    bare_count = '0;
    lane_sum = '0;
    lane_square_sum = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (phase_valid && phase_bare[lane]) begin
        bare_count = bare_count + 3'd1;
        lane_sum = lane_sum + 4'(lane);
        lane_square_sum = lane_square_sum + 5'(lane * lane);
      end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_index <= '0;
      in_z <= '0;
      in_count <= '0;
      in_lane_sum <= '0;
      in_lane_square_sum <= '0;
      in_count_select <= '0;
      in_column_sum <= '0;
      in_row_sum <= '0;
    end else begin
      in_valid <= phase_valid;
      in_index <= phase_index;
      for (int lane = 0; lane < LANES; lane++)
        in_z[lane] <= phase_valid && phase_bare[lane] ? phase_z[24*lane +: 24] : '0;
      in_count <= bare_count;
      in_lane_sum <= lane_sum;
      in_lane_square_sum <= lane_square_sum;
      for (int count = 1; count <= 4; count++)
        in_count_select[count-1] <= bare_count == 3'(count);
      in_column_sum <= 8'(LANES) * 8'(phase_index[3:0]) * 8'(bare_count) + 8'(lane_sum);
      in_row_sum <= 8'(bare_count) * 8'(phase_index[8:4]);
    end
  end

  // BEAT SUMS
  logic [7:0]  column_sum;
  logic [13:0] square_sum;
  logic [25:0] z_beat;
  logic [26:0] z_weighted;                       // minus the lane-weighted z sum

  always_comb begin
    z_beat = '0;
    z_weighted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      z_beat = z_beat + 26'($signed(in_z[lane]));
      z_weighted = z_weighted - 27'($signed(in_z[lane]) * lane);
    end
    column_sum = in_column_sum;
    square_sum = 14'(LANES * LANES) * 14'(in_index[3:0] * in_index[3:0]) * 14'(in_count)
               + 14'(2 * LANES) * 14'(in_index[3:0]) * 14'(in_lane_sum) + 14'(in_lane_square_sum);
  end

  logic [14:0] x_part;
  logic [14:0] y_part;

  assign x_part = times_count(in_count_select, origin_x, origin_x3);
  assign y_part = times_count(in_count_select, origin_y, origin_y3);

  logic        row_start;                        // valid beat in column 0
  logic        row_rest;                         // valid beat in a later column
  logic [2:0]  beat_count;
  logic [15:0] beat_x;
  logic [15:0] beat_u;
  logic [15:0] beat_y;
  logic [13:0] beat_square;
  logic [25:0] beat_z;
  logic [26:0] beat_z_weighted;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= 1'b0;
      row_rest <= 1'b0;
      beat_count <= '0;
      beat_x <= '0;
      beat_u <= '0;
      beat_y <= '0;
      beat_square <= '0;
      beat_z <= '0;
      beat_z_weighted <= '0;
    end else begin
      row_start <= in_valid && in_index[3:0] == 4'd0;
      row_rest <= in_valid && in_index[3:0] != 4'd0;
      beat_count <= in_count;
      beat_x <= 16'(x_part) + 16'(column_sum);
      beat_u <= 16'(x_part) + 16'({column_sum, 1'b0});
      beat_y <= 16'(y_part) + 16'(in_row_sum);
      beat_square <= square_sum;
      beat_z <= z_beat;
      beat_z_weighted <= z_weighted;
    end
  end

  // SEQUENCE
  logic        seq_active;
  logic [5:0]  step;
  logic        tile_ok;
  logic [5:0]  tile_region;
  logic [7:0]  base_addr;
  logic        first_write;
  logic        tile_open;
  logic [47:0] written;
  logic [11:0] tile_origin_x;
  logic [11:0] tile_origin_y;

  logic seq_start;
  logic seq_end;

  assign seq_start = tile_end && !seq_active;
  assign seq_end = seq_active && step == STEP_END;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      step <= '0;
      tile_ok <= 1'b0;
      tile_region <= '0;
      base_addr <= '0;
      first_write <= 1'b0;
      tile_open <= 1'b0;
      written <= '0;
      tile_origin_x <= '0;
      tile_origin_y <= '0;
    end else begin
      if (moments_field_done)
        written <= '0;
      if (in_valid)
        tile_open <= 1'b1;
      if (seq_start) begin
        seq_active <= 1'b1;
        step <= '0;
        tile_ok <= tile_end_ok;
        tile_region <= tile_end_region;
        base_addr <= 8'({tile_end_region, 2'b00}) + 8'(tile_end_region);
        first_write <= !written[tile_end_region] || moments_field_done;
        tile_open <= 1'b0;
        tile_origin_x <= tile_end_origin_x;
        tile_origin_y <= tile_end_origin_y;
      end else if (seq_active) begin
        step <= step + 6'd1;
        if (seq_end) begin
          seq_active <= 1'b0;
          if (tile_ok)
            written[tile_region] <= 1'b1;
        end
      end
    end
  end

  // FIELD CLOSES
  // A token with the last-tile flag that arrives during a write-back belongs to a tile aborted
  // before its frame 11, so it has no sums but still closes a field. Every close is counted and
  // pulsed on its own after the write-back, one a cycle, because the solver queues one set of
  // region flags per close.
  logic [2:0] closes;                            // field closes not yet pulsed
  logic       close_in;
  logic       close_out;

  assign close_in = tile_end && tile_end_last;
  assign close_out = closes != '0 && (seq_end || !seq_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closes <= '0;
      moments_field_done <= 1'b0;
    end else begin
      closes <= closes + 3'(close_in) - 3'(close_out);
      moments_field_done <= close_out;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(close_in && !close_out && closes == '1));

  // An accepted tile ends thousands of cycles after the previous close, so none is pending.
  assert property (@(posedge clk) disable iff (!rst_n) !(tile_end && tile_end_ok && closes != '0));

  assign moments_regions = written;
  assign moments_busy = tile_open || seq_active;
  assign beat_summed = row_start || row_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gate_enable <= 1'b0;
    else
      gate_enable <= phase_valid || in_valid || tile_end || tile_open || seq_active;
  end

  // A tile with an accepted write-back always arrives long after the previous one.
  assert property (@(posedge clk) disable iff (!rst_n) !(tile_end && tile_end_ok && seq_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(phase_valid && seq_active));

  // CONVERSION CONTROLS
  // The coefficients are loaded just before conversion and shift every cycle, so they are zero
  // outside it and gate the conversion terms on their own. Origin y + 31 selects three sums, so
  // it is held three times. The yy copy is held inverted and the yz copy is loaded a cycle early
  // and one bit wider, so that synthesis cannot merge the three into one register with a fanout
  // of 150.
  logic        coef_load;
  logic        coef_early;
  logic [11:0] coef_x;                           // origin x
  logic [11:0] coef_xz;                          // origin x + 15 * LANES
  logic [11:0] coef_y;                           // origin y + 31, for xy
  logic [11:0] coef_yy_n;                        // inverted, for yy
  logic [12:0] coef_yz;                          // one bit wider and loaded early, for yz
  logic [11:0] origin_y31;

  assign coef_early = seq_active && step == STEP_CONVERT - 6'd2;
  assign coef_load = seq_active && step == STEP_CONVERT - 6'd1;
  assign origin_y31 = tile_origin_y + 12'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_x <= '0;
      coef_xz <= '0;
      coef_y <= '0;
      coef_yy_n <= '1;
      coef_yz <= '0;
    end else begin
      coef_x <= coef_load ? tile_origin_x : coef_x >> 1;
      coef_xz <= coef_load ? tile_origin_x + 12'(15 * LANES) : coef_xz >> 1;
      coef_y <= coef_load ? origin_y31 : coef_y >> 1;
      coef_yy_n <= coef_load ? ~origin_y31 : {1'b1, coef_yy_n[11:1]};
      coef_yz <= coef_early ? {origin_y31, 1'b0} : coef_yz >> 1;
    end
  end

  logic take_x;
  logic take_xz;
  logic take_xy;
  logic take_yy;
  logic take_yz;

  assign take_x = coef_x[0];
  assign take_xz = coef_xz[0];
  assign take_xy = coef_y[0];
  assign take_yy = !coef_yy_n[0];
  assign take_yz = coef_yz[0];

  // Each sum group has its own shift window and clear pulse. Every copy depends on its own
  // state, so that synthesis keeps the copies apart and no control net fans out to the whole
  // datapath.
  localparam int GROUPS = 10;
  localparam int G_COUNT = 0;
  localparam int G_U = 1;
  localparam int G_X = 2;
  localparam int G_Y = 3;
  localparam int G_Z = 4;
  localparam int G_ROW = 5;
  localparam int G_XX = 6;
  localparam int G_XY = 7;
  localparam int G_YY = 8;
  localparam int G_XZ = 9;

  logic [GROUPS:0] clear;                        // group G_XZ + 1 is the yz sum
  logic [3:0]      shifting;                     // u, x, y and z sums double in conversion

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= '0;
      shifting <= '0;
    end else begin
      for (int group = 0; group <= GROUPS; group++)
        clear[group] <= !clear[group] && seq_active && step == STEP_END - 6'd1;
      for (int group = 0; group < 4; group++)
        shifting[group] <= shifting[group] ? step != STEP_CONVERT + 6'(SCALE) - 6'd1
                                           : coef_load;
    end
  end

  // FIRST-ORDER SUMS
  logic [COUNT_WIDTH-1:0]   count_sum;
  logic [U_WIDTH+SCALE-1:0] u_sum;               // x sum plus column sum, shifted in conversion
  logic [X_WIDTH+SCALE-1:0] x_sum;
  logic [X_WIDTH+SCALE-1:0] y_sum;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_sum <= '0;
      u_sum <= '0;
      x_sum <= '0;
      y_sum <= '0;
    end else begin
      if (clear[G_COUNT])
        count_sum <= '0;
      else
        count_sum <= count_sum + COUNT_WIDTH'(beat_count);
      if (clear[G_U])
        u_sum <= '0;
      else if (shifting[0])
        u_sum <= u_sum << 1;
      else
        u_sum[U_WIDTH-1:0] <= u_sum[U_WIDTH-1:0] + U_WIDTH'(beat_u);
      if (clear[G_X])
        x_sum <= '0;
      else if (shifting[1])
        x_sum <= x_sum << 1;
      else
        x_sum[X_WIDTH-1:0] <= x_sum[X_WIDTH-1:0] + X_WIDTH'(beat_x);
      if (clear[G_Y])
        y_sum <= '0;
      else if (shifting[2])
        y_sum <= y_sum << 1;
      else
        y_sum[X_WIDTH-1:0] <= y_sum[X_WIDTH-1:0] + X_WIDTH'(beat_y);
    end
  end

  // Z SUM AND ROW PREFIX
  localparam int Z_SHIFTED = Z_WIDTH + SCALE;

  logic [Z_SHIFTED-1:0]      z_value;
  logic [Z_SHIFTED-1:0]      z_carries;
  logic [ROW_WIDTH-1:0]      row_value;
  logic [ROW_WIDTH-1:0]      row_carries;
  logic [0:0][Z_SHIFTED-1:0] z_terms;
  logic [2:0][ROW_WIDTH-1:0] row_terms;

  always_comb begin
    z_terms[0] = Z_SHIFTED'($signed(beat_z));
    for (int bit_index = 0; bit_index < 3; bit_index++)
      row_terms[bit_index] = LANES[bit_index] ? ROW_WIDTH'($signed(beat_z)) << bit_index : '0;
  end

  hmc_moments_acc #(.WIDTH(Z_SHIFTED), .LIMB(24), .TERMS(1)) u_z_sum (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .clear    (clear[G_Z]),
    .restart  (1'b0),
    .shift    (shifting[3]),
    .terms    (z_terms),
    .carry_in (2'd0),
    .value    (z_value),
    .carries  (z_carries)
  );

  // LANES times the z sum of the row so far
  hmc_moments_acc #(.WIDTH(ROW_WIDTH), .LIMB(17), .TERMS(3)) u_row_sum (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .clear    (clear[G_ROW]),
    .restart  (row_start),
    .shift    (1'b0),
    .terms    (row_terms),
    .carry_in (2'd0),
    .value    (row_value),
    .carries  (row_carries)
  );

  // SECOND- AND THIRD-ORDER SUMS
  // The y-weighted sums collect each row's starting value, and xz the row prefix before each beat
  // less the lane-weighted z. Conversion subtracts origin y + 31 (x + 15 * LANES for xz) times the
  // first-order sum, so these four hold the negated field sums for the second bank. No beat
  // arrives during conversion, so the beat and conversion terms simply combine.
  logic [0:0][SECOND_WIDTH-1:0] xx_terms;
  logic [0:0][SECOND_WIDTH-1:0] xy_terms;
  logic [0:0][SECOND_WIDTH-1:0] yy_terms;
  logic [2:0][THIRD_WIDTH-1:0]  xz_terms;
  logic [1:0][THIRD_WIDTH-1:0]  yz_terms;

  always_comb begin
    xx_terms[0] = (take_x ? SECOND_WIDTH'(u_sum) : '0) | SECOND_WIDTH'(beat_square);
    xy_terms[0] = take_xy ? ~SECOND_WIDTH'(x_sum) : row_start ? SECOND_WIDTH'(x_sum[X_WIDTH-1:0]) : '0;
    yy_terms[0] = take_yy ? ~SECOND_WIDTH'(y_sum) : row_start ? SECOND_WIDTH'(y_sum[X_WIDTH-1:0]) : '0;
    xz_terms[0] = (take_xz ? ~THIRD_WIDTH'($signed(z_value)) : '0) | THIRD_WIDTH'($signed(beat_z_weighted));
    xz_terms[1] = row_rest ? THIRD_WIDTH'($signed(row_value)) : '0;
    xz_terms[2] = row_rest ? THIRD_WIDTH'(row_carries) : '0;
    yz_terms[0] = take_yz ? ~THIRD_WIDTH'($signed(z_value)) : row_start ? THIRD_WIDTH'($signed(z_value)) : '0;
    yz_terms[1] = row_start ? THIRD_WIDTH'(z_carries) : '0;
  end

  logic [SECOND_WIDTH-1:0] xx_value;
  logic [SECOND_WIDTH-1:0] xy_value;
  logic [SECOND_WIDTH-1:0] yy_value;
  logic [THIRD_WIDTH-1:0]  xz_value;
  logic [THIRD_WIDTH-1:0]  yz_value;

  hmc_moments_acc #(.WIDTH(SECOND_WIDTH), .LIMB(16), .TERMS(1)) u_xx_sum (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .clear    (clear[G_XX]),
    .restart  (1'b0),
    .shift    (1'b0),
    .terms    (xx_terms),
    .carry_in (2'd0),
    .value    (xx_value),
    .carries  ()
  );

  hmc_moments_acc #(.WIDTH(SECOND_WIDTH), .LIMB(16), .TERMS(1)) u_xy_sum (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .clear    (clear[G_XY]),
    .restart  (1'b0),
    .shift    (1'b0),
    .terms    (xy_terms),
    .carry_in (2'(take_xy)),
    .value    (xy_value),
    .carries  ()
  );

  hmc_moments_acc #(.WIDTH(SECOND_WIDTH), .LIMB(16), .TERMS(1)) u_yy_sum (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .clear    (clear[G_YY]),
    .restart  (1'b0),
    .shift    (1'b0),
    .terms    (yy_terms),
    .carry_in (2'(take_yy)),
    .value    (yy_value),
    .carries  ()
  );

  hmc_moments_acc #(.WIDTH(THIRD_WIDTH), .LIMB(16), .TERMS(3)) u_xz_sum (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .clear    (clear[G_XZ]),
    .restart  (1'b0),
    .shift    (1'b0),
    .terms    (xz_terms),
    .carry_in (2'(take_xz)),
    .value    (xz_value),
    .carries  ()
  );

  hmc_moments_acc #(.WIDTH(THIRD_WIDTH), .LIMB(16), .TERMS(2)) u_yz_sum (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .clear    (clear[G_XZ+1]),
    .restart  (1'b0),
    .shift    (1'b0),
    .terms    (yz_terms),
    .carry_in (2'(take_yz)),
    .value    (yz_value),
    .carries  ()
  );

  // BANK PORT
  function automatic logic is_step(logic [5:0] value, logic [5:0] first);
    for (int word = 0; word < WORDS; word++)
      if (value == first + 6'(4 * word))
        return 1'b1;
    return 1'b0;
  endfunction

  logic       read_next;
  logic       write_next;
  logic [2:0] word_index;                        // word of the next access

  assign read_next = seq_active && tile_ok && !first_write && is_step(step + 6'd1, STEP_READ);
  assign write_next = seq_active && tile_ok && is_step(step + 6'd1, STEP_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_enable <= 1'b0;
      mom_write <= 1'b0;
      mom_addr <= '0;
    end else begin
      mom_enable <= read_next || write_next;
      mom_write <= write_next;
      mom_addr <= base_addr + 8'(word_index);
    end
  end

  always_comb begin
    word_index = '0;
    for (int word = 0; word < WORDS; word++)
      if (step + 6'd1 == STEP_READ + 6'(4 * word) || step + 6'd1 == STEP_WRITE + 6'(4 * word))
        word_index = 3'(word);
  end

  // BANK WRITE-BACK
  // Each word pair is read, added in four 16-bit limbs on one adder per bank and written from
  // the result register. A one-hot pick walks through the twenty limbs, one a cycle, and loads
  // the limb operands a cycle ahead of the adder.
  logic [WORDS-1:0][LIMBS-1:0] pick;
  logic                        first_limb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= '0;
      first_limb <= 1'b0;
    end else begin
      pick <= {pick[WORDS-1:0] << 1} | (WORDS * LIMBS)'(seq_active && step == STEP_READ + 6'd1);
      first_limb <= 1'b0;
      for (int word = 0; word < WORDS; word++)
        if (pick[word][0])
          first_limb <= 1'b1;
    end
  end

  // The second bank's sums are held negated, so that bank subtracts.
  logic [WORDS-1:0][63:0] sum0;
  logic [WORDS-1:0][63:0] sum1;

  assign sum0[0] = 64'(count_sum);
  assign sum0[1] = 64'(x_sum[X_WIDTH+SCALE-1:SCALE]);
  assign sum0[2] = 64'(y_sum[X_WIDTH+SCALE-1:SCALE]);
  assign sum0[3] = 64'($signed(z_value[Z_SHIFTED-1:SCALE]));
  assign sum0[4] = 64'($signed(xx_value));
  assign sum1[0] = ~64'($signed(xy_value));
  assign sum1[1] = ~64'($signed(yy_value));
  assign sum1[2] = ~64'($signed(xz_value));
  assign sum1[3] = ~64'($signed(yz_value));
  assign sum1[4] = '1;

  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic [15:0] addend0;
  logic [15:0] addend1;
  logic [15:0] old0;
  logic [15:0] old1;
  logic [15:0] next_addend0;
  logic [15:0] next_addend1;
  logic [15:0] next_old0;
  logic [15:0] next_old1;

  always_comb begin
    next_addend0 = '0;
    next_addend1 = '0;
    next_old0 = '0;
    next_old1 = '0;
    for (int word = 0; word < WORDS; word++)
      for (int limb = 0; limb < LIMBS; limb++)
        if (pick[word][limb]) begin
          next_addend0 = next_addend0 | sum0[word][16*limb +: 16];
          next_addend1 = next_addend1 | sum1[word][16*limb +: 16];
          next_old0 = next_old0 | read_word0[16*limb +: 16];
          next_old1 = next_old1 | read_word1[16*limb +: 16];
        end
  end

  // The first write-back of a region in a field replaces its words.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word0 <= '0;
      read_word1 <= '0;
      addend0 <= '0;
      addend1 <= '0;
      old0 <= '0;
      old1 <= '0;
    end else begin
      read_word0 <= mom_rdata0;
      read_word1 <= mom_rdata1;
      addend0 <= next_addend0;
      addend1 <= next_addend1;
      old0 <= first_write ? '0 : next_old0;
      old1 <= first_write ? '0 : next_old1;
    end
  end

  logic [1:0]  limb_carry;
  logic [16:0] limb_sum0;
  logic [16:0] limb_sum1;
  logic [63:0] result0;
  logic [63:0] result1;

  assign limb_sum0 = 17'(old0) + 17'(addend0) + 17'(limb_carry[0] && !first_limb);
  assign limb_sum1 = 17'(old1) + 17'(addend1) + 17'(limb_carry[1] || first_limb);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      limb_carry <= '0;
      result0 <= '0;
      result1 <= '0;
    end else begin
      limb_carry <= {limb_sum1[16], limb_sum0[16]};
      result0 <= {limb_sum0[15:0], result0[63:16]};
      result1 <= {limb_sum1[15:0], result1[63:16]};
    end
  end

  assign mom_wdata0 = result0;
  assign mom_wdata1 = result1;

endmodule
