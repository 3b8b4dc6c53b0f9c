// Cell update stage

module sps_row_update #(
  parameter int BITMAP_W = 32,
  localparam int CNT_W = $clog2(BITMAP_W + 1),
  localparam int CELL_W = BITMAP_W + CNT_W + 1 + 64 * CNT_W
) (
  input  logic                enable_result,
  input  logic                enable_delay1,
  input  logic                enable_delay2,
  input  logic                enable_read,
  input  logic                is_new,
  input  logic                epoch,
  input  logic [BITMAP_W-1:0] position,
  input  logic [63:0]         key,
  input  logic [CELL_W-1:0]   read_cell,
  input  logic [CELL_W-1:0]   result_cell,
  input  logic [CELL_W-1:0]   delay1_cell,
  input  logic [CELL_W-1:0]   delay2_cell,
  output logic [CELL_W-1:0]   next_cell
);

  localparam int TOTAL_LSB = BITMAP_W;
  localparam int TAG_BIT = BITMAP_W + CNT_W;
  localparam int COUNTER_LSB = BITMAP_W + CNT_W + 1;

  logic [CELL_W-1:0] merged;
  logic [CNT_W-1:0]  total;
  logic [CNT_W-1:0]  total_plus_one;
  logic [CNT_W-1:0]  count [64];
  logic [CNT_W-1:0]  count_plus_one [64];

  // Pick the newest copy of the cell, or none for an empty cell
  assign merged = ({CELL_W{enable_result}} & result_cell)
                | ({CELL_W{enable_delay1}} & delay1_cell)
                | ({CELL_W{enable_delay2}} & delay2_cell)
                | ({CELL_W{enable_read}} & read_cell);

  // Form the incremented fields
  assign total = merged[TOTAL_LSB +: CNT_W];
  assign total_plus_one = total + 1'b1;

  for (genvar index = 0; index < 64; index++) begin : g_count
    assign count[index] = merged[COUNTER_LSB + CNT_W * index +: CNT_W];
    assign count_plus_one[index] = count[index] + 1'b1;
  end

  // Set the bit, tag the cell and select the incremented fields of a new op
  always_comb begin
    next_cell = merged;
    next_cell[BITMAP_W-1:0] = merged[BITMAP_W-1:0] | position;
    next_cell[TOTAL_LSB +: CNT_W] = is_new ? total_plus_one : total;
    next_cell[TAG_BIT] = epoch;
    for (int index = 0; index < 64; index++) begin
      if (is_new & key[index]) begin
        next_cell[COUNTER_LSB + CNT_W * index +: CNT_W] = count_plus_one[index];
      end
    end
  end

endmodule
