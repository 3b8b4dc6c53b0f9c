// Row registers on the ring

module sps_row_regs #(
  parameter int BITMAP_W = 32,
  localparam int CNT_W = $clog2(BITMAP_W + 1)
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [2:0]       ring_row_id,
  input  logic             ring_in_valid,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [15:0]      ring_out_data,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             applied,
  input  logic             posted,
  input  logic             dropped,
  input  logic             scrub_done,
  input  logic             epoch,
  output logic [CNT_W-1:0] threshold,
  output logic             report_enable
);

  localparam logic [7:0] ADDR_THRESH = 8'h01;
  localparam logic [7:0] ADDR_CTRL = 8'h02;
  localparam logic [7:0] ADDR_LINK = 8'h08;
  localparam logic [7:0] ADDR_SAMPLE = 8'h10;
  localparam logic [7:0] ADDR_STATE = 8'h11;
  localparam logic [7:0] ADDR_APPLIED_LO = 8'h12;
  localparam logic [7:0] ADDR_APPLIED_HI = 8'h13;
  localparam logic [7:0] ADDR_POSTED = 8'h14;
  localparam logic [7:0] ADDR_DROPPED = 8'h15;
  localparam logic [CNT_W-1:0] THRESH_RESET = CNT_W'(16);
  localparam int CONFIG_W = CNT_W + 1;
  localparam int STATUS_W = 66;

  logic                reg_write;
  logic                reg_read;
  logic [7:0]          reg_addr;
  logic [15:0]         reg_wdata;
  logic [15:0]         reg_rdata;
  logic [15:0]         read_value;
  logic                writable;
  logic [CNT_W-1:0]    thresh_reg;
  logic                ctrl_reg;
  logic                config_write;
  logic                sample_write;
  logic                config_busy;
  logic                core_ready;
  logic                sample_busy;
  logic [STATUS_W-1:0] snapshot;
  logic [STATUS_W-1:0] status;
  logic [15:0]         applied_low;
  logic [15:0]         applied_high;
  logic                applied_low_full;
  logic [15:0]         posted_count;
  logic [15:0]         dropped_count;
  logic                unused_reg_read;
  logic                unused_sample_valid;
  logic [3:0]          unused_config_events;

  sps_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_addr  (4'd1 + {1'b0, ring_row_id}),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_read   (reg_read),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  assign unused_reg_read = reg_read;
  assign config_write = reg_write & ((reg_addr == ADDR_THRESH) | (reg_addr == ADDR_CTRL));
  assign sample_write = reg_write & (reg_addr == ADDR_SAMPLE);

  // Store the configuration registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      thresh_reg <= THRESH_RESET;
      ctrl_reg   <= 1'b1;
    end else if (reg_write) begin
      if (reg_addr == ADDR_THRESH) begin
        thresh_reg <= reg_wdata[CNT_W-1:0];
      end
      if (reg_addr == ADDR_CTRL) begin
        ctrl_reg <= reg_wdata[0];
      end
    end
  end

  // Select the read data, or return the write data of a writable register
  assign writable = (reg_addr == ADDR_THRESH) | (reg_addr == ADDR_CTRL) | (reg_addr == ADDR_SAMPLE);

  always_comb begin
    case (reg_addr)
      ADDR_THRESH:     read_value = 16'(thresh_reg);
      ADDR_CTRL:       read_value = {15'd0, ctrl_reg};
      ADDR_LINK:       read_value = {12'd0, core_ready, 1'b0, sample_busy, config_busy};
      ADDR_STATE:      read_value = {14'd0, snapshot[1:0]};
      ADDR_APPLIED_LO: read_value = snapshot[17:2];
      ADDR_APPLIED_HI: read_value = snapshot[33:18];
      ADDR_POSTED:     read_value = snapshot[49:34];
      ADDR_DROPPED:    read_value = snapshot[65:50];
      default:         read_value = 16'd0;
    endcase
  end

  assign reg_rdata = reg_write ? (writable ? reg_wdata : 16'd0) : read_value;

  // Send the configuration to the core
  sps_cfg_xfer #(
    .WIDTH       (CONFIG_W),
    .RESET_VALUE ({1'b1, THRESH_RESET})
  ) u_config (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_start      (config_write),
    .ring_data       ({ctrl_reg, thresh_reg}),
    .ring_busy       (config_busy),
    .ring_core_ready (core_ready),
    .ring_taken      (unused_config_events[0]),
    .ring_done       (unused_config_events[1]),
    .ring_abort      (unused_config_events[2]),
    .clk             (clk),
    .rst_n           (rst_n),
    .core_data       ({report_enable, threshold}),
    .core_load       (unused_config_events[3])
  );

  // Count the applied updates in two halves
  // The carry into the upper half comes from a flag registered with the lower half, so
  // no 32-bit carry chain has to settle in one core cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_low      <= '0;
      applied_low_full <= 1'b0;
      applied_high     <= '0;
    end else begin
      if (applied) begin
        applied_low <= applied_low + 16'd1;
      end
      if (applied) begin
        applied_low_full <= (applied_low == 16'hFFFE);
      end
      if (applied & applied_low_full) begin
        applied_high <= applied_high + 16'd1;
      end
    end
  end

  // Count the posted and dropped reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_count  <= '0;
      dropped_count <= '0;
    end else begin
      if (posted) begin
        posted_count <= posted_count + 16'd1;
      end
      // Hold the drop count at its top value, so that a wrap never hides a loss
      if (dropped && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  assign status = {dropped_count, posted_count, applied_high, applied_low, epoch, scrub_done};

  // Sample the counters into the ring domain
  sps_status_xfer #(
    .WIDTH (STATUS_W)
  ) u_status (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_start (sample_write),
    .ring_busy  (sample_busy),
    .ring_valid (unused_sample_valid),
    .ring_data  (snapshot),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_data  (status)
  );

  // Check the snapshot seen by the ring
  // The ring samples the snapshot at its own rising edges, so the snapshot may change only at one
  // of them. The first check looks at each clk edge, the second at each ring_clk edge, which finds
  // a change in the clk cycle just before a rising edge. Both wait until each domain has been
  // reset, because the start state is arbitrary.
`ifndef SYNTHESIS
  logic snapshot_ring_reset_seen = 1'b0;
  logic snapshot_core_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_ring_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_core_reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!(snapshot_ring_reset_seen && snapshot_core_reset_seen))
                   !$rose(ring_clk) |-> $stable(snapshot))
    else $error("snapshot changed between ring_clk edges, now %h", snapshot);

  assert property (@(edge ring_clk) disable iff (!(snapshot_ring_reset_seen && snapshot_core_reset_seen))
                   !ring_clk |-> $stable(snapshot))
    else $error("snapshot changed in the half cycle before a ring_clk edge, now %h", snapshot);
`endif

endmodule
