// Constants shared by the height-map comparator's units.
package hmc_pkg;

  // SIZES
  localparam int BEATS = 512;
  localparam int FRAMES = 12;
  localparam int REGIONS = 48;
  localparam int PADS = 512;
  localparam int OPEN_PADS = 8;

  // PIPELINE
  localparam int LANE_LATENCY = 13;  // beat_valid to phase_valid, frame 11 beats
  localparam int CLOSE_QUEUE = 4;    // field closes waiting for the solver

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h484D_4301;
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_RATIO1 = 10'h005;
  localparam logic [9:0] ADDR_RATIO2 = 10'h006;
  localparam logic [9:0] ADDR_VSCALE = 10'h007;
  localparam logic [9:0] ADDR_FIELDS = 10'h008;
  localparam logic [9:0] ADDR_DROPS = 10'h009;
  localparam logic [9:0] ADDR_FRAME_ERRORS = 10'h00A;

endpackage
