// Cell read, forward and update pipeline

module sps_row_pipe #(
  parameter int BITMAP_W = 32,
  localparam int POS_W = $clog2(BITMAP_W),
  localparam int CNT_W = $clog2(BITMAP_W + 1),
  localparam int CELL_W = BITMAP_W + CNT_W + 1 + 64 * CNT_W
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        row_id,
  input  logic              in_valid,
  input  logic              in_epoch,
  input  logic [POS_W-1:0]  in_position,
  input  logic [63:0]       in_key,
  input  logic              scrub_take,
  input  logic [7:0]        scrub_address,
  output logic              applied,
  output logic              result_update,
  output logic              result_new,
  output logic              result_epoch,
  output logic [CNT_W-1:0]  result_total,
  output logic [64*CNT_W-1:0] result_counters
);

  localparam int WORDS = (CELL_W + 63) / 64;
  localparam int TAG_BIT = BITMAP_W + CNT_W;

  logic [7:0] hash_index;

  // Index stage ops
  logic              index_write;
  logic              index_update;
  logic              index_clear;
  logic              index_epoch;
  logic [7:0]        index_cell;
  logic [POS_W-1:0]  index_position;
  logic [63:0]       index_key;

  // Read address stage ops
  logic              address_write;
  logic              address_update;
  logic              address_clear;
  logic              address_epoch;
  logic [7:0]        address_cell;
  logic [BITMAP_W-1:0] address_position;
  logic [63:0]       address_key;

  // Read data stage ops
  logic              read_write;
  logic              read_update;
  logic              read_clear;
  logic              read_epoch;
  logic [7:0]        read_cell_index;
  logic [BITMAP_W-1:0] read_position;
  logic [63:0]       read_key;
  logic [CELL_W-1:0] read_cell;
  logic              enable_result;
  logic              enable_delay1;
  logic              enable_delay2;
  logic              enable_read;
  logic              read_new;

  // Result stage and its delayed copies
  logic              result_write;
  logic              result_clear;
  logic [7:0]        result_index;
  logic              delay1_write;
  logic              delay1_epoch;
  logic [7:0]        delay1_index;
  logic [CELL_W-1:0] delay1_cell;
  logic [CELL_W-1:0] delay2_cell;

  logic [CELL_W-1:0] result_cell;
  logic [CELL_W-1:0] next_cell;

  // Macro ports
  logic [1:0]            bank_read;
  logic [1:0]            bank_write;
  logic [WORDS*64-1:0]   bank_data [2];
  logic [WORDS*64-1:0]   write_data;
  logic [CELL_W-1:0]     read_data;

  // Forward matches
  logic match_read;
  logic match_result;
  logic match_delay1;
  logic address_live;
  logic select_result;
  logic select_delay1;
  logic select_delay2;
  logic select_read;
  logic hit_result;
  logic hit_delay1;
  logic hit_delay2;
  logic hit_read;
  logic hit;

  sps_row_hash u_hash (
    .key    (in_key),
    .row_id (row_id),
    .index  (hash_index)
  );

  // Load the cell index: a clear op in reset, else an update or a scrub op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_write  <= 1'b1;
      index_update <= 1'b0;
      index_clear  <= 1'b1;
      index_epoch  <= 1'b0;
      index_cell   <= {1'b0, scrub_address[6:0]};
    end else begin
      index_write  <= in_valid | scrub_take;
      index_update <= in_valid;
      index_clear  <= 1'b0;
      index_epoch  <= in_epoch;
      index_cell   <= in_valid ? hash_index : scrub_address;
    end
  end

  always_ff @(posedge clk) begin
    index_position <= in_position;
    index_key      <= in_key;
  end

  // Advance the op to the read address stage, with its bit position decoded
  always_ff @(posedge clk) begin
    address_write    <= index_write;
    address_update   <= index_update;
    address_clear    <= index_clear;
    address_epoch    <= index_epoch;
    address_cell     <= index_cell;
    address_key      <= index_key;
  end

  always_ff @(posedge clk) begin
    address_position <= '0;
    if (index_update) begin
      address_position[index_position] <= 1'b1;
    end
  end

  // Compare the cell index with the three ops ahead of it
  // A clear op in flight is matched in bank 0 only. The reset is longer than the sweep
  // and the pipeline together, so the macros already hold that empty cell in both banks.
  assign match_read = read_write & (address_cell == read_cell_index);
  assign match_result = result_write & (address_cell == result_index);
  assign match_delay1 = delay1_write & (address_cell == delay1_index);
  assign address_live = ~address_clear;

  // Select the newest copy, and take a copy of another epoch as an empty cell
  assign select_result = address_live & match_read & (address_epoch == read_epoch);
  assign select_delay1 = address_live & ~match_read & match_result & (address_epoch == result_epoch);
  assign select_delay2 = address_live & ~match_read & ~match_result & match_delay1 & (address_epoch == delay1_epoch);
  assign select_read = address_live & ~match_read & ~match_result & ~match_delay1 & (read_data[TAG_BIT] == address_epoch);

  // Test the bit in every copy while the read data arrives
  // The op ahead is being updated in this cycle, so its copy is the update stage's output.
  assign hit_result = |(next_cell[BITMAP_W-1:0] & address_position);
  assign hit_delay1 = |(result_cell[BITMAP_W-1:0] & address_position);
  assign hit_delay2 = |(delay1_cell[BITMAP_W-1:0] & address_position);
  assign hit_read = |(read_data[BITMAP_W-1:0] & address_position);
  assign hit = (select_result & hit_result)
             | (select_delay1 & hit_delay1)
             | (select_delay2 & hit_delay2)
             | (select_read & hit_read);

  // Register the selects and the new-bit result for the update stage
  always_ff @(posedge clk) begin
    enable_result <= select_result;
    enable_delay1 <= select_delay1;
    enable_delay2 <= select_delay2;
    enable_read   <= select_read;
    read_new      <= address_update & ~hit;
  end

  // Macros: word k of bank h holds word k of the cells in half h
  assign bank_read[0] = index_write & ~index_clear & ~index_cell[7];
  assign bank_read[1] = index_write & ~index_clear & index_cell[7];
  assign bank_write[0] = result_write & (result_clear | ~result_index[7]);
  assign bank_write[1] = result_write & (result_clear | result_index[7]);
  assign write_data = {{(WORDS * 64 - CELL_W){1'b0}}, result_cell};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      sps_ram_128x64 u_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .rd_en       (bank_read[bank]),
        .rd_addr     (index_cell[6:0]),
        .rd_data     (bank_data[bank][64 * word +: 64]),
        .wr_en       (bank_write[bank]),
        .wr_addr     (result_index[6:0]),
        .wr_data     (write_data[64 * word +: 64])
      );
    end
  end

  // Register the read data of the addressed bank
  assign read_data = address_cell[7] ? bank_data[1][CELL_W-1:0] : bank_data[0][CELL_W-1:0];

  if (WORDS * 64 > CELL_W) begin : g_padding
    logic [2*(WORDS*64-CELL_W)-1:0] unused_padding;
    assign unused_padding = {bank_data[1][WORDS*64-1:CELL_W], bank_data[0][WORDS*64-1:CELL_W]};
  end

  always_ff @(posedge clk) begin
    read_write      <= address_write;
    read_update     <= address_update;
    read_clear      <= address_clear;
    read_epoch      <= address_epoch;
    read_cell_index <= address_cell;
    read_key        <= address_key;
    read_cell       <= read_data;
  end

  always_ff @(posedge clk) begin
    read_position <= address_position;
  end

  sps_row_update #(
    .BITMAP_W (BITMAP_W)
  ) u_update (
    .enable_result (enable_result),
    .enable_delay1 (enable_delay1),
    .enable_delay2 (enable_delay2),
    .enable_read   (enable_read),
    .is_new        (read_new),
    .epoch         (read_epoch),
    .position      (read_position),
    .key           (read_key),
    .read_cell     (read_cell),
    .result_cell   (result_cell),
    .delay1_cell   (delay1_cell),
    .delay2_cell   (delay2_cell),
    .next_cell     (next_cell)
  );

  assign applied = read_update;

  // Register the result, written to the macros at the next edge
  always_ff @(posedge clk) begin
    result_write  <= read_write;
    result_update <= read_update;
    result_clear  <= read_clear;
    result_new    <= read_new;
    result_epoch  <= read_epoch;
    result_index  <= read_cell_index;
    result_cell   <= next_cell;
  end

  assign result_total = result_cell[BITMAP_W +: CNT_W];
  assign result_counters = result_cell[CELL_W-1 -: 64*CNT_W];

  // Keep the two older results for forwarding
  always_ff @(posedge clk) begin
    delay1_write <= result_write;
    delay1_epoch <= result_epoch;
    delay1_index <= result_index;
    delay1_cell  <= result_cell;
    delay2_cell  <= delay1_cell;
  end

endmodule
