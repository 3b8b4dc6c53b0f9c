// Sketch row partition

`include "sps_defines.svh"

module sps_row #(
  parameter int BITMAP_W = `SPS_BITMAP_W,
  localparam int POS_W = $clog2(BITMAP_W),
  localparam int CNT_W = $clog2(BITMAP_W + 1),
  localparam int CHAIN_W = 64 + CNT_W + 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic [2:0]         row_id,
  input  logic               upd_valid,
  input  logic               upd_epoch,
  input  logic [POS_W-1:0]   upd_pos,
  input  logic [63:0]        upd_key,
  input  logic               chain_in_valid,
  input  logic [CHAIN_W-1:0] chain_in_data,
  output logic               chain_out_valid,
  output logic [CHAIN_W-1:0] chain_out_data,
  output logic               scrub_done,
  input  logic               ring_in_valid,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [15:0]        ring_out_data,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out
);

  // Stop elaboration for a width without a position polynomial
  localparam bit WIDTH_SUPPORTED = (BITMAP_W == 16) | (BITMAP_W == 32) | (BITMAP_W == 64);

  if (!WIDTH_SUPPORTED) begin : g_width_check
    sps_row_bitmap_width_must_be_16_32_or_64 u_unsupported ();
  end

  logic               core_rst_n;
  logic               ring_reset_n;
  logic [2:0]         core_row_id;
  logic [2:0]         ring_row_id;
  logic               in_valid;
  logic               in_epoch;
  logic [POS_W-1:0]   in_position;
  logic [63:0]        in_key;
  logic               epoch_prev;
  logic               epoch_flip;
  logic               scrub_take;
  logic [7:0]         scrub_address;
  logic               applied;
  logic               result_update;
  logic               result_new;
  logic               result_epoch;
  logic [CNT_W-1:0]   result_total;
  logic [64*CNT_W-1:0] result_counters;
  logic [CNT_W-1:0]   threshold;
  logic               report_enable;
  logic               posted;
  logic               dropped;
  logic [1:0]         unused_scan_in;

  // Register the resets and the strap at their pins
  always_ff @(posedge clk) begin
    core_rst_n  <= rst_n;
    core_row_id <= row_id;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    ring_row_id  <= row_id;
  end

  // Register the update
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_epoch <= 1'b0;
    end else begin
      in_valid <= upd_valid;
      in_epoch <= upd_epoch;
    end
  end

  always_ff @(posedge clk) begin
    in_position <= upd_pos;
    in_key      <= upd_key;
  end

  // Detect an epoch change one edge after it reaches the input register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      epoch_prev <= 1'b0;
    end else begin
      epoch_prev <= in_epoch;
    end
  end

  assign epoch_flip = in_epoch ^ epoch_prev;

  sps_row_scrub u_scrub (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .epoch_flip   (epoch_flip),
    .update_valid (in_valid),
    .scrub_take   (scrub_take),
    .address      (scrub_address),
    .scrub_done   (scrub_done)
  );

  sps_row_pipe #(
    .BITMAP_W (BITMAP_W)
  ) u_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .row_id        (core_row_id),
    .in_valid      (in_valid),
    .in_epoch      (in_epoch),
    .in_position   (in_position),
    .in_key        (in_key),
    .scrub_take    (scrub_take),
    .scrub_address (scrub_address),
    .applied       (applied),
    .result_update (result_update),
    .result_new    (result_new),
    .result_epoch  (result_epoch),
    .result_total    (result_total),
    .result_counters (result_counters)
  );

  sps_row_report #(
    .BITMAP_W (BITMAP_W)
  ) u_report (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .row_id          (core_row_id),
    .epoch           (in_epoch),
    .epoch_flip      (epoch_flip),
    .threshold       (threshold),
    .report_enable   (report_enable),
    .result_update   (result_update),
    .result_new      (result_new),
    .result_epoch    (result_epoch),
    .result_total    (result_total),
    .result_counters (result_counters),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .posted          (posted),
    .dropped         (dropped)
  );

  sps_row_regs #(
    .BITMAP_W (BITMAP_W)
  ) u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_row_id    (ring_row_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .applied        (applied),
    .posted         (posted),
    .dropped        (dropped),
    .scrub_done     (scrub_done),
    .epoch          (in_epoch),
    .threshold      (threshold),
    .report_enable  (report_enable)
  );

  // Leave the scan chains to scan insertion
  assign unused_scan_in = scan_in;
  assign scan_out = 2'b00;

endmodule
