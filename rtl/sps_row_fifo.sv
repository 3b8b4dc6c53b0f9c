// Report FIFO

module sps_row_fifo #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             store,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 16;

  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic [DEPTH*WIDTH-1:0] entry;

  // Track the pointers and the fill level
  always_ff @(posedge clk) begin
    if (!rst_n | flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push & ~pop) begin
        count <= count + 5'd1;
      end else if (pop & ~push) begin
        count <= count - 5'd1;
      end
    end
  end

  assign empty = (count == 5'd0);
  assign full = count[4];

  // Store into the free entry on a gated clock
  // The entry at the write pointer is free, so it takes every offered report and only a
  // push makes it part of the queue.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    sps_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[WIDTH * slot +: WIDTH] = stored;
  end

  assign head = entry[WIDTH * read_pointer +: WIDTH];

endmodule
