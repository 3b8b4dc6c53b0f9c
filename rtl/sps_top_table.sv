// Candidate table and alert register

module sps_top_table #(
  parameter int BITMAP_W = 32,
  localparam int CNT_W = $clog2(BITMAP_W + 1),
  localparam int REPORT_W = 64 + CNT_W + 3,
  localparam int ALERT_W = 64 + 8 + CNT_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                chain_valid,
  input  logic [REPORT_W-1:0] chain_data,
  input  logic                clear,
  input  logic [3:0]          agree,
  input  logic                alert_ready,
  output logic                alert_valid,
  output logic [ALERT_W-1:0]  alert_data,
  output logic [15:0]         alerts_taken,
  output logic [15:0]         replaced_count,
  output logic [15:0]         dropped_count
);

  localparam int ENTRIES = 16;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Index of the age bit kept for entries i < j
  function automatic int pair_index(input int i, input int j);
    pair_index = i * (2 * ENTRIES - i - 1) / 2 + (j - i - 1);
  endfunction

  logic                              input_valid;
  logic [63:0]                       input_key;
  logic [CNT_W-1:0]                  input_total;
  logic [2:0]                        input_row;
  logic [ENTRIES-1:0]                key_equal;
  logic                              same_key;
  logic                              compare_valid;
  logic [63:0]                       compare_key;
  logic [CNT_W-1:0]                  compare_total;
  logic [7:0]                        compare_row;
  logic [ENTRIES-1:0]                compare_match;
  logic                              compare_same;
  logic [ENTRIES-1:0]                last_target;
  logic                              update;
  logic [ENTRIES-1:0]                match_effective;
  logic [ENTRIES-1:0]                matchable;
  logic [ENTRIES-1:0]                hit;
  logic                              miss;
  logic [ENTRIES-1:0]                free;
  logic [ENTRIES-1:0]                free_first;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0]                taken_oldest;
  logic [ENTRIES-1:0]                open_oldest;
  logic [ENTRIES-1:0]                choice;
  logic [ENTRIES-1:0]                alloc;
  logic [ENTRIES-1:0]                touch;
  logic [PAIRS-1:0]                  age;
  logic                              table_drop;
  logic                              table_replace;
  logic [3:0]                        mark_need;
  logic                              mark_never;
  logic                              mark_first;
  logic [ENTRIES-1:0]                is_open;
  logic [ENTRIES-1:0]                is_marked;
  logic [ENTRIES-1:0]                is_taken;
  logic [ENTRIES-1:0]                is_carried;
  logic [ENTRIES-1:0][63:0]          entry_key;
  logic [ENTRIES-1:0][7:0]           entry_mask;
  logic [ENTRIES-1:0][CNT_W-1:0]     entry_total;
  logic [ENTRIES-1:0]                alert_entry;
  logic [ENTRIES-1:0]                marking;
  logic [ENTRIES-1:0]                waiting;
  logic [ENTRIES-1:0]                alert_first;
  logic                              alert_load;
  logic                              alert_taken;

  // Keep the candidate apart from the alert_ready select, so that synthesis, which does not see
  // the late arrival of alert_ready, cannot fold the select into the candidate logic.
  (* keep *) logic                   candidate_valid;
  (* keep *) logic [ENTRIES-1:0]     candidate_entry;
  (* keep *) logic [ALERT_W-1:0]     candidate;

  // Register the report from u_row0
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_key   <= chain_data[63:0];
    input_total <= chain_data[64 +: CNT_W];
    input_row   <= chain_data[64 + CNT_W +: 3];
  end

  // Compare with every entry and with the report in the update stage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign key_equal[i] = (input_key == entry_key[i]);
  end

  assign same_key = compare_valid & (input_key == compare_key);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_key   <= input_key;
    compare_total <= input_total;
    compare_row   <= 8'd1 << input_row;
    compare_match <= key_equal;
    compare_same  <= same_key;
  end

  // Correct the match for the entry written by the previous report
  // The compare saw the table before that report's update, so a repeat of its key takes its
  // entry, and any other key must not match the key that the entry held before.
  assign update = compare_valid & ~clear;
  assign match_effective = compare_same ? last_target : (compare_match & ~last_target);
  assign matchable = is_open | is_marked | is_taken;
  assign hit = {ENTRIES{update}} & match_effective & matchable;
  assign miss = update & ~|(match_effective & matchable);

  // Order entries by last match or allocation
  // The age bits take each touch one edge late, from last_target, to keep them off the
  // allocation path. The entry in last_target is therefore taken as the most recent here.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_older_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_older_column
      if (i < j) begin : g_upper
        assign older[i][j] = ~last_target[i] & (last_target[j] | age[pair_index(i, j)]);
      end else if (i > j) begin : g_lower
        assign older[i][j] = ~last_target[i] & (last_target[j] | ~age[pair_index(j, i)]);
      end else begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  // Pick the lowest free entry, else the oldest taken, else the oldest open
  assign free = ~(is_open | is_marked | is_taken | is_carried);

  always_comb begin
    free_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_first = ENTRIES'(1) << i;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    assign taken_oldest[i] = is_taken[i] & (&(~is_taken | older[i]));
    assign open_oldest[i] = is_open[i] & (&(~is_open | older[i]));
  end

  always_comb begin
    if (|free) begin
      choice = free_first;
    end else if (|is_taken) begin
      choice = taken_oldest;
    end else begin
      choice = open_oldest;
    end
  end

  assign alloc = {ENTRIES{miss}} & choice;
  assign table_drop = miss & ~|choice;
  assign table_replace = miss & ~|free & |choice;

  // Make the previous report's entry the most recent
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          age[pair_index(i, j)] <= 1'b1;
        end else if (last_target[i]) begin
          age[pair_index(i, j)] <= 1'b0;
        end else if (last_target[j]) begin
          age[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Remember the entry that this report used
  assign touch = hit | alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_target <= '0;
    end else begin
      last_target <= touch;
    end
  end

  // Decode the agreement count
  assign mark_never = (agree > 4'd8);
  assign mark_need = (agree == 4'd0) ? 4'd1 : agree;
  assign mark_first = (agree <= 4'd1);

  // Hold the entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    sps_top_entry #(
      .CNT_W (CNT_W)
    ) u_entry (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .report_key   (compare_key),
      .report_total (compare_total),
      .report_row   (compare_row),
      .hit          (hit[i]),
      .alloc        (alloc[i]),
      .take         (alert_ready & alert_entry[i]),
      .clear        (clear),
      .mark_need    (mark_need),
      .mark_never   (mark_never),
      .mark_first   (mark_first),
      .marking      (marking[i]),
      .is_open      (is_open[i]),
      .is_marked    (is_marked[i]),
      .is_taken     (is_taken[i]),
      .is_carried   (is_carried[i]),
      .key          (entry_key[i]),
      .mask         (entry_mask[i]),
      .total        (entry_total[i])
    );
  end

  // Select the next alert from the table
  // An entry waits from the edge at which it is marked until the alert register loads it.
  // Marked and carried entries leave the table only through the alert register, so the
  // waiting set needs no other update.
  always_comb begin
    alert_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (waiting[i]) begin
        alert_first = ENTRIES'(1) << i;
      end
    end
  end

  always_comb begin
    candidate = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      candidate = candidate | ({ALERT_W{alert_first[i]}} & {entry_total[i], entry_mask[i], entry_key[i]});
    end
  end

  assign candidate_valid = |waiting;
  assign candidate_entry = alert_first;

  // Load the alert register when it is empty or taken
  assign alert_load = ~alert_valid | alert_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_valid <= 1'b0;
      alert_data  <= '0;
      alert_entry <= '0;
    end else if (alert_load) begin
      alert_valid <= candidate_valid;
      alert_data  <= candidate;
      alert_entry <= candidate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (alert_load) begin
      waiting <= (waiting & ~candidate_entry) | marking;
    end else begin
      waiting <= waiting | marking;
    end
  end

  // Count taken alerts, replacements and drops
  // Register the take first, to keep alert_ready out of the counter's carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_taken <= 1'b0;
    end else begin
      alert_taken <= alert_valid & alert_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alerts_taken <= '0;
    end else if (alert_taken) begin
      alerts_taken <= alerts_taken + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaced_count <= '0;
    end else if (table_replace) begin
      replaced_count <= replaced_count + 16'd1;
    end
  end

  // Hold the drop count at its top value, so that a wrap never hides a loss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (table_drop && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

endmodule
