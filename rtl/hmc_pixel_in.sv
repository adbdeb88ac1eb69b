// Pixel stream input with framing checks, tile header, shadow copies and tile-end token.
module hmc_pixel_in
  import hmc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  // PIXEL STREAM
  input  logic                s_pix_tvalid,
  output logic                s_pix_tready,
  input  logic [24*LANES-1:0] s_pix_tdata,
  input  logic [31:0]         s_pix_tuser,
  input  logic                s_pix_tlast,

  // CONTROL
  input  logic                run,
  input  logic                sweep_busy,
  input  logic                solver_busy,
  input  logic                close_taken,
  input  logic [11:0]         ratio1_cfg,
  input  logic [11:0]         ratio2_cfg,
  input  logic [15:0]         vscale_cfg,

  // BEATS TO THE LANES
  output logic                beat_valid,
  output logic [3:0]          beat_frame,
  output logic [8:0]          beat_index,
  output logic [24*LANES-1:0] beat_data,
  output logic [11:0]         tile_ratio1,
  output logic [11:0]         tile_ratio2,

  // TILE CONTEXT
  output logic [11:0]         f11_origin_x,
  output logic [11:0]         f11_origin_y,
  output logic [5:0]          f11_region,

  // TILE-END TOKEN
  output logic                tile_end,
  output logic                tile_end_ok,
  output logic                tile_end_last,
  output logic [5:0]          tile_end_region,
  output logic [11:0]         tile_end_origin_x,
  output logic [11:0]         tile_end_origin_y,
  output logic [15:0]         tile_end_vscale,

  // STATUS
  output logic                frame_error,
  output logic                discarding
);

  // The token reaches tile_end one cycle after the last lane output.
  localparam int TOKEN_STAGES = LANE_LATENCY + 2;

  // PORT REGISTER
  // The beat and the configuration it sees are registered before any decode,
  // so only the interlock term of s_pix_tready is left on the port inputs.
  logic                port_valid;             // beat accepted at the port
  logic [31:0]         port_user;
  logic                port_last;
  logic [24*LANES-1:0] port_data;
  logic [11:0]         port_ratio1;
  logic [11:0]         port_ratio2;
  logic [15:0]         port_vscale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_user <= '0;
      port_last <= 1'b0;
      port_data <= '0;
      port_ratio1 <= '0;
      port_ratio2 <= '0;
      port_vscale <= '0;
    end else begin
      port_valid <= s_pix_tvalid && s_pix_tready;
      port_user <= s_pix_tuser;
      port_last <= s_pix_tlast;
      port_data <= s_pix_tdata;
      port_ratio1 <= ratio1_cfg;
      port_ratio2 <= ratio2_cfg;
      port_vscale <= vscale_cfg;
    end
  end

  // HEADER FIELDS
  logic        first_flag;
  logic [11:0] header_origin_x;
  logic [11:0] header_origin_y;
  logic [5:0]  header_region;
  logic        header_last;

  assign first_flag = port_user[0];
  assign header_origin_x = port_user[12:1];
  assign header_origin_y = port_user[24:13];
  assign header_region = port_user[30:25];
  assign header_last = port_user[31];

  // STATE
  logic [3:0]  frame_count;   // position of the next beat while in step
  logic [8:0]  beat_count;
  logic        tile_last;
  logic [11:0] tile_origin_x;
  logic [11:0] tile_origin_y;
  logic [5:0]  tile_region;
  logic        field_first;   // the next tile to start opens a field
  logic [11:0] field_ratio1;
  logic [11:0] field_ratio2;
  logic [15:0] field_vscale;
  logic [2:0]  closes_open;   // field closes made and not yet taken by the solver

  // POSITION FLAGS
  logic        tile_open;     // in step, past the tile's first beat
  logic        beat_last;     // beat_count is 511
  logic        frame_last;    // frame_count is 11
  logic        frame11_start; // in step at frame 11, beat 0
  logic        at_10_510;     // position flags for the interlock, in step or not
  logic        at_10_511;
  logic        at_11_0;

  // BEAT DECODE
  logic       accept;
  logic       abort_open;
  logic       missing_first;
  logic       header_read;
  logic       bad_region;
  logic       tile_start;
  logic       in_tile;
  logic [3:0] frame_now;
  logic [8:0] index_now;
  logic       last_index;
  logic       tlast_error;
  logic       beat_good;
  logic       tile_done;
  logic       last_now;

  assign accept = port_valid;
  assign abort_open = accept && tile_open && first_flag;
  assign missing_first = accept && !discarding && !tile_open && !first_flag;
  assign header_read = accept && first_flag;
  assign bad_region = header_read && header_region >= 6'(REGIONS);
  assign tile_start = header_read && !bad_region;
  assign in_tile = tile_start || (accept && tile_open && !first_flag);
  assign frame_now = tile_start ? 4'd0 : frame_count;
  assign index_now = tile_start ? 9'd0 : beat_count;
  assign last_index = !tile_start && beat_last;
  assign tlast_error = in_tile && (port_last != last_index);
  assign beat_good = in_tile && !tlast_error;
  assign tile_done = beat_good && last_index && frame_last;
  assign last_now = tile_start ? header_last : tile_last;

  // SHADOW COPIES
  logic        field_first_now;
  logic        copy_config;
  logic [15:0] vscale_now;

  assign field_first_now = field_first || (abort_open && tile_last);
  assign copy_config = tile_start && field_first_now;
  assign vscale_now = copy_config ? port_vscale : field_vscale;

  // TOKENS OF THIS BEAT
  // A beat can end two tiles: the open one, aborted by a misplaced first-beat
  // flag, and the one its own header starts, when the header is bad or
  // tlast is high. The second token then waits one cycle in the held slot.
  logic        early_valid;
  logic        late_valid;
  logic        late_ok;
  logic        late_last;
  logic        held_valid;
  logic        held_last;
  logic [15:0] held_vscale;
  logic        entry_valid;
  logic        entry_ok;
  logic        entry_last;
  logic [15:0] entry_vscale;

  assign early_valid = abort_open;
  assign late_valid = missing_first || bad_region || tlast_error || tile_done;
  assign late_ok = tile_done;
  assign late_last = (tlast_error || tile_done) && last_now;

  assign entry_valid = held_valid || early_valid || late_valid;
  assign entry_ok = !held_valid && !early_valid && late_ok;
  assign entry_last = held_valid ? held_last : (early_valid ? tile_last : late_last);
  assign entry_vscale = held_valid ? held_vscale : (early_valid ? field_vscale : vscale_now);

  // NEXT POSITION
  logic       discarding_next;
  logic [3:0] frame_next;
  logic [8:0] beat_next;
  logic       interlock;

  always_comb begin
    discarding_next = discarding;
    frame_next = frame_count;
    beat_next = beat_count;
    if (missing_first || bad_region || tlast_error) begin
      discarding_next = 1'b1;
    end else if (tile_start) begin
      discarding_next = 1'b0;
    end
    if (beat_good) begin
      beat_next = index_now + 9'd1;
      frame_next = frame_now;
      if (last_index) begin
        frame_next = tile_done ? 4'd0 : frame_now + 4'd1;
      end
    end
  end

  // INTERLOCK
  // The stream is held before frame 11 while the solver owns the sum banks.
  // The registered decode gives the position after the previous beat, and
  // only the beat now at the port is decoded here, from three of its bits.
  logic next_frame10_end;
  logic next_frame11_start;
  logic port_accept;

  // A good beat moves the position by one, any other beat leaves it, so the
  // next position follows from registered flags without the increment.
  assign next_frame10_end = !discarding_next && (beat_good ? !tile_start && at_10_510 : at_10_511);
  assign next_frame11_start = !discarding_next && (beat_good ? !tile_start && at_10_511 : at_11_0);
  assign port_accept = s_pix_tvalid && s_pix_tready;
  assign interlock = (solver_busy || closes_open != '0)
                     && (next_frame10_end && port_accept && !s_pix_tuser[0] && s_pix_tlast
                         || next_frame11_start && !port_accept);

  // CLOSE ROOM
  // A close is counted from its token's entry until the solver takes it, and
  // one beat can close two fields. The port is held unless the solver's queue
  // can take the held token, the beat now at the port and one more beat.
  logic       entry_close;
  logic       held_close_next;
  logic       open_last_next;
  logic [1:0] port_closes;
  logic [3:0] closes_bound;
  logic       close_room;

  assign entry_close = entry_valid && entry_last;
  assign held_close_next = late_valid && late_last && (held_valid || early_valid);
  assign open_last_next = !discarding_next && (frame_next != 4'd0 || beat_next != 9'd0)
                          && (tile_start ? header_last : tile_last);
  assign port_closes = !port_accept ? 2'd0
                       : 2'(open_last_next) + 2'(s_pix_tuser[0] && s_pix_tuser[31] && s_pix_tlast);
  assign closes_bound = 4'(closes_open) + 4'(entry_close) + 4'(held_close_next) + 4'(port_closes) + 4'd2;
  assign close_room = closes_bound <= 4'(CLOSE_QUEUE);

  // FRAMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
      discarding <= 1'b1;
      frame_count <= '0;
      beat_count <= '0;
      tile_last <= 1'b0;
      tile_origin_x <= '0;
      tile_origin_y <= '0;
      tile_region <= '0;
      tile_open <= 1'b0;
      beat_last <= 1'b0;
      frame_last <= 1'b0;
      frame11_start <= 1'b0;
      at_10_510 <= 1'b0;
      at_10_511 <= 1'b0;
      at_11_0 <= 1'b0;
    end else begin
      s_pix_tready <= run && !sweep_busy && !interlock && close_room;
      discarding <= discarding_next;
      frame_count <= frame_next;
      beat_count <= beat_next;
      tile_open <= !discarding_next && (frame_next != 4'd0 || beat_next != 9'd0);
      beat_last <= beat_next == 9'(BEATS - 1);
      frame_last <= frame_next == 4'(FRAMES - 1);
      frame11_start <= next_frame11_start;
      at_10_510 <= frame_next == 4'(FRAMES - 2) && beat_next == 9'(BEATS - 2);
      at_10_511 <= frame_next == 4'(FRAMES - 2) && beat_next == 9'(BEATS - 1);
      at_11_0 <= frame_next == 4'(FRAMES - 1) && beat_next == 9'd0;
      if (tile_start) begin
        tile_last <= header_last;
        tile_origin_x <= header_origin_x;
        tile_origin_y <= header_origin_y;
        tile_region <= header_region;
      end
    end
  end

  // FIELD COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_first <= 1'b1;
      field_ratio1 <= '0;
      field_ratio2 <= '0;
      field_vscale <= '0;
    end else begin
      if (late_last) begin
        field_first <= 1'b1;
      end else if (tile_start) begin
        field_first <= 1'b0;
      end else begin
        field_first <= field_first_now;
      end
      if (copy_config) begin
        field_ratio1 <= port_ratio1;
        field_ratio2 <= port_ratio2;
        field_vscale <= port_vscale;
      end
    end
  end

  // OPEN CLOSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closes_open <= '0;
    end else begin
      closes_open <= closes_open + 3'(entry_close) - 3'(close_taken);
    end
  end

  close_bound: assert property (@(posedge clk) disable iff (!rst_n) closes_open <= 3'(CLOSE_QUEUE));

  // FRAME 11 CONTEXT
  // Loaded by a beat that continues the tile at frame 11, beat 0, where
  // tlast must be low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f11_origin_x <= '0;
      f11_origin_y <= '0;
      f11_region <= '0;
      tile_ratio1 <= '0;
      tile_ratio2 <= '0;
    end else if (accept && !first_flag && !port_last && frame11_start) begin
      f11_origin_x <= tile_origin_x;
      f11_origin_y <= tile_origin_y;
      f11_region <= tile_region;
      tile_ratio1 <= field_ratio1;
      tile_ratio2 <= field_ratio2;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_frame <= '0;
      beat_index <= '0;
      beat_data <= '0;
    end else begin
      beat_valid <= beat_good;
      beat_frame <= frame_now;
      beat_index <= index_now;
      beat_data <= port_data;
    end
  end

  // TOKEN DELAY
  logic        token_valid [TOKEN_STAGES];
  logic        token_ok [TOKEN_STAGES];
  logic        token_last [TOKEN_STAGES];
  logic [15:0] token_vscale [TOKEN_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
      held_vscale <= '0;
      for (int stage = 0; stage < TOKEN_STAGES; stage++) begin
        token_valid[stage] <= 1'b0;
        token_ok[stage] <= 1'b0;
        token_last[stage] <= 1'b0;
        token_vscale[stage] <= '0;
      end
    end else begin
      held_valid <= late_valid && (held_valid || early_valid);
      held_last <= late_last;
      held_vscale <= vscale_now;
      token_valid[0] <= entry_valid;
      token_ok[0] <= entry_ok;
      token_last[0] <= entry_last;
      token_vscale[0] <= entry_vscale;
      for (int stage = 1; stage < TOKEN_STAGES; stage++) begin
        token_valid[stage] <= token_valid[stage-1];
        token_ok[stage] <= token_ok[stage-1];
        token_last[stage] <= token_last[stage-1];
        token_vscale[stage] <= token_vscale[stage-1];
      end
    end
  end

  // The held slot only ever follows a beat that left no tile open.
  assert property (@(posedge clk) disable iff (!rst_n) !(held_valid && (early_valid || late_ok)));

  // OUTPUTS
  // A complete tile ends long before the next frame 11 reloads the context,
  // so the token takes its header from the frame 11 context.
  assign tile_end = token_valid[TOKEN_STAGES-1];
  assign tile_end_ok = token_ok[TOKEN_STAGES-1];
  assign tile_end_last = token_last[TOKEN_STAGES-1];
  assign tile_end_vscale = token_vscale[TOKEN_STAGES-1];
  assign tile_end_region = f11_region;
  assign tile_end_origin_x = f11_origin_x;
  assign tile_end_origin_y = f11_origin_y;

  assign frame_error = token_valid[0] && !token_ok[0];

endmodule
