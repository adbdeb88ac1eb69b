// Plane fits, pad correction and verdicts at each field close, the post-reset sweep and the reference bank.
module hmc_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tile_end,
  input  logic        tile_end_ok,
  input  logic        tile_end_last,
  input  logic [15:0] tile_end_vscale,
  input  logic        moments_field_done,
  input  logic [47:0] moments_regions,
  input  logic        pads_field_done,
  input  logic        pads_dropped,
  output logic        solver_busy,
  output logic        close_taken,
  output logic        sweep_busy,
  output logic        ref_free,
  output logic        field_done,
  output logic        mom_enable,
  output logic        mom_write,
  output logic [7:0]  mom_addr,
  output logic [63:0] mom_wdata0,
  output logic [63:0] mom_wdata1,
  input  logic [63:0] mom_rdata0,
  input  logic [63:0] mom_rdata1,
  output logic        pad_enable,
  output logic        pad_write,
  output logic [8:0]  pad_addr,
  output logic [63:0] pad_wdata0,
  output logic [63:0] pad_wdata1,
  input  logic [63:0] pad_rdata0,
  input  logic [63:0] pad_rdata1,
  input  logic        ref_req,
  input  logic        ref_write,
  input  logic [8:0]  ref_addr,
  input  logic [63:0] ref_wdata,
  output logic        ref_ack,
  output logic [63:0] ref_rdata,
  output logic        ver_valid,
  output logic [63:0] ver_data,
  output logic        ver_last,
  input  logic        ver_ready
);

  localparam int REGIONS = hmc_pkg::REGIONS;
  localparam int PADS = hmc_pkg::PADS;
  localparam int ACC = 136;              // accumulator, exact for every sum of products
  localparam int PRODUCT = 100;          // 66 x 34 signed product
  localparam int QUEUE = hmc_pkg::CLOSE_QUEUE;
  localparam int VERDICTS = 8;           // verdict queue entries
  localparam int REGION_STEPS = 72;

  // Region schedule. Every step is fixed, so a field takes the same time
  // whatever its data. A multiplier pass issued at step s is in the
  // accumulator at step s + 4.
  localparam int STEP_RN = 4;            // divider start for Rn
  localparam int STEP_UXY = 10;          // U captures
  localparam int STEP_UYY = 14;
  localparam int STEP_UXX = 18;
  localparam int STEP_UXZ = 22;
  localparam int STEP_UYZ = 26;
  localparam int STEP_S1 = 21;
  localparam int STEP_S2 = 29;
  localparam int STEP_D = 29;
  localparam int STEP_R = 31;            // divider start for R
  localparam int STEP_A = 36;
  localparam int STEP_B = 38;
  localparam int STEP_RN_DONE = STEP_RN + 17;
  localparam int STEP_R_DONE = STEP_R + 17;
  localparam int STEP_CLAMP = 52;        // plane shift into the clamp stage
  localparam int STEP_COEF_A = 55;
  localparam int STEP_COEF_B = 56;
  localparam int STEP_Q = 61;
  localparam int STEP_C = 69;            // c leaves the accumulator
  localparam int STEP_WRITE = REGION_STEPS - 1;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    FIT,
    RECORDS,
    DRAIN
  } state_t;

  state_t state;

  // CLOCK GATE
  // The arithmetic only clocks while a field is being solved.
  logic active;
  logic gated_clk;

  assign active = state == FIT || state == RECORDS || state == DRAIN;

  hmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FIELD CLOSE QUEUES
  // The close token, the moment unit's flags and the pad tracker's flag of
  // one field arrive at different times. A field whose last tile is aborted
  // can close while the solver still works on the one before.
  logic [16:0] close_entry [QUEUE];
  logic [47:0] regions_entry [QUEUE];
  logic        dropped_entry [QUEUE];
  logic [2:0]  close_count;
  logic [2:0]  regions_count;
  logic [2:0]  dropped_count;
  logic [1:0]  close_head;
  logic [1:0]  regions_head;
  logic [1:0]  dropped_head;
  logic        field_error;
  logic        close_push;
  logic        job_start;
  logic        job_ready;                // a whole field close is queued
  logic [2:0]  close_next;
  logic [2:0]  regions_next;
  logic [2:0]  dropped_next;

  assign close_push = tile_end && tile_end_last;
  assign job_start = state == IDLE && job_ready;
  assign close_taken = job_start;
  assign close_next = close_count + 3'(close_push) - 3'(job_start);
  assign regions_next = regions_count + 3'(moments_field_done) - 3'(job_start);
  assign dropped_next = dropped_count + 3'(pads_field_done) - 3'(job_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_error <= 1'b0;
      close_count <= '0;
      regions_count <= '0;
      dropped_count <= '0;
      job_ready <= 1'b0;
      close_head <= '0;
      regions_head <= '0;
      dropped_head <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        close_entry[i] <= '0;
        regions_entry[i] <= '0;
        dropped_entry[i] <= 1'b0;
      end
    end else begin
      if (tile_end) begin
        field_error <= (field_error || !tile_end_ok) && !tile_end_last;
      end
      if (close_push) begin
        close_entry[2'(close_head + 2'(close_count))] <= {field_error || !tile_end_ok, tile_end_vscale};
      end
      if (moments_field_done) begin
        regions_entry[2'(regions_head + 2'(regions_count))] <= moments_regions;
      end
      if (pads_field_done) begin
        dropped_entry[2'(dropped_head + 2'(dropped_count))] <= pads_dropped;
      end
      close_count <= close_next;
      regions_count <= regions_next;
      dropped_count <= dropped_next;
      job_ready <= close_next != 0 && regions_next != 0 && dropped_next != 0;
      if (job_start) begin
        close_head <= close_head + 2'd1;
        regions_head <= regions_head + 2'd1;
        dropped_head <= dropped_head + 2'd1;
      end
    end
  end

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    close_count <= 3'(QUEUE) && regions_count <= 3'(QUEUE) && dropped_count <= 3'(QUEUE));

  // JOB
  logic [15:0] job_vscale;
  logic        job_incomplete;
  logic        job_dropped;
  logic [47:0] job_regions;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_vscale <= '0;
      job_incomplete <= 1'b0;
      job_dropped <= 1'b0;
      job_regions <= '0;
    end else if (job_start) begin
      {job_incomplete, job_vscale} <= close_entry[close_head];
      job_regions <= regions_entry[regions_head];
      job_dropped <= dropped_entry[dropped_head];
    end
  end

  // SEQUENCER
  logic [6:0] step;
  logic [5:0] region;
  logic [7:0] region_base;               // 5 * region
  logic [8:0] sweep_addr;
  logic [8:0] record;
  logic       record_clear;              // second cycle of a record
  logic       records_issued;
  logic       record_issue;
  logic       drain_done;
  logic [3:0] in_flight;
  logic [3:0] verdict_count;
  logic [13:0] record_stage;
  logic [14:0] at;                       // a record is at step k of the pipeline

  assign record_issue = state == RECORDS && !records_issued && !record_clear
                        && 5'(in_flight) + 5'(verdict_count) < 5'(VERDICTS);
  assign at = {record_stage, record_issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      step <= '0;
      region <= '0;
      region_base <= '0;
      sweep_addr <= '0;
      record <= '0;
      record_clear <= 1'b0;
      records_issued <= 1'b0;
    end else begin
      case (state)
        SWEEP: begin
          sweep_addr <= sweep_addr + 9'd1;
          if (sweep_addr == 9'(PADS - 1)) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (job_start) begin
            state <= FIT;
            step <= '0;
            region <= '0;
            region_base <= '0;
          end
        end
        FIT: begin
          if (step == 7'(REGION_STEPS - 1)) begin
            step <= '0;
            region <= region + 6'd1;
            region_base <= region_base + 8'd5;
            if (region == 6'(REGIONS - 1)) begin
              state <= RECORDS;
              record <= '0;
              record_clear <= 1'b0;
              records_issued <= 1'b0;
            end
          end else begin
            step <= step + 7'd1;
          end
        end
        RECORDS: begin
          if (record_issue) begin
            record_clear <= 1'b1;
          end else if (record_clear) begin
            record_clear <= 1'b0;
            record <= record + 9'd1;
            records_issued <= record == 9'(PADS - 1);
          end
          // The banks stay with the solver until its last plane read.
          if (records_issued && at[3:1] == '0) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Step-decoded enables below leave out the state, since the step stays at
  // zero outside a fit and no enable decodes step zero alone.
  step_idle: assert property (@(posedge clk) disable iff (!rst_n) state != FIT |-> step == '0);

  assign sweep_busy = state == SWEEP;
  assign solver_busy = state == FIT || state == RECORDS;

  // REFERENCE FREE WINDOW
  logic ref_owned;                       // sweep or record reads

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_free <= 1'b0;
    end else if (close_push) begin
      ref_free <= 1'b0;
    end else if (state == DRAIN && !ref_owned) begin
      ref_free <= 1'b1;
    end
  end

  // ARITHMETIC REGISTERS
  logic [63:0] mom_read0;
  logic [63:0] mom_read1;
  logic signed [63:0] sum_n;
  logic signed [63:0] sum_x;
  logic signed [63:0] sum_y;
  logic signed [63:0] sum_z;
  logic signed [63:0] sum_xx;
  logic signed [63:0] sum_xy;
  logic signed [63:0] sum_yy;
  logic signed [63:0] sum_xz;
  logic signed [63:0] sum_yz;
  logic               n_zero;
  logic signed [ACC-1:0] u_xx;
  logic signed [ACC-1:0] u_xy;
  logic signed [ACC-1:0] u_yy;
  logic signed [ACC-1:0] u_xz;
  logic signed [ACC-1:0] u_yz;
  logic [ACC-1:0]     magnitude;         // |U| - 1 for a negative U
  logic               magnitude_negative;
  logic [7:0]         magnitude_length;
  logic [7:0]         length_first;      // longest of |Uxx|, |Uxy|, |Uyy|
  logic [7:0]         length_second;     // longest of |Uxz|, |Uyz|
  logic [7:0]         s1;
  logic [7:0]         s2;
  logic signed [30:0] v_xx;
  logic signed [30:0] v_xy;
  logic signed [30:0] v_yy;
  logic signed [30:0] v_xz;
  logic signed [30:0] v_yz;
  logic [62:0]        det;
  logic               det_positive;
  logic [6:0]         det_length;
  logic [6:0]         n_length;
  logic signed [63:0] num_a;
  logic signed [63:0] num_b;
  logic [32:0]        recip_d;
  logic [32:0]        recip_n;
  logic signed [9:0]  plane_shift;
  logic signed [31:0] coef_a;
  logic signed [31:0] coef_b;
  logic signed [ACC-1:0] q_sum;

  logic signed [ACC-1:0] acc;
  logic signed [47:0]    clamped;

  // Leading one by 16-bit chunks, so the depth stays logarithmic.
  function automatic logic [7:0] bit_length(input logic [ACC-1:0] value);
    logic [143:0] padded;
    logic [3:0]   position [9];
    logic [8:0]   nonzero;
    logic [7:0]   length;
    padded = 144'(value);
    for (int chunk = 0; chunk < 9; chunk++) begin
      position[chunk] = '0;
      nonzero[chunk] = |padded[16*chunk +: 16];
      for (int i = 0; i < 16; i++) begin
        if (padded[16*chunk + i]) position[chunk] = 4'(i);
      end
    end
    length = '0;
    for (int chunk = 0; chunk < 9; chunk++) begin
      if (nonzero[chunk]) length = {4'(chunk), position[chunk]} + 8'd1;
    end
    return length;
  endfunction

  function automatic logic [7:0] excess(input logic [7:0] length);
    return (length > 8'd30) ? length - 8'd30 : 8'd0;
  endfunction

  // MOMENT READS
  // Region r's nine sums sit in words 5r to 5r + 4 of both banks.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_read0 <= '0;
      mom_read1 <= '0;
    end else begin
      mom_read0 <= mom_rdata0;
      mom_read1 <= mom_rdata1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_n <= '0;
      sum_x <= '0;
      sum_y <= '0;
      sum_z <= '0;
      sum_xx <= '0;
      sum_xy <= '0;
      sum_yy <= '0;
      sum_xz <= '0;
      sum_yz <= '0;
      n_zero <= 1'b0;
      n_length <= '0;
    end else begin
      case (step)
        7'd2: begin
          sum_n <= mom_read0;
          sum_xy <= mom_read1;
        end
        7'd3: begin
          sum_x <= mom_read0;
          sum_yy <= mom_read1;
          n_zero <= sum_n == '0;
          n_length <= 7'(bit_length(ACC'(sum_n)));
        end
        7'd4: begin
          sum_y <= mom_read0;
          sum_xz <= mom_read1;
        end
        7'd5: begin
          sum_z <= mom_read0;
          sum_yz <= mom_read1;
        end
        7'd6: sum_xx <= mom_read0;
        default: ;
      endcase
    end
  end

  // MULTIPLIER ISSUE
  typedef enum logic [1:0] {
    BASE_ACC,
    BASE_ZERO,
    BASE_Z,                              // Sz << 16
    BASE_CN                              // c * n of a pad record
  } base_t;

  typedef enum logic [3:0] {
    A_NONE,
    A_N,
    A_X,
    A_Y,
    A_VXX,
    A_VXY,
    A_VXZ,
    A_VYZ,
    A_NUM_A,
    A_NUM_B,
    A_RN,
    A_PAD_X,
    A_PAD_Y
  } operand_a_t;

  typedef enum logic [4:0] {
    B_NONE,
    B_COEF_A,
    B_COEF_B,
    B_Q0,
    B_Q1,
    B_Q2,
    B_Q3,
    B_RD,
    B_VXX,
    B_VXY,
    B_VYY,
    B_XX_HIGH,
    B_XX_LOW,
    B_XY_HIGH,
    B_XY_LOW,
    B_XZ_HIGH,
    B_XZ_LOW,
    B_X_HIGH,
    B_X_LOW,
    B_YY_HIGH,
    B_YY_LOW,
    B_YZ_HIGH,
    B_YZ_LOW,
    B_Y_HIGH,
    B_Y_LOW,
    B_Z_HIGH,
    B_Z_LOW,
    B_PAD_A,
    B_PAD_B
  } operand_b_t;

  typedef struct packed {
    logic       valid;
    logic       subtract;
    logic [1:0] digit;                   // product weight 2^(32 * digit)
    base_t      base;
    operand_a_t a;
    operand_b_t b;
  } issue_t;

  function automatic logic signed [33:0] low_digit(input logic [63:0] word);
    return {2'b00, word[31:0]};
  endfunction

  function automatic logic signed [33:0] high_digit(input logic [63:0] word);
    return {{2{word[63]}}, word[63:32]};
  endfunction

  logic signed [31:0] pad_a;
  logic signed [31:0] pad_b;
  logic [31:0]        pad_sx;
  logic [31:0]        pad_sy;

  // The schedule is decoded a cycle ahead into registered operand selects,
  // so the operand multiplexers switch on flops and not on the step count.
  issue_t             next;
  issue_t             issue;
  logic [6:0]         step_ahead;
  logic signed [65:0] mul_a;
  logic signed [33:0] mul_b;

  assign step_ahead = step + 7'd1;

  always_comb begin
    next = '{valid: 1'b1, subtract: 1'b0, digit: 2'd0, base: BASE_ACC, a: A_NONE, b: B_NONE};
    if (state == FIT) begin
      case (step_ahead)
        // Uxy = n Sxy - Sx Sy
        7'd3: begin next.a = A_N; next.b = B_XY_LOW; next.base = BASE_ZERO; end
        7'd4: begin next.a = A_N; next.b = B_XY_HIGH; next.digit = 2'd1; end
        7'd5: begin next.a = A_X; next.b = B_Y_LOW; next.subtract = 1'b1; end
        7'd6: begin next.a = A_X; next.b = B_Y_HIGH; next.subtract = 1'b1; next.digit = 2'd1; end
        // Uyy = n Syy - Sy Sy
        7'd7: begin next.a = A_N; next.b = B_YY_LOW; next.base = BASE_ZERO; end
        7'd8: begin next.a = A_N; next.b = B_YY_HIGH; next.digit = 2'd1; end
        7'd9: begin next.a = A_Y; next.b = B_Y_LOW; next.subtract = 1'b1; end
        7'd10: begin next.a = A_Y; next.b = B_Y_HIGH; next.subtract = 1'b1; next.digit = 2'd1; end
        // Uxx = n Sxx - Sx Sx
        7'd11: begin next.a = A_N; next.b = B_XX_LOW; next.base = BASE_ZERO; end
        7'd12: begin next.a = A_N; next.b = B_XX_HIGH; next.digit = 2'd1; end
        7'd13: begin next.a = A_X; next.b = B_X_LOW; next.subtract = 1'b1; end
        7'd14: begin next.a = A_X; next.b = B_X_HIGH; next.subtract = 1'b1; next.digit = 2'd1; end
        // Uxz = n Sxz - Sx Sz
        7'd15: begin next.a = A_N; next.b = B_XZ_LOW; next.base = BASE_ZERO; end
        7'd16: begin next.a = A_N; next.b = B_XZ_HIGH; next.digit = 2'd1; end
        7'd17: begin next.a = A_X; next.b = B_Z_LOW; next.subtract = 1'b1; end
        7'd18: begin next.a = A_X; next.b = B_Z_HIGH; next.subtract = 1'b1; next.digit = 2'd1; end
        // Uyz = n Syz - Sy Sz
        7'd19: begin next.a = A_N; next.b = B_YZ_LOW; next.base = BASE_ZERO; end
        7'd20: begin next.a = A_N; next.b = B_YZ_HIGH; next.digit = 2'd1; end
        7'd21: begin next.a = A_Y; next.b = B_Z_LOW; next.subtract = 1'b1; end
        7'd22: begin next.a = A_Y; next.b = B_Z_HIGH; next.subtract = 1'b1; next.digit = 2'd1; end
        // D = Vxx Vyy - Vxy Vxy
        7'd24: begin next.a = A_VXX; next.b = B_VYY; next.base = BASE_ZERO; end
        7'd25: begin next.a = A_VXY; next.b = B_VXY; next.subtract = 1'b1; end
        // A = Vxz Vyy - Vyz Vxy
        7'd31: begin next.a = A_VXZ; next.b = B_VYY; next.base = BASE_ZERO; end
        7'd32: begin next.a = A_VYZ; next.b = B_VXY; next.subtract = 1'b1; end
        // B = Vyz Vxx - Vxz Vxy
        7'd33: begin next.a = A_VYZ; next.b = B_VXX; next.base = BASE_ZERO; end
        7'd34: begin next.a = A_VXZ; next.b = B_VXY; next.subtract = 1'b1; end
        // A R and B R
        7'd49: begin next.a = A_NUM_A; next.b = B_RD; next.base = BASE_ZERO; end
        7'd50: begin next.a = A_NUM_B; next.b = B_RD; next.base = BASE_ZERO; end
        // Q = (Sz << 16) - a Sx - b Sy
        7'd56: begin next.a = A_X; next.b = B_COEF_A; next.subtract = 1'b1; next.base = BASE_Z; end
        7'd57: begin next.a = A_Y; next.b = B_COEF_B; next.subtract = 1'b1; end
        // Q Rn
        7'd62: begin next.a = A_RN; next.b = B_Q0; next.base = BASE_ZERO; end
        7'd63: begin next.a = A_RN; next.b = B_Q1; next.digit = 2'd1; end
        7'd64: begin next.a = A_RN; next.b = B_Q2; next.digit = 2'd2; end
        7'd65: begin next.a = A_RN; next.b = B_Q3; next.digit = 2'd3; end
        default: next.valid = 1'b0;
      endcase
    end else begin
      // corr = c n + a Sx + b Sy, two passes a record
      next.valid = at[3] || at[4];
      if (at[3]) begin
        next.a = A_PAD_X;
        next.b = B_PAD_A;
        next.base = BASE_CN;
      end else begin
        next.a = A_PAD_Y;
        next.b = B_PAD_B;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '{valid: 1'b0, subtract: 1'b0, digit: 2'd0, base: BASE_ACC, a: A_NONE, b: B_NONE};
    end else begin
      issue <= next;
    end
  end

  always_comb begin
    case (issue.a)
      A_N: mul_a = 66'(sum_n);
      A_X: mul_a = 66'(sum_x);
      A_Y: mul_a = 66'(sum_y);
      A_VXX: mul_a = 66'(v_xx);
      A_VXY: mul_a = 66'(v_xy);
      A_VXZ: mul_a = 66'(v_xz);
      A_VYZ: mul_a = 66'(v_yz);
      A_NUM_A: mul_a = 66'(num_a);
      A_NUM_B: mul_a = 66'(num_b);
      A_RN: mul_a = {33'd0, recip_n};
      A_PAD_X: mul_a = {34'd0, pad_sx};
      A_PAD_Y: mul_a = {34'd0, pad_sy};
      default: mul_a = '0;
    endcase
    case (issue.b)
      B_COEF_A: mul_b = 34'(coef_a);
      B_COEF_B: mul_b = 34'(coef_b);
      B_Q0: mul_b = {2'b00, q_sum[31:0]};
      B_Q1: mul_b = {2'b00, q_sum[63:32]};
      B_Q2: mul_b = {2'b00, q_sum[95:64]};
      B_Q3: mul_b = q_sum[129:96];
      B_RD: mul_b = {1'b0, recip_d};
      B_VXX: mul_b = 34'(v_xx);
      B_VXY: mul_b = 34'(v_xy);
      B_VYY: mul_b = 34'(v_yy);
      B_XX_HIGH: mul_b = high_digit(sum_xx);
      B_XX_LOW: mul_b = low_digit(sum_xx);
      B_XY_HIGH: mul_b = high_digit(sum_xy);
      B_XY_LOW: mul_b = low_digit(sum_xy);
      B_XZ_HIGH: mul_b = high_digit(sum_xz);
      B_XZ_LOW: mul_b = low_digit(sum_xz);
      B_X_HIGH: mul_b = high_digit(sum_x);
      B_X_LOW: mul_b = low_digit(sum_x);
      B_YY_HIGH: mul_b = high_digit(sum_yy);
      B_YY_LOW: mul_b = low_digit(sum_yy);
      B_YZ_HIGH: mul_b = high_digit(sum_yz);
      B_YZ_LOW: mul_b = low_digit(sum_yz);
      B_Y_HIGH: mul_b = high_digit(sum_y);
      B_Y_LOW: mul_b = low_digit(sum_y);
      B_Z_HIGH: mul_b = high_digit(sum_z);
      B_Z_LOW: mul_b = low_digit(sum_z);
      B_PAD_A: mul_b = 34'(pad_a);
      B_PAD_B: mul_b = 34'(pad_b);
      default: mul_b = '0;
    endcase
  end

  // MULTIPLIER
  logic [PRODUCT-1:0] partial_sum;
  logic [PRODUCT-1:0] partial_carry;
  logic [ACC-1:0]     product;           // weighted, and inverted for a subtract
  logic [3:0]         control_1;       // valid, subtract, base
  logic [3:0]         control_2;
  logic [3:0]         control_3;

  hmc_solver_mul #(
    .A_WIDTH (66),
    .B_WIDTH (34),
    .WIDTH   (PRODUCT)
  ) u_mul (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (mul_a),
    .b      (mul_b),
    .negate (1'b0),
    .addend ('0),
    .sum    (partial_sum),
    .carry  (partial_carry)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_1 <= '0;
      control_2 <= '0;
      control_3 <= '0;
      product <= '0;
    end else begin
      control_1 <= {issue.valid, issue.subtract, issue.base};
      control_2 <= control_1;
      control_3 <= control_2;
      product <= (ACC'($signed(product_next)) <<< (32 * digit_2)) ^ {ACC{control_2[2]}};
    end
  end

  logic [PRODUCT-1:0] product_next;

  hmc_solver_add #(.WIDTH(PRODUCT), .CUT(1'b1)) u_product_add (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (product_next)
  );

  // The digit rides with the control word through the two multiplier stages.
  logic [1:0] digit_1;
  logic [1:0] digit_2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      digit_1 <= '0;
      digit_2 <= '0;
    end else begin
      digit_1 <= issue.digit;
      digit_2 <= digit_1;
    end
  end

  // ACCUMULATOR
  logic signed [ACC-1:0] base;
  logic signed [63:0]    cn;

  logic [ACC-1:0] acc_next;

  hmc_solver_add #(.WIDTH(ACC), .CUT(1'b1)) u_acc_add (
    .a        (base),
    .b        (product),
    .carry_in (control_3[2]),
    .sum      (acc_next)
  );

  always_comb begin
    case (base_t'(control_3[1:0]))
      BASE_ZERO: base = '0;
      BASE_Z: base = ACC'(sum_z) <<< 16;
      BASE_CN: base = ACC'(cn);
      default: base = acc;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (control_3[3]) begin
      acc <= acc_next;
    end
  end

  // U CAPTURE AND SCALE
  logic fit_step_u;

  // Capture enables come from registers decoded a step ahead.
  logic [4:0] u_pick;                    // xy, yy, xx, xz, yz

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_pick <= '0;
    end else begin
      u_pick[0] <= state == FIT && step_ahead == 7'(STEP_UXY);
      u_pick[1] <= state == FIT && step_ahead == 7'(STEP_UYY);
      u_pick[2] <= state == FIT && step_ahead == 7'(STEP_UXX);
      u_pick[3] <= state == FIT && step_ahead == 7'(STEP_UXZ);
      u_pick[4] <= state == FIT && step_ahead == 7'(STEP_UYZ);
    end
  end

  assign fit_step_u = u_pick != '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_xx <= '0;
      u_xy <= '0;
      u_yy <= '0;
      u_xz <= '0;
      u_yz <= '0;
      magnitude <= '0;
      magnitude_negative <= 1'b0;
      magnitude_length <= '0;
      length_first <= '0;
      length_second <= '0;
      s1 <= '0;
      s2 <= '0;
    end else begin
      if (u_pick[0]) u_xy <= acc;
      if (u_pick[1]) u_yy <= acc;
      if (u_pick[2]) u_xx <= acc;
      if (u_pick[3]) u_xz <= acc;
      if (u_pick[4]) u_yz <= acc;
      if (fit_step_u) begin
        magnitude <= acc ^ {ACC{acc[ACC-1]}};
        magnitude_negative <= acc[ACC-1];
      end

      // |U| = magnitude + 1 for a negative U, one bit longer when magnitude
      // is all ones below its top, which needs no carry chain to detect. The
      // length is registered before the running maximum, so each maximum is
      // taken two steps after its capture.
      magnitude_length <= bit_length(magnitude)
                          + 8'(magnitude_negative && ((magnitude >> 1) & ~magnitude) == '0);
      if (state == FIT && step == 7'd0) begin
        length_first <= '0;
        length_second <= '0;
      end else if (step == 7'(STEP_UXY + 2) || step == 7'(STEP_UYY + 2) || step == 7'(STEP_UXX + 2)) begin
        if (magnitude_length > length_first) length_first <= magnitude_length;
      end else if (step == 7'(STEP_UXZ + 2) || step == 7'(STEP_UYZ + 2)) begin
        if (magnitude_length > length_second) length_second <= magnitude_length;
      end
      if (step == 7'(STEP_S1)) s1 <= excess(length_first);
      if (step == 7'(STEP_S2)) s2 <= excess(length_second);
    end
  end

  // V = U >> s, one a cycle on a shared shifter fed from registers
  logic signed [ACC-1:0] scale_in;
  logic [7:0]            scale_by;
  logic signed [30:0]    scaled;
  logic [4:0]            scale_pick;     // xx, xy, yy, xz, yz into the shifter
  logic [4:0]            scale_done;     // the same a cycle later, out of it

  assign scaled = 31'(scale_in >>> scale_by);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_pick <= '0;
      scale_done <= '0;
    end else begin
      // Vyy goes ahead of Vxy, because the first pass of D needs Vxx and Vyy.
      scale_pick[0] <= state == FIT && step_ahead == 7'(STEP_S1);
      scale_pick[1] <= state == FIT && step_ahead == 7'(STEP_S1 + 2);
      scale_pick[2] <= state == FIT && step_ahead == 7'(STEP_S1 + 1);
      scale_pick[3] <= state == FIT && step_ahead == 7'(STEP_S2);
      scale_pick[4] <= state == FIT && step_ahead == 7'(STEP_S2 + 1);
      scale_done <= scale_pick;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_in <= '0;
      scale_by <= '0;
      v_xx <= '0;
      v_xy <= '0;
      v_yy <= '0;
      v_xz <= '0;
      v_yz <= '0;
    end else begin
      if (scale_pick != '0) begin
        scale_in <= ({ACC{scale_pick[0]}} & u_xx) | ({ACC{scale_pick[1]}} & u_xy) | ({ACC{scale_pick[2]}} & u_yy)
                    | ({ACC{scale_pick[3]}} & u_xz) | ({ACC{scale_pick[4]}} & u_yz);
      end
      if (scale_pick[0]) scale_by <= excess(length_first);
      if (scale_pick[3]) scale_by <= excess(length_second);
      if (scale_done[0]) v_xx <= scaled;
      if (scale_done[1]) v_xy <= scaled;
      if (scale_done[2]) v_yy <= scaled;
      if (scale_done[3]) v_xz <= scaled;
      if (scale_done[4]) v_yz <= scaled;
    end
  end

  // DETERMINANT AND NUMERATORS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      det <= '0;
      det_positive <= 1'b0;
      det_length <= '0;
      num_a <= '0;
      num_b <= '0;
      plane_shift <= '0;
    end else begin
      // |D| < 2^61, so det holds D whole and det[62] is its sign.
      if (step == 7'(STEP_D)) det <= acc[62:0];
      if (step == 7'(STEP_D + 1)) begin
        det_positive <= !det[62] && det != '0;
        det_length <= 7'(bit_length(ACC'(det)));
      end
      if (step == 7'(STEP_R)) begin
        plane_shift <= 10'(det_length) + 10'sd15 + 10'(s1) - 10'(s2);
      end
      if (step == 7'(STEP_A)) num_a <= acc[63:0];
      if (step == 7'(STEP_B)) num_b <= acc[63:0];
    end
  end

  // RECIPROCALS
  // floor(2^(len + 31) / d) for d of bit length len, radix 4 after one
  // radix-2 step for the top quotient bit.
  logic        divide_start;
  logic [62:0] divide_by;
  logic [6:0]  divide_length;
  logic [65:0] divisor;
  logic [65:0] divisor3;
  logic [65:0] remainder;
  logic        quotient_top;
  logic [31:0] quotient;
  logic [65:0] remainder4;
  logic [65:0] divisor3_next;
  logic [66:0] less1;
  logic [66:0] less2;
  logic [66:0] less3;
  logic [65:0] top_bit;

  logic        divide_n;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      divide_n <= 1'b0;
    end else begin
      divide_start <= state == FIT && (step == 7'(STEP_RN - 1) || step == 7'(STEP_R - 1));
      divide_n <= step == 7'(STEP_RN - 1);
    end
  end

  assign divide_by = divide_n ? sum_n[62:0] : det;
  assign divide_length = divide_n ? n_length : det_length;
  assign top_bit = divide_length == '0 ? '0 : 66'(1) << (divide_length - 7'd1);
  assign remainder4 = remainder << 2;
  hmc_solver_add #(.WIDTH(66), .CUT(1'b1)) u_triple (
    .a(66'(divide_by)), .b(66'(divide_by) << 1), .carry_in(1'b0), .sum(divisor3_next)
  );

  hmc_solver_add #(.WIDTH(67)) u_less1 (
    .a({1'b0, remainder4}), .b(~{1'b0, divisor}), .carry_in(1'b1), .sum(less1)
  );

  hmc_solver_add #(.WIDTH(67)) u_less2 (
    .a({1'b0, remainder4}), .b(~{divisor, 1'b0}), .carry_in(1'b1), .sum(less2)
  );

  hmc_solver_add #(.WIDTH(67)) u_less3 (
    .a({1'b0, remainder4}), .b(~{1'b0, divisor3}), .carry_in(1'b1), .sum(less3)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      divisor3 <= '0;
      remainder <= '0;
      quotient_top <= 1'b0;
      quotient <= '0;
    end else if (divide_start) begin
      divisor <= 66'(divide_by);
      divisor3 <= divisor3_next;
      quotient_top <= top_bit == 66'(divide_by);
      remainder <= top_bit == 66'(divide_by) ? '0 : top_bit;
      quotient <= '0;
    end else begin
      if (!less3[66]) begin
        remainder <= less3[65:0];
        quotient <= {quotient[29:0], 2'd3};
      end else if (!less2[66]) begin
        remainder <= less2[65:0];
        quotient <= {quotient[29:0], 2'd2};
      end else if (!less1[66]) begin
        remainder <= less1[65:0];
        quotient <= {quotient[29:0], 2'd1};
      end else begin
        remainder <= remainder4;
        quotient <= {quotient[29:0], 2'd0};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_n <= '0;
      recip_d <= '0;
    end else begin
      if (step == 7'(STEP_RN_DONE)) recip_n <= {quotient_top, quotient};
      if (step == 7'(STEP_R_DONE)) recip_d <= {quotient_top, quotient};
    end
  end

  // SHIFT AND CLAMP
  // A left shift (a negative plane shift) of 32 or more saturates any
  // non-zero product, so it is folded into an out-of-range value. The
  // amounts sit in registers before the accumulator value arrives.
  logic                  clamp_wide;
  logic signed [ACC-1:0] shifted;
  logic signed [ACC-1:0] shifted_next;
  logic                  shifted_wide;
  logic [7:0]            clamp_right;
  logic [4:0]            clamp_left;
  logic [1:0]            clamp_mode;     // 0 right, 1 left, 2 saturate
  logic [9:0]            plane_left;

  assign plane_left = -plane_shift;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_wide <= 1'b0;
      clamp_right <= '0;
      clamp_left <= '0;
      clamp_mode <= '0;
    end else begin
      clamp_wide <= step == 7'(STEP_C - 1);
      if (step == 7'(STEP_C - 1)) begin
        clamp_right <= 8'(n_length) + 8'd31;
        clamp_mode <= 2'd0;
      end else if (step == 7'(STEP_CLAMP)) begin
        clamp_right <= plane_shift > 10'sd135 ? 8'd135 : 8'(plane_shift);
        clamp_left <= 5'(plane_left);
        clamp_mode <= !plane_shift[9] ? 2'd0 : plane_left >= 10'd32 ? 2'd2 : 2'd1;
      end
    end
  end

  always_comb begin
    case (clamp_mode)
      2'd0: shifted_next = acc >>> clamp_right;
      2'd1: shifted_next = acc <<< clamp_left;
      default: shifted_next = acc == '0 ? '0 : (acc[ACC-1] ? -(ACC'(1) <<< 100) : (ACC'(1) <<< 100));
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
      shifted_wide <= 1'b0;
      clamped <= '0;
    end else begin
      shifted <= shifted_next;
      shifted_wide <= clamp_wide;
      if (shifted_wide) begin
        if (shifted[ACC-1:47] == '0 || shifted[ACC-1:47] == '1) clamped <= shifted[47:0];
        else clamped <= shifted[ACC-1] ? 48'sh8000_0000_0000 : 48'sh7FFF_FFFF_FFFF;
      end else begin
        if (shifted[ACC-1:31] == '0 || shifted[ACC-1:31] == '1) clamped <= 48'(shifted[31:0]);
        else clamped <= shifted[ACC-1] ? 48'(32'sh8000_0000) : 48'(32'sh7FFF_FFFF);
      end
    end
  end

  // PLANE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a <= '0;
      coef_b <= '0;
      q_sum <= '0;
    end else begin
      if (step == 7'(STEP_COEF_A)) coef_a <= det_positive ? clamped[31:0] : '0;
      if (step == 7'(STEP_COEF_B)) coef_b <= det_positive ? clamped[31:0] : '0;
      if (step == 7'(STEP_Q)) q_sum <= acc;
    end
  end

  logic plane_valid;

  assign plane_valid = job_regions[region] && !n_zero;

  // PAD RECORDS
  logic [63:0] pad_read0;
  logic [63:0] pad_read1;
  logic [63:0] ref_read;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_read0 <= '0;
      pad_read1 <= '0;
    end else begin
      pad_read0 <= pad_rdata0;
      pad_read1 <= pad_rdata1;
    end
  end

  // record fields: Sz [39:0], count [55:40], region [61:56]; Sx, Sy in P1
  logic [8:0]         stage_index [2:12];
  logic [15:0]        stage_count [2:12];
  logic signed [39:0] stage_z [2:7];
  logic [31:0]        stage_x [2:3];
  logic [31:0]        stage_y [2:3];
  logic [8:0]         issued_index [0:1];
  logic signed [47:0] plane_c;
  logic [63:0]        cn_sum;
  logic [63:0]        cn_carry;
  logic [63:0]        cn_next;
  logic signed [50:0] raw;               // |corr| < 2^65, so |raw| < 2^50
  logic [50:0]        raw_next;
  logic [67:0]        volume_sum;
  logic [67:0]        volume_carry;
  logic signed [31:0] volume;
  logic [67:0]        volume_full;
  logic signed [55:0] volume_scaled;

  assign pad_a = mom_read0[31:0];
  assign pad_b = mom_read0[63:32];
  assign plane_c = mom_read1[47:0];
  assign pad_sx = stage_x[3];
  assign pad_sy = stage_y[3];
  assign volume_scaled = 56'($signed(volume_full) >>> 12);

  hmc_solver_add #(.WIDTH(51)) u_raw_add (
    .a(51'(stage_z[7])), .b(~51'(acc >>> 16)), .carry_in(1'b1), .sum(raw_next)
  );

  // c n and raw VSCALE on small multipliers, resolved a cycle later
  hmc_solver_mul #(
    .A_WIDTH (48),
    .B_WIDTH (18),
    .WIDTH   (64)
  ) u_cn_mul (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (plane_c),
    .b      ({2'b00, stage_count[3]}),
    .negate (1'b0),
    .addend ('0),
    .sum    (cn_sum),
    .carry  (cn_carry)
  );

  // c n is resolved by carry select, both upper halves beside the lower one.
  // A plain 64-bit sum is mapped to a ripple chain that misses the cycle, and
  // a prefix tree costs twice the cells. The kept nets stop technology
  // mapping from folding the halves back into one chain.
  (* keep *) logic [32:0] cn_low;
  (* keep *) logic [31:0] cn_high0;
  (* keep *) logic [31:0] cn_high1;

  hmc_solver_add #(.WIDTH(33)) u_cn_low (
    .a({1'b0, cn_sum[31:0]}), .b({1'b0, cn_carry[31:0]}), .carry_in(1'b0), .sum(cn_low)
  );

  hmc_solver_add #(.WIDTH(32)) u_cn_high0 (
    .a(cn_sum[63:32]), .b(cn_carry[63:32]), .carry_in(1'b0), .sum(cn_high0)
  );

  hmc_solver_add #(.WIDTH(32)) u_cn_high1 (
    .a(cn_sum[63:32]), .b(cn_carry[63:32]), .carry_in(1'b1), .sum(cn_high1)
  );

  assign cn_next = {cn_low[32] ? cn_high1 : cn_high0, cn_low[31:0]};

  hmc_solver_mul #(
    .A_WIDTH (52),
    .B_WIDTH (18),
    .WIDTH   (68)
  ) u_volume_mul (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .a      (52'(raw)),
    .b      ({2'b00, job_vscale}),
    .negate (1'b0),
    .addend ('0),
    .sum    (volume_sum),
    .carry  (volume_carry)
  );

  hmc_solver_add #(.WIDTH(68)) u_volume_add (
    .a(volume_sum), .b(volume_carry), .carry_in(1'b0), .sum(volume_full)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_index[0] <= '0;
      issued_index[1] <= '0;
      for (int i = 2; i <= 12; i++) begin
        stage_index[i] <= '0;
        stage_count[i] <= '0;
      end
      for (int i = 2; i <= 7; i++) stage_z[i] <= '0;
      for (int i = 2; i <= 3; i++) begin
        stage_x[i] <= '0;
        stage_y[i] <= '0;
      end
      cn <= '0;
      raw <= '0;
      volume <= '0;
    end else begin
      issued_index[0] <= record;
      issued_index[1] <= issued_index[0];
      if (at[2]) begin
        stage_index[2] <= issued_index[1];
        stage_z[2] <= pad_read0[39:0];
        stage_count[2] <= pad_read0[55:40];
        stage_x[2] <= pad_read1[31:0];
        stage_y[2] <= pad_read1[63:32];
      end
      if (at[3]) begin
        stage_index[3] <= stage_index[2];
        stage_z[3] <= stage_z[2];
        stage_count[3] <= stage_count[2];
        stage_x[3] <= stage_x[2];
        stage_y[3] <= stage_y[2];
      end
      for (int i = 5; i <= 11; i += 2) begin
        if (at[i]) begin
          stage_index[i] <= stage_index[i-2];
          stage_count[i] <= stage_count[i-2];
          if (i <= 7) stage_z[i] <= stage_z[i-2];
        end
      end
      if (at[6]) cn <= cn_next;
      // raw = Sz - (corr >> 16)
      if (at[9]) raw <= raw_next;
      if (at[12]) begin
        if (volume_scaled > 56'sh7FFF_FFFF) volume <= 32'sh7FFF_FFFF;
        else if (volume_scaled < -56'sh8000_0000) volume <= 32'sh8000_0000;
        else volume <= volume_scaled[31:0];
      end
    end
  end

  // VERDICT
  logic        verdict_valid;
  logic [63:0] verdict_word;
  logic        below;
  logic        above;

  // The reference entry is read at step 11 and arrives with the volume.
  assign below = volume < $signed({1'b0, ref_read[30:0]});
  assign above = volume > $signed({1'b0, ref_read[62:32]});

  logic pipe_empty;                      // record_stage == 0, from a register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_stage <= '0;
      pipe_empty <= 1'b1;
      in_flight <= '0;
    end else begin
      pipe_empty <= at[13:0] == '0;
      record_stage <= at[13:0];
      in_flight <= in_flight + 4'(record_issue) - 4'(at[14]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_word <= '0;
    end else if (at[13]) begin
      verdict_word <= {volume, stage_count[11], 2'b00, job_dropped, job_incomplete, above, below,
                       !below && !above, stage_index[11]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= at[13] && ref_read[63];
    end
  end

  // HELD VERDICT
  // A verdict waits for the next enabled one, or the end of the field, to
  // learn whether it is the last.
  logic        held_valid;
  logic [63:0] held_word;
  logic        push;
  logic        push_last;
  logic [63:0] push_word;
  logic        final_push;

  assign final_push = state == DRAIN && pipe_empty && !verdict_valid && held_valid
                      && verdict_count != 4'(VERDICTS);
  assign push = (verdict_valid && held_valid) || final_push;
  assign push_last = final_push;
  assign push_word = held_word;
  assign drain_done = state == DRAIN && pipe_empty && !verdict_valid && (!held_valid || final_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= '0;
      field_done <= 1'b0;
    end else begin
      field_done <= drain_done && !held_valid;
      if (verdict_valid) begin
        held_valid <= 1'b1;
        held_word <= verdict_word;
      end else if (final_push) begin
        held_valid <= 1'b0;
      end
    end
  end

  // VERDICT QUEUE
  logic [64:0] verdict_queue [VERDICTS];
  logic [2:0]  verdict_head;
  logic [2:0]  verdict_tail;
  logic        pop;

  assign pop = ver_valid && ver_ready;
  assign ver_valid = verdict_count != '0;
  assign {ver_last, ver_data} = verdict_queue[verdict_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_count <= '0;
      verdict_head <= '0;
      verdict_tail <= '0;
      for (int i = 0; i < VERDICTS; i++) verdict_queue[i] <= '0;
    end else begin
      if (push) begin
        verdict_queue[verdict_tail] <= {push_last, push_word};
        verdict_tail <= verdict_tail + 3'd1;
      end
      if (pop) verdict_head <= verdict_head + 3'd1;
      verdict_count <= verdict_count + 4'(push) - 4'(pop);
    end
  end

  queue_room: assert property (@(posedge clk) disable iff (!rst_n) !push || pop || verdict_count != 4'(VERDICTS));

  // BANK PORTS
  logic [7:0] plane_addr;

  assign plane_addr = 8'({pad_read0[61:56], 2'b00}) + 8'(pad_read0[61:56]);

  always_comb begin
    mom_enable = 1'b0;
    mom_write = 1'b0;
    mom_addr = region_base + 8'(step);
    mom_wdata0 = plane_valid ? {coef_b, coef_a} : '0;
    mom_wdata1 = plane_valid ? 64'(clamped) : '0;
    if (state == FIT) begin
      mom_enable = step <= 7'd4 || step == 7'(STEP_WRITE);
      mom_write = step == 7'(STEP_WRITE);
      if (step == 7'(STEP_WRITE)) mom_addr = region_base;
    end else if (at[2]) begin
      mom_enable = 1'b1;
      mom_addr = plane_addr;
    end
  end

  always_comb begin
    pad_enable = 1'b0;
    pad_write = 1'b0;
    pad_addr = record;
    pad_wdata0 = '0;
    pad_wdata1 = '0;
    if (state == SWEEP) begin
      pad_enable = 1'b1;
      pad_write = 1'b1;
      pad_addr = sweep_addr;
    end else if (state == RECORDS) begin
      pad_enable = record_issue || record_clear;
      pad_write = record_clear;
    end
  end

  // REFERENCE BANK
  // Host accesses wait during the sweep and while records are read, and are
  // served in the first free cycle with the acknowledge two cycles later.
  logic       host_start;
  logic [1:0] host_busy;
  logic       ref_enable;
  logic       ref_bank_write;
  logic [8:0] ref_bank_addr;
  logic [63:0] ref_bank_wdata;
  logic [63:0] ref_bank_rdata;

  assign ref_owned = state == SWEEP || state == RECORDS || at[11:0] != '0;
  assign host_start = ref_req && host_busy == '0 && !ref_owned;

  always_comb begin
    ref_enable = host_start;
    ref_bank_write = ref_write;
    ref_bank_addr = ref_addr;
    ref_bank_wdata = ref_wdata;
    if (state == SWEEP) begin
      ref_enable = 1'b1;
      ref_bank_write = 1'b1;
      ref_bank_addr = sweep_addr;
      ref_bank_wdata = '0;
    end else if (ref_owned) begin
      ref_enable = at[11];
      ref_bank_write = 1'b0;
      ref_bank_addr = stage_index[9];
    end
  end

  hmc_sram_1p_512x64 u_ref_bank (
    .clk   (clk),
    .enable(ref_enable),
    .write (ref_bank_write),
    .addr  (ref_bank_addr),
    .wdata (ref_bank_wdata),
    .rdata (ref_bank_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_read <= '0;
      host_busy <= '0;
    end else begin
      ref_read <= ref_bank_rdata;
      host_busy <= {host_busy[0], host_start};
    end
  end

  assign ref_ack = host_busy[1];
  assign ref_rdata = ref_read;

endmodule
