// Reset synchronizer and distribution

module sps_top_reset (
  input  logic clk,
  input  logic raw_rst_n,
  output logic local_rst_n,
  output logic row_rst_n
);

  logic synced_rst_n;

  // Synchronize the raw reset
  sps_sync #(
    .WIDTH     (1),
    .USE_RESET (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (raw_rst_n),
    .q     (synced_rst_n)
  );

  // Distribute to the top and to the rows
  // The rows register the reset again at their pins, so their copy is not chained behind the
  // top's, and the first ring word that the top accepts reaches u_row3 out of reset. The two
  // copies are kept apart, because synthesis would merge registers with the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    local_rst_n <= synced_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    row_rst_n <= synced_rst_n;
  end

endmodule
