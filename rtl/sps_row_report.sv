// Report decode, FIFO and chain register

module sps_row_report #(
  parameter int BITMAP_W = 32,
  localparam int CNT_W = $clog2(BITMAP_W + 1),
  localparam int CHAIN_W = 64 + CNT_W + 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         row_id,
  input  logic               epoch,
  input  logic               epoch_flip,
  input  logic [CNT_W-1:0]   threshold,
  input  logic               report_enable,
  input  logic               result_update,
  input  logic               result_new,
  input  logic               result_epoch,
  input  logic [CNT_W-1:0]   result_total,
  input  logic [64*CNT_W-1:0] result_counters,
  input  logic               chain_in_valid,
  input  logic [CHAIN_W-1:0] chain_in_data,
  output logic               chain_out_valid,
  output logic [CHAIN_W-1:0] chain_out_data,
  output logic               posted,
  output logic               dropped
);

  localparam int ENTRY_W = 64 + CNT_W;

  logic               report_hit;
  logic [63:0]        decoded_key;
  logic               report_valid;
  logic               report_first;
  logic [CNT_W-1:0]   report_total;
  logic [63:0]        report_key;
  logic [ENTRY_W-1:0] report_entry;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] local_entry;
  logic               fifo_empty;
  logic               fifo_full;
  logic               room;
  logic               launch_ready;
  logic               bypass;
  logic               push;
  logic               pop;
  logic               launch;
  logic [3:0]         launch_wait;
  logic [7:0]         launch_sequence;

  // Test the threshold and the epoch of an update's result
  assign report_hit = result_update
                    & report_enable
                    & (result_total >= threshold)
                    & (result_epoch == epoch);

  // Decode each key bit by strict majority
  for (genvar index = 0; index < 64; index++) begin : g_decode
    logic [CNT_W-1:0] count;
    assign count = result_counters[CNT_W * index +: CNT_W];
    assign decoded_key[index] = {count, 1'b0} > {1'b0, result_total};
  end

  // Register the report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_hit;
    end
  end

  always_ff @(posedge clk) begin
    report_first <= result_new;
    report_total <= result_total;
    report_key   <= decoded_key;
  end

  // Queue or launch the report
  // FIFO room is judged on its fill level before the edge, and an epoch change
  // discards the report that is waiting.
  assign launch_ready = (launch_wait == 4'd0);
  assign room = report_first ? ~fifo_full : fifo_empty;
  assign bypass = report_valid & fifo_empty & launch_ready & ~chain_in_valid & ~epoch_flip;
  assign pop = ~fifo_empty & launch_ready & ~chain_in_valid & ~epoch_flip;
  assign push = report_valid & room & ~bypass & ~epoch_flip;
  assign launch = bypass | pop;
  assign posted = bypass | push;
  assign dropped = report_valid & report_first & fifo_full & ~epoch_flip;

  assign report_entry = {report_total, report_key};

  sps_row_fifo #(
    .WIDTH (ENTRY_W)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (epoch_flip),
    .store      (report_valid & ~fifo_full),
    .push       (push),
    .pop        (pop),
    .write_data (report_entry),
    .head       (head_entry),
    .empty      (fifo_empty),
    .full       (fifo_full)
  );

  // Hold off local launches for seven or eight cycles after each one
  // The extra cycle follows a shift register stepped at each launch, because
  // a fixed gap locks onto repeats that arrive with a period of a multiple of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_wait <= '0;
    end else if (launch) begin
      launch_wait <= 4'd7 + {3'd0, launch_sequence[0]};
    end else if (!launch_ready) begin
      launch_wait <= launch_wait - 4'd1;
    end
  end

  // Step the launch sequence, x^8 + x^6 + x^5 + x^4 + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_sequence <= {5'b10000, row_id};
    end else if (launch) begin
      launch_sequence <= {launch_sequence[6:0],
                          launch_sequence[7] ^ launch_sequence[5] ^ launch_sequence[4] ^ launch_sequence[3]};
    end
  end

  // Load the chain register, a passing report first
  assign local_entry = fifo_empty ? report_entry : head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n | epoch_flip) begin
      chain_out_valid <= 1'b0;
      chain_out_data  <= '0;
    end else if (chain_in_valid) begin
      chain_out_valid <= 1'b1;
      chain_out_data  <= chain_in_data;
    end else if (launch) begin
      chain_out_valid <= 1'b1;
      chain_out_data  <= {row_id, local_entry};
    end else begin
      chain_out_valid <= 1'b0;
      chain_out_data  <= '0;
    end
  end

endmodule
