// Configuration transfer from the ring to the core

module sps_cfg_xfer #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_start,
  input  logic [WIDTH-1:0] ring_data,
  output logic             ring_busy,
  output logic             ring_core_ready,
  output logic             ring_taken,
  output logic             ring_done,
  output logic             ring_abort,
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] core_data,
  output logic             core_load
);

  logic             ring_pending;
  logic             ring_req;
  logic             ring_ack;
  logic             ring_ready_prev;
  logic             ring_ready_rise;
  logic             ring_ready_fall;
  logic             ring_in_flight;
  logic [WIDTH-1:0] ring_hold;
  logic             core_alive;
  logic             core_req;
  logic             core_ack;

  // See the core's reset and acknowledge in the ring domain
  sps_sync #(
    .WIDTH (2)
  ) u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_alive, core_ack}),
    .q     ({ring_core_ready, ring_ack})
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ready_prev <= 1'b0;
    end else begin
      ring_ready_prev <= ring_core_ready;
    end
  end

  assign ring_ready_rise = ring_core_ready & ~ring_ready_prev;
  assign ring_ready_fall = ring_ready_prev & ~ring_core_ready;
  assign ring_in_flight = ring_req | ring_ack;
  assign ring_taken = ring_pending & ~ring_in_flight & ring_core_ready;
  assign ring_done = ring_req & ring_ack;
  // Report every core reset, so that the node can drop what the core has not accepted
  assign ring_abort = ring_ready_fall;
  // Count a waiting transfer as busy, so that a poll never falls between two transfers
  assign ring_busy = ring_pending | ring_in_flight;

  // Keep a transfer pending until the core can take it
  // A write in the cycle of the capture is sent again, because the hold register took the old value.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_pending <= 1'b1;
    end else if (ring_start) begin
      ring_pending <= 1'b1;
    end else if (ring_taken) begin
      ring_pending <= 1'b0;
    end else if (ring_ready_rise) begin
      ring_pending <= 1'b1;
    end
  end

  // Raise the request, drop it on the acknowledge or a core reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_req <= 1'b0;
    end else if (ring_taken) begin
      ring_req <= 1'b1;
    end else if (ring_done | ring_ready_fall) begin
      ring_req <= 1'b0;
    end
  end

  // Hold the data stable for the whole handshake
  always_ff @(posedge ring_clk) begin
    if (ring_taken) begin
      ring_hold <= ring_data;
    end
  end

  // Mark the core as out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  sps_sync u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (core_req)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
  end

  assign core_load = core_req & ~core_ack;

  // Load the core copy on the request's rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_data <= RESET_VALUE;
    end else if (core_load) begin
      core_data <= ring_hold;
    end
  end

endmodule
