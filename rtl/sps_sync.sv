// Two-flop synchronizer

module sps_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit USE_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  generate
    if (USE_RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sync_meta <= RESET_VALUE;
          sync_out  <= RESET_VALUE;
        end else begin
          sync_meta <= d;
          sync_out  <= sync_meta;
        end
      end
    end else begin : g_no_reset
      // Synchronize a raw reset, so no reset of its own
      logic unused_rst_n;
      assign unused_rst_n = rst_n;

      always_ff @(posedge clk) begin
        sync_meta <= d;
        sync_out  <= sync_meta;
      end
    end
  endgenerate

  assign q = sync_out;

endmodule
