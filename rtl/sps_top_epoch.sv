// Epoch control

module sps_top_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance_load,
  input  logic        all_scrubbed,
  input  logic        relay_epoch,
  output logic        epoch,
  output logic        advance_pending,
  output logic        clear,
  output logic [15:0] epoch_count
);

  // Count from the change itself, so the next change can come 8 edges after it
  localparam logic [3:0] GUARD_LOAD = 4'd7;

  logic [3:0] guard;
  logic       change;
  logic       row_epoch;
  logic       applied_epoch;

  // Change when every row has scrubbed and the guard has run out
  assign change = advance_pending & all_scrubbed & (guard == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (change) begin
      epoch <= ~epoch;
    end
  end

  // Hold an advance until it is applied
  // A new advance in the cycle of a change stays pending, because it was not the one applied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_pending <= 1'b0;
    end else if (advance_load) begin
      advance_pending <= 1'b1;
    end else if (change) begin
      advance_pending <= 1'b0;
    end
  end

  // Space changes by the guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= 4'd0;
    end else if (change) begin
      guard <= GUARD_LOAD;
    end else if (guard != 4'd0) begin
      guard <= guard - 4'd1;
    end
  end

  // Count changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else if (change) begin
      epoch_count <= epoch_count + 16'd1;
    end
  end

  // Follow the relay epoch to the rows' input register and one edge past it
  // The difference marks the cycle before the edge at which the rows and the table drop
  // what belongs to the old epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_epoch     <= 1'b0;
      applied_epoch <= 1'b0;
    end else begin
      row_epoch     <= relay_epoch;
      applied_epoch <= row_epoch;
    end
  end

  assign clear = row_epoch ^ applied_epoch;

endmodule
