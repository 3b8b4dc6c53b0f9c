// Status snapshot from the core to the ring

module sps_status_xfer #(
  parameter int WIDTH = 16
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_start,
  output logic             ring_busy,
  output logic             ring_valid,
  output logic [WIDTH-1:0] ring_data,
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] core_data
);

  logic             ring_pending;
  logic             ring_req;
  logic             ring_wait;
  logic             ring_ack;
  logic             ring_issue;
  logic             ring_finish;
  logic             ring_core_ready;
  logic             core_alive;
  logic             core_req;
  logic             core_ack;
  logic [WIDTH-1:0] core_snapshot;

  // See the core's reset and acknowledge in the ring domain
  sps_sync #(
    .WIDTH (2)
  ) u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_alive, core_ack}),
    .q     ({ring_core_ready, ring_ack})
  );

  assign ring_issue = ring_pending & ~ring_req & ~ring_wait & ~ring_ack;
  assign ring_finish = ring_wait & ~ring_ack;
  assign ring_busy = ring_pending | ring_req | ring_wait;

  // Queue a sample request until the previous handshake has ended
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_pending <= 1'b0;
    end else if (ring_start) begin
      ring_pending <= 1'b1;
    end else if (ring_issue) begin
      ring_pending <= 1'b0;
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_req  <= 1'b0;
      ring_wait <= 1'b0;
    end else begin
      if (ring_issue) begin
        ring_req <= 1'b1;
      end else if (ring_ack) begin
        ring_req <= 1'b0;
      end
      if (ring_req & ring_ack) begin
        ring_wait <= 1'b1;
      end else if (ring_finish) begin
        ring_wait <= 1'b0;
      end
    end
  end

  // Show the snapshot once a sample has completed
  // A core reset hides it here, in the ring domain, because the snapshot
  // itself keeps its value while the ring may be reading it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_valid <= 1'b0;
    end else if (ring_start | ~ring_core_ready) begin
      ring_valid <= 1'b0;
    end else if (ring_finish & ~ring_pending) begin
      ring_valid <= 1'b1;
    end
  end

  assign ring_data = ring_valid ? core_snapshot : '0;

  sps_sync u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (core_req)
  );

  // Mark the core as out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
  end

  // Copy the counters on the request's rising edge
  // No reset: the snapshot changes only while the ring hides it.
  always_ff @(posedge clk) begin
    if (core_req & ~core_ack) begin
      core_snapshot <= core_data;
    end
  end

endmodule
