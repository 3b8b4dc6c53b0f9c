// Candidate table entry

module sps_top_entry #(
  parameter int CNT_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      report_key,
  input  logic [CNT_W-1:0] report_total,
  input  logic [7:0]       report_row,
  input  logic             hit,
  input  logic             alloc,
  input  logic             take,
  input  logic             clear,
  input  logic [3:0]       mark_need,
  input  logic             mark_never,
  input  logic             mark_first,
  output logic             marking,
  output logic             is_open,
  output logic             is_marked,
  output logic             is_taken,
  output logic             is_carried,
  output logic [63:0]      key,
  output logic [7:0]       mask,
  output logic [CNT_W-1:0] total
);

  logic [3:0] count;
  logic       row_new;
  logic [3:0] count_next;
  logic       reach;
  logic       key_clk;

  // Count the reporting row once
  assign row_new = ~|(mask & report_row);
  assign count_next = count + {3'b000, row_new};
  assign reach = ~mark_never & (count_next >= mark_need);
  assign marking = (is_open & hit & reach) | (alloc & mark_first);

  // Step the state
  // An entry taken at the edge of an epoch change is freed, whether it was marked or carried.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_open    <= 1'b0;
      is_marked  <= 1'b0;
      is_taken   <= 1'b0;
      is_carried <= 1'b0;
    end else if (clear) begin
      is_open    <= 1'b0;
      is_marked  <= 1'b0;
      is_taken   <= 1'b0;
      is_carried <= (is_marked | is_carried) & ~take;
    end else if (alloc) begin
      is_open    <= ~mark_first;
      is_marked  <= mark_first;
      is_taken   <= 1'b0;
      is_carried <= 1'b0;
    end else begin
      is_open    <= is_open & ~(hit & reach);
      is_marked  <= (is_marked & ~take) | (is_open & hit & reach);
      is_taken   <= is_taken | (is_marked & take);
      is_carried <= is_carried & ~take;
    end
  end

  // Record the row, count and largest total
  always_ff @(posedge clk) begin
    if (alloc) begin
      mask  <= report_row;
      count <= 4'd1;
      total <= report_total;
    end else if (hit) begin
      mask  <= mask | report_row;
      count <= count_next;
      if (report_total > total) begin
        total <= report_total;
      end
    end
  end

  // Load the key only on allocation
  sps_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= report_key;
  end

endmodule
