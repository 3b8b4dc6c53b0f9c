// Top ring node and registers

module sps_top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        node_out_valid,
  output logic [15:0] node_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch,
  input  logic        advance_pending,
  input  logic        all_scrubbed,
  input  logic [31:0] header_count,
  input  logic [15:0] alerts_taken,
  input  logic [15:0] replaced_count,
  input  logic [15:0] dropped_count,
  input  logic [15:0] epoch_count,
  output logic [3:0]  agree,
  output logic        header_enable,
  output logic        advance_load
);

  localparam logic [3:0] NODE_ADDRESS = 4'd0;

  localparam logic [7:0] ADDR_AGREE    = 8'h01;
  localparam logic [7:0] ADDR_CTRL     = 8'h02;
  localparam logic [7:0] ADDR_CMD      = 8'h03;
  localparam logic [7:0] ADDR_LINK     = 8'h08;
  localparam logic [7:0] ADDR_SAMPLE   = 8'h10;
  localparam logic [7:0] ADDR_STATE    = 8'h11;
  localparam logic [7:0] ADDR_HDR_LO   = 8'h12;
  localparam logic [7:0] ADDR_HDR_HI   = 8'h13;
  localparam logic [7:0] ADDR_ALERTS   = 8'h14;
  localparam logic [7:0] ADDR_REPLACED = 8'h15;
  localparam logic [7:0] ADDR_TDROP    = 8'h16;
  localparam logic [7:0] ADDR_EPOCHS   = 8'h17;

  localparam logic [3:0] AGREE_RESET = 4'd4;
  localparam logic       CTRL_RESET  = 1'b1;

  localparam int CONFIG_W = 6;
  localparam int STATUS_W = 3 + 32 + 4 * 16;

  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {1'b0, CTRL_RESET, AGREE_RESET};

  logic                reg_write;
  logic                reg_read;
  logic [7:0]          reg_addr;
  logic [15:0]         reg_wdata;
  logic [15:0]         reg_rdata;
  logic [15:0]         read_value;
  logic                writable;
  logic [3:0]          agree_reg;
  logic                enable_reg;
  logic                config_write;
  logic                advance_write;
  logic                sample_write;
  logic                advance_waiting;
  logic                advance_carried;
  logic                config_busy;
  logic                core_ready;
  logic                config_taken;
  logic                config_done;
  logic                config_abort;
  logic [CONFIG_W-1:0] core_config;
  logic                core_load;
  logic                core_loaded;
  logic                sample_busy;
  logic                unused_sample_valid;
  logic [STATUS_W-1:0] snapshot;
  logic [2:0]          snapshot_state;
  logic [15:0]         snapshot_headers_high;
  logic [15:0]         snapshot_headers_low;
  logic [15:0]         snapshot_alerts;
  logic [15:0]         snapshot_replaced;
  logic [15:0]         snapshot_dropped;
  logic [15:0]         snapshot_epochs;
  logic [15:0]         link;

  // Pass the ring through the top's node
  sps_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_addr  (NODE_ADDRESS),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (node_out_valid),
    .out_data   (node_out_data),
    .reg_write  (reg_write),
    .reg_read   (reg_read),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Decode writes
  assign config_write = reg_write & ((reg_addr == ADDR_AGREE) | (reg_addr == ADDR_CTRL));
  assign advance_write = reg_write & (reg_addr == ADDR_CMD) & reg_wdata[0];
  assign sample_write = reg_write & (reg_addr == ADDR_SAMPLE);

  // Store the configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      agree_reg  <= AGREE_RESET;
      enable_reg <= CTRL_RESET;
    end else if (reg_write) begin
      if (reg_addr == ADDR_AGREE) begin
        agree_reg <= reg_wdata[3:0];
      end
      if (reg_addr == ADDR_CTRL) begin
        enable_reg <= reg_wdata[0];
      end
    end
  end

  // Track an advance until the core acknowledges the transfer that carries it
  // A core reset abandons the transfer, and the advance is then discarded rather than resent,
  // so that no reset repeats an advance.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      advance_waiting <= 1'b0;
    end else if (advance_write) begin
      advance_waiting <= 1'b1;
    end else if (config_taken | config_abort) begin
      advance_waiting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      advance_carried <= 1'b0;
    end else if (config_taken) begin
      advance_carried <= advance_waiting;
    end else if (config_done | config_abort) begin
      advance_carried <= 1'b0;
    end
  end

  // Send the configuration to the core
  sps_cfg_xfer #(
    .WIDTH       (CONFIG_W),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_xfer (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_start      (config_write | advance_write),
    .ring_data       ({advance_waiting, enable_reg, agree_reg}),
    .ring_busy       (config_busy),
    .ring_core_ready (core_ready),
    .ring_taken      (config_taken),
    .ring_done       (config_done),
    .ring_abort      (config_abort),
    .clk             (clk),
    .rst_n           (rst_n),
    .core_data       (core_config),
    .core_load       (core_load)
  );

  assign agree = core_config[3:0];
  assign header_enable = core_config[4];

  // Raise the advance one cycle after the load, once the core copy holds it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_loaded <= 1'b0;
    end else begin
      core_loaded <= core_load;
    end
  end

  assign advance_load = core_loaded & core_config[5];

  // Sample the status counters
  sps_status_xfer #(
    .WIDTH (STATUS_W)
  ) u_status_xfer (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_start (sample_write),
    .ring_busy  (sample_busy),
    .ring_valid (unused_sample_valid),
    .ring_data  (snapshot),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_data  ({epoch_count, dropped_count, replaced_count, alerts_taken, header_count,
                  all_scrubbed, advance_pending, epoch})
  );

  assign {snapshot_epochs, snapshot_dropped, snapshot_replaced, snapshot_alerts,
          snapshot_headers_high, snapshot_headers_low, snapshot_state} = snapshot;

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

  assign link = {12'd0, core_ready, advance_waiting | advance_carried, sample_busy, config_busy};

  // Read the registers
  // A write returns its data at a writable address and zero elsewhere, as the node expects.
  always_comb begin
    read_value = '0;
    writable = 1'b0;
    case (reg_addr)
      ADDR_AGREE: begin
        read_value = {12'd0, agree_reg};
        writable = 1'b1;
      end
      ADDR_CTRL: begin
        read_value = {15'd0, enable_reg};
        writable = 1'b1;
      end
      ADDR_CMD: begin
        writable = 1'b1;
      end
      ADDR_LINK: begin
        read_value = link;
      end
      ADDR_SAMPLE: begin
        writable = 1'b1;
      end
      ADDR_STATE: begin
        read_value = {13'd0, snapshot_state};
      end
      ADDR_HDR_LO: begin
        read_value = snapshot_headers_low;
      end
      ADDR_HDR_HI: begin
        read_value = snapshot_headers_high;
      end
      ADDR_ALERTS: begin
        read_value = snapshot_alerts;
      end
      ADDR_REPLACED: begin
        read_value = snapshot_replaced;
      end
      ADDR_TDROP: begin
        read_value = snapshot_dropped;
      end
      ADDR_EPOCHS: begin
        read_value = snapshot_epochs;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  assign reg_rdata = reg_read ? read_value : ((reg_write & writable) ? reg_wdata : '0);

endmodule
