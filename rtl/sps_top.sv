// Sketch engine top level

`include "sps_defines.svh"

module sps_top #(
  parameter int BITMAP_W = `SPS_BITMAP_W,
  localparam int POS_W = $clog2(BITMAP_W),
  localparam int CNT_W = $clog2(BITMAP_W + 1),
  localparam int REPORT_W = 64 + CNT_W + 3,
  localparam int ALERT_W = 64 + 8 + CNT_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hdr_valid,
  input  logic [63:0]        hdr_src,
  input  logic [127:0]       hdr_dst,
  output logic               alert_valid,
  output logic [ALERT_W-1:0] alert_data,
  input  logic               alert_ready,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_in_valid,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [15:0]        ring_out_data,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out
);

  logic                     core_rst_n;
  logic                     row_rst_n;
  logic                     ring_local_rst_n;
  logic                     row_ring_rst_n;
  logic                     west_valid;
  logic                     west_epoch;
  logic [POS_W-1:0]         west_pos;
  logic [63:0]              west_key;
  logic                     east_valid;
  logic                     east_epoch;
  logic [POS_W-1:0]         east_pos;
  logic [63:0]              east_key;
  logic [31:0]              header_count;
  logic                     header_enable;
  logic [3:0]               agree;
  logic                     advance_load;
  logic                     epoch;
  logic                     advance_pending;
  logic                     clear;
  logic [15:0]              epoch_count;
  logic [15:0]              alerts_taken;
  logic [15:0]              replaced_count;
  logic [15:0]              dropped_count;
  logic [7:0]               scrub_done;
  logic [7:0]               scrub_done_q;
  logic                     all_scrubbed;
  logic [7:0]               chain_valid;
  logic [7:0][REPORT_W-1:0] chain_data;
  logic                     node_valid;
  logic [15:0]              node_data;
  logic [7:0]               ring_valid;
  logic [7:0][15:0]         ring_data;
  logic [7:0][1:0]          scan_chain;

  // Synchronize and distribute the resets
  sps_top_reset u_core_reset (
    .clk         (clk),
    .raw_rst_n   (rst_n),
    .local_rst_n (core_rst_n),
    .row_rst_n   (row_rst_n)
  );

  sps_top_reset u_ring_reset (
    .clk         (ring_clk),
    .raw_rst_n   (ring_rst_n),
    .local_rst_n (ring_local_rst_n),
    .row_rst_n   (row_ring_rst_n)
  );

  // Register, hash and relay the header
  sps_top_header #(
    .BITMAP_W (BITMAP_W)
  ) u_header (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_src       (hdr_src),
    .hdr_dst       (hdr_dst),
    .header_enable (header_enable),
    .epoch         (epoch),
    .west_valid    (west_valid),
    .west_epoch    (west_epoch),
    .west_pos      (west_pos),
    .west_key      (west_key),
    .east_valid    (east_valid),
    .east_epoch    (east_epoch),
    .east_pos      (east_pos),
    .east_key      (east_key),
    .header_count  (header_count)
  );

  // Place the rows in chain order
  sps_row u_row3 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd3),
    .upd_valid       (east_valid),
    .upd_epoch       (east_epoch),
    .upd_pos         (east_pos),
    .upd_key         (east_key),
    .chain_in_valid  (1'b0),
    .chain_in_data   ('0),
    .chain_out_valid (chain_valid[3]),
    .chain_out_data  (chain_data[3]),
    .scrub_done      (scrub_done[3]),
    .ring_in_valid   (node_valid),
    .ring_in_data    (node_data),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_chain[3])
  );

  sps_row u_row7 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd7),
    .upd_valid       (east_valid),
    .upd_epoch       (east_epoch),
    .upd_pos         (east_pos),
    .upd_key         (east_key),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_data   (chain_data[3]),
    .chain_out_valid (chain_valid[7]),
    .chain_out_data  (chain_data[7]),
    .scrub_done      (scrub_done[7]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_data   (ring_data[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[7])
  );

  sps_row u_row6 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd6),
    .upd_valid       (east_valid),
    .upd_epoch       (east_epoch),
    .upd_pos         (east_pos),
    .upd_key         (east_key),
    .chain_in_valid  (chain_valid[7]),
    .chain_in_data   (chain_data[7]),
    .chain_out_valid (chain_valid[6]),
    .chain_out_data  (chain_data[6]),
    .scrub_done      (scrub_done[6]),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_data    (ring_data[7]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_data   (ring_data[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[7]),
    .scan_out        (scan_chain[6])
  );

  sps_row u_row2 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd2),
    .upd_valid       (east_valid),
    .upd_epoch       (east_epoch),
    .upd_pos         (east_pos),
    .upd_key         (east_key),
    .chain_in_valid  (chain_valid[6]),
    .chain_in_data   (chain_data[6]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_data  (chain_data[2]),
    .scrub_done      (scrub_done[2]),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_data    (ring_data[6]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[6]),
    .scan_out        (scan_chain[2])
  );

  sps_row u_row1 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd1),
    .upd_valid       (west_valid),
    .upd_epoch       (west_epoch),
    .upd_pos         (west_pos),
    .upd_key         (west_key),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_data   (chain_data[2]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_data  (chain_data[1]),
    .scrub_done      (scrub_done[1]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[1])
  );

  sps_row u_row5 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd5),
    .upd_valid       (west_valid),
    .upd_epoch       (west_epoch),
    .upd_pos         (west_pos),
    .upd_key         (west_key),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_data   (chain_data[1]),
    .chain_out_valid (chain_valid[5]),
    .chain_out_data  (chain_data[5]),
    .scrub_done      (scrub_done[5]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_data   (ring_data[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[5])
  );

  sps_row u_row4 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd4),
    .upd_valid       (west_valid),
    .upd_epoch       (west_epoch),
    .upd_pos         (west_pos),
    .upd_key         (west_key),
    .chain_in_valid  (chain_valid[5]),
    .chain_in_data   (chain_data[5]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_data  (chain_data[4]),
    .scrub_done      (scrub_done[4]),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_data    (ring_data[5]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[5]),
    .scan_out        (scan_chain[4])
  );

  sps_row u_row0 (
    .clk             (clk),
    .rst_n           (row_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (row_ring_rst_n),
    .row_id          (3'd0),
    .upd_valid       (west_valid),
    .upd_epoch       (west_epoch),
    .upd_pos         (west_pos),
    .upd_key         (west_key),
    .chain_in_valid  (chain_valid[4]),
    .chain_in_data   (chain_data[4]),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .scrub_done      (scrub_done[0]),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[4]),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[4]),
    .scan_out        (scan_chain[0])
  );

  // Register the scrub state of every row
  always_ff @(posedge clk) begin
    scrub_done_q <= scrub_done;
  end

  assign all_scrubbed = &scrub_done_q;

  // Control the epoch
  sps_top_epoch u_epoch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .advance_load    (advance_load),
    .all_scrubbed    (all_scrubbed),
    .relay_epoch     (west_epoch),
    .epoch           (epoch),
    .advance_pending (advance_pending),
    .clear           (clear),
    .epoch_count     (epoch_count)
  );

  // Collect the reports and raise alerts
  sps_top_table #(
    .BITMAP_W (BITMAP_W)
  ) u_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .chain_valid    (chain_valid[0]),
    .chain_data     (chain_data[0]),
    .clear          (clear),
    .agree          (agree),
    .alert_ready    (alert_ready),
    .alert_valid    (alert_valid),
    .alert_data     (alert_data),
    .alerts_taken   (alerts_taken),
    .replaced_count (replaced_count),
    .dropped_count  (dropped_count)
  );

  // Serve the top's ring registers
  sps_top_regs u_regs (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_local_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .node_out_valid  (node_valid),
    .node_out_data   (node_data),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .epoch           (epoch),
    .advance_pending (advance_pending),
    .all_scrubbed    (all_scrubbed),
    .header_count    (header_count),
    .alerts_taken    (alerts_taken),
    .replaced_count  (replaced_count),
    .dropped_count   (dropped_count),
    .epoch_count     (epoch_count),
    .agree           (agree),
    .header_enable   (header_enable),
    .advance_load    (advance_load)
  );

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_local_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_valid[0];
      ring_out_data  <= ring_valid[0] ? ring_data[0] : '0;
    end
  end

  // End the scan chains at u_row0, where scan insertion adds the top's flops
  assign scan_out = scan_chain[0];

endmodule
