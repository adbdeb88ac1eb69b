// Core-domain registers, counters, interrupt status and reference window.
module hmc_regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  // REGISTER HANDSHAKE
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [12:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        core_ready,
  output logic        irq_pending,

  // CONFIGURATION
  output logic        run,
  output logic [11:0] ratio1_cfg,
  output logic [11:0] ratio2_cfg,
  output logic [15:0] vscale_cfg,

  // STATUS AND EVENTS
  input  logic        ref_free,
  input  logic        solver_busy,
  input  logic        sweep_busy,
  input  logic        discarding,
  input  logic        field_done,
  input  logic        field_close,   // pulse at each field close
  input  logic [$clog2(LANES+1)-1:0] drop_count,
  input  logic        frame_error,

  // REFERENCE BANK PORT
  output logic        ref_req,
  output logic        ref_write,
  output logic [8:0]  ref_addr,
  output logic [63:0] ref_wdata,
  input  logic        ref_ack,
  input  logic [63:0] ref_rdata
);

  import hmc_pkg::*;

  // ACCESS DECODE
  logic        access;
  logic        window;
  logic [9:0]  word;
  logic [8:0]  entry;
  logic        high_half;
  logic [15:0] write_mask;
  logic        register_write;
  logic        register_read;
  logic        staging_write;
  logic        entry_write;
  logic        entry_read;
  logic        staged;        // staging register holds a low half
  logic [8:0]  staged_entry;
  logic [31:0] staged_low;

  assign access = reg_req && !reg_ack && !ref_req;
  assign window = reg_addr[12];
  assign word = reg_addr[11:2];
  assign entry = reg_addr[11:3];
  assign high_half = reg_addr[2];
  assign write_mask = {{8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};

  assign register_write = access && reg_write && !window;
  assign register_read = access && !reg_write && !window;
  assign staging_write = access && reg_write && window && reg_wstrb == 4'hF && !high_half;
  assign entry_write = access && reg_write && window && reg_wstrb == 4'hF && high_half && staged && staged_entry == entry;
  assign entry_read = access && !reg_write && window;

  // CONTROL AND CONFIGURATION
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;
  logic [3:0] irq_clear;
  logic [3:0] irq_events;
  logic       ref_free_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      ratio1_cfg <= '0;
      ratio2_cfg <= '0;
      vscale_cfg <= '0;
    end else if (register_write) begin
      if (word == ADDR_CTRL) begin
        run <= (run & ~write_mask[0]) | (reg_wdata[0] & write_mask[0]);
      end
      if (word == ADDR_RATIO1) begin
        ratio1_cfg <= (ratio1_cfg & ~write_mask[11:0]) | (reg_wdata[11:0] & write_mask[11:0]);
      end
      if (word == ADDR_RATIO2) begin
        ratio2_cfg <= (ratio2_cfg & ~write_mask[11:0]) | (reg_wdata[11:0] & write_mask[11:0]);
      end
      if (word == ADDR_VSCALE) begin
        vscale_cfg <= (vscale_cfg & ~write_mask[15:0]) | (reg_wdata[15:0] & write_mask[15:0]);
      end
    end
  end

  // INTERRUPTS
  // An event wins over a clearing write in the same cycle.
  assign irq_events = {frame_error, drop_count != '0, ref_free && !ref_free_last, field_done};
  assign irq_clear = register_write && word == ADDR_IRQ_STATUS ? reg_wdata[3:0] & write_mask[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = register_write && word == ADDR_IRQ_ENABLE ? (irq_enable & ~write_mask[3:0]) | (reg_wdata[3:0] & write_mask[3:0]) : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_pending <= 1'b0;
      ref_free_last <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_pending <= |(irq_status_next & irq_enable_next);
      ref_free_last <= ref_free;
    end
  end

  // COUNTERS
  logic [15:0] fields;
  logic [15:0] drops;
  logic [15:0] frame_errors;
  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, drops} + 17'(drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields <= '0;
      drops <= '0;
      frame_errors <= '0;
    end else begin
      if (field_close) begin
        fields <= fields + 16'd1;
      end
      drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      if (frame_error && frame_errors != 16'hFFFF) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = run;
      ADDR_STATUS: read_value[3:0] = {discarding, sweep_busy, solver_busy, ref_free};
      ADDR_IRQ_STATUS: read_value[3:0] = irq_status;
      ADDR_IRQ_ENABLE: read_value[3:0] = irq_enable;
      ADDR_RATIO1: read_value[11:0] = ratio1_cfg;
      ADDR_RATIO2: read_value[11:0] = ratio2_cfg;
      ADDR_VSCALE: read_value[15:0] = vscale_cfg;
      ADDR_FIELDS: read_value[15:0] = fields;
      ADDR_DROPS: read_value[15:0] = drops;
      ADDR_FRAME_ERRORS: read_value[15:0] = frame_errors;
      default: read_value = '0;
    endcase
  end

  // REFERENCE STAGING
  // The AXI4-Lite reset empties the staging register as a synchronous clear,
  // because its synchronized release is a timed path into this domain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_entry <= '0;
      staged_low <= '0;
    end else begin
      if (!axil_rst_n || entry_write) begin
        staged <= 1'b0;
      end else if (staging_write) begin
        staged <= 1'b1;
      end
      if (staging_write) begin
        staged_entry <= entry;
        staged_low <= reg_wdata;
      end
    end
  end

  // REFERENCE BANK REQUEST
  // The low half goes to the bank straight from the staging register, which
  // cannot change while a request is pending.
  logic        read_high;  // window read of the entry's high half
  logic [31:0] entry_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req <= 1'b0;
      ref_write <= 1'b0;
      ref_addr <= '0;
      entry_high <= '0;
      read_high <= 1'b0;
    end else if (entry_write || entry_read) begin
      ref_req <= 1'b1;
      ref_write <= entry_write;
      ref_addr <= entry;
      read_high <= high_half;
      if (entry_write) begin
        entry_high <= reg_wdata;
      end
    end else if (ref_ack) begin
      ref_req <= 1'b0;
    end
  end

  assign ref_wdata = {entry_high, staged_low};

  // ACKNOWLEDGE
  // A request dropped by the AXI4-Lite reset while the bank access is pending
  // is finished without an acknowledge, so that it cannot answer a new request.
  logic abandoned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (!ref_req || ref_ack) begin
      abandoned <= 1'b0;
    end else if (!reg_req) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (access && !entry_write && !entry_read) begin
        reg_ack <= 1'b1;
        reg_error <= window && !staging_write;
      end else if (ref_req && ref_ack) begin
        reg_ack <= reg_req && !abandoned;
        reg_error <= 1'b0;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Read data loads on its own short decode, apart from the write checks
  // that steer the acknowledge. A register read never meets a pending
  // bank request, since an access waits for ref_req to fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (register_read) begin
      reg_rdata <= read_value;
    end else if (ref_req && ref_ack && !ref_write) begin
      reg_rdata <= read_high ? ref_rdata[63:32] : ref_rdata[31:0];
    end
  end

endmodule
