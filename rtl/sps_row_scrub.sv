// Scrub and reset clear sequencer

module sps_row_scrub (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       epoch_flip,
  input  logic       update_valid,
  output logic       scrub_take,
  output logic [7:0] address,
  output logic       scrub_done
);

  logic rst_n_prev;

  assign scrub_take = ~scrub_done & ~update_valid;

  always_ff @(posedge clk) begin
    rst_n_prev <= rst_n;
  end

  // Sweep the addresses during reset and after each epoch change
  // The sweep starts from zero on the first cycle of reset. A start of unknown value also
  // resolves to zero there, so a four-state simulation clears every cell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!rst_n_prev) begin
        address <= address + 8'd1;
      end else begin
        address <= '0;
      end
    end else if (epoch_flip) begin
      address <= '0;
    end else if (scrub_take) begin
      address <= address + 8'd1;
    end
  end

  // Report the scrub done once the op for the last index is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_done <= 1'b1;
    end else if (epoch_flip) begin
      scrub_done <= 1'b0;
    end else if (scrub_take & (address == 8'hFF)) begin
      scrub_done <= 1'b1;
    end
  end

endmodule
