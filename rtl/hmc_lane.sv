// One pixel lane, from the registered beat to the unwrapped height.
module hmc_lane
  import hmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT
  input  logic        beat_valid,
  input  logic [3:0]  beat_frame,
  input  logic [8:0]  beat_index,
  input  logic [23:0] lane_data,
  input  logic [11:0] tile_ratio1,
  input  logic [11:0] tile_ratio2,

  // HEIGHT
  output logic        phase_valid,
  output logic [8:0]  phase_index,
  output logic [23:0] phase_z,
  output logic [10:0] phase_pad,
  output logic        phase_bare
);

  // Pipeline stages count from the input register (stage 0). The
  // accumulator word is read ahead and registered in stage 1, the final pair
  // is in stage 2, the CORDIC fills stages 3 to 12 and the height is in
  // stage 13. The phase bank is read in stage 4, so its word is registered
  // in stage 6 and the unwrap products are ready by stage 12.
  localparam int PAIR = 2;
  localparam int FETCH = 4;
  localparam int STORE = 12;
  localparam int LAST = LANE_LATENCY;

  // ACCUMULATOR
  logic        acc_read_enable;
  logic [8:0]  acc_read_addr;
  logic [31:0] acc_read_data;
  logic        acc_write_enable;
  logic [8:0]  acc_write_addr;
  logic [31:0] acc_write_data;
  logic        pair_load;
  logic        pair_valid;
  logic [1:0]  pair_freq;
  logic [8:0]  pair_index;
  logic [11:0] pair_x;
  logic [12:0] pair_y;
  logic        pair_flip;

  hmc_fringe_acc u_fringe_acc (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_frame       (beat_frame),
    .beat_index       (beat_index),
    .intensity        (lane_data[11:0]),
    .acc_read_enable  (acc_read_enable),
    .acc_read_addr    (acc_read_addr),
    .acc_read_data    (acc_read_data),
    .acc_write_enable (acc_write_enable),
    .acc_write_addr   (acc_write_addr),
    .acc_write_data   (acc_write_data),
    .pair_load        (pair_load),
    .pair_valid       (pair_valid),
    .pair_freq        (pair_freq),
    .pair_index       (pair_index),
    .pair_x           (pair_x),
    .pair_y           (pair_y),
    .pair_flip        (pair_flip)
  );

  hmc_sram_2p_512x32 u_acc_bank (
    .clk          (clk),
    .read_enable  (acc_read_enable),
    .read_addr    (acc_read_addr),
    .read_data    (acc_read_data),
    .write_enable (acc_write_enable),
    .write_addr   (acc_write_addr),
    .write_data   (acc_write_data),
    .write_mask   (32'hFFFF_FFFF)
  );

  // CONTROL PIPELINE
  // Valid and frequency run on the free clock, so they drain whether or not
  // the gate is open; the data beside them runs on the gated clock.
  logic       step_valid [PAIR:LAST];
  logic [1:0] step_freq [PAIR:LAST];
  logic       gate_open;
  logic       gate_next;

  assign step_valid[PAIR] = pair_valid;
  assign step_freq[PAIR] = pair_freq;

  always_comb begin
    gate_next = pair_load;
    for (int stage = PAIR; stage < LAST - 1; stage++) begin
      gate_next = gate_next || step_valid[stage];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b0;
      for (int stage = PAIR + 1; stage <= LAST; stage++) begin
        step_valid[stage] <= 1'b0;
        step_freq[stage] <= '0;
      end
    end else begin
      gate_open <= gate_next;
      for (int stage = PAIR + 1; stage <= LAST; stage++) begin
        step_valid[stage] <= step_valid[stage-1];
        step_freq[stage] <= step_freq[stage-1];
      end
    end
  end

  // CLOCK GATE
  // Open from the cycle a final pair enters the CORDIC to the cycle its
  // height is registered.
  logic cordic_clk;

  hmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  // PIXEL TAG
  // Pad ID and bare-board flag ride along with the beat; the stages before
  // the CORDIC are on the free clock.
  logic [11:0] tag_early [1:PAIR];
  logic [11:0] tag_late [PAIR+1:LAST];
  logic [8:0]  index_late [PAIR+1:LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= PAIR; stage++) begin
        tag_early[stage] <= '0;
      end
    end else begin
      tag_early[1] <= lane_data[23:12];
      for (int stage = 2; stage <= PAIR; stage++) begin
        tag_early[stage] <= tag_early[stage-1];
      end
    end
  end

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = PAIR + 1; stage <= LAST; stage++) begin
        tag_late[stage] <= '0;
        index_late[stage] <= '0;
      end
    end else begin
      tag_late[PAIR+1] <= tag_early[PAIR];
      index_late[PAIR+1] <= pair_index;
      for (int stage = PAIR + 2; stage <= LAST; stage++) begin
        tag_late[stage] <= tag_late[stage-1];
        index_late[stage] <= index_late[stage-1];
      end
    end
  end

  // CORDIC
  logic [13:0] phase;

  hmc_cordic u_cordic (
    .clk     (cordic_clk),
    .rst_n   (rst_n),
    .in_x    (pair_x),
    .in_y    (pair_y),
    .in_flip (pair_flip),
    .phase   (phase)
  );

  // PHASE STORE
  logic        bank_read_enable;
  logic [8:0]  bank_read_addr;
  logic [31:0] bank_read_data;
  logic        bank_write_enable;
  logic [8:0]  bank_write_addr;
  logic [31:0] bank_write_data;
  logic [31:0] bank_write_mask;
  logic [13:0] fetch_phi0;
  logic [13:0] fetch_phi1;

  hmc_phase_store u_phase_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .store_valid       (step_valid[STORE] && step_freq[STORE] != 2'd2),
    .store_high        (step_freq[STORE][0]),
    .store_index       (index_late[STORE]),
    .store_phase       (phase),
    .fetch_valid       (step_valid[FETCH] && step_freq[FETCH] == 2'd2),
    .fetch_index       (index_late[FETCH]),
    .fetch_phi0        (fetch_phi0),
    .fetch_phi1        (fetch_phi1),
    .bank_read_enable  (bank_read_enable),
    .bank_read_addr    (bank_read_addr),
    .bank_read_data    (bank_read_data),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .bank_write_mask   (bank_write_mask)
  );

  hmc_sram_2p_512x32 u_phase_bank (
    .clk          (clk),
    .read_enable  (bank_read_enable),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data),
    .write_enable (bank_write_enable),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data),
    .write_mask   (bank_write_mask)
  );

  // UNWRAP
  // Each lane keeps its own copy of the ratios, so the shared registers drive
  // three loads instead of every lane's multipliers. The copy lags by a cycle,
  // long before the tile's first frame 11 pixel reaches the unwrap.
  logic [11:0]        ratio1;
  logic [11:0]        ratio2;
  logic signed [23:0] height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio1 <= '0;
      ratio2 <= '0;
    end else begin
      ratio1 <= tile_ratio1;
      ratio2 <= tile_ratio2;
    end
  end

  hmc_unwrap u_unwrap (
    .clk    (cordic_clk),
    .rst_n  (rst_n),
    .ratio1 (ratio1),
    .ratio2 (ratio2),
    .phi0   (fetch_phi0),
    .phi1   (fetch_phi1),
    .phi2   (phase),
    .height (height)
  );

  // OUTPUT
  assign phase_valid = step_valid[LAST] && step_freq[LAST] == 2'd2;
  assign phase_index = index_late[LAST];
  assign phase_z = height;
  assign phase_pad = tag_late[LAST][10:0];
  assign phase_bare = tag_late[LAST][11];

endmodule
