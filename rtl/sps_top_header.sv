// Header input, destination hash and spine relay

module sps_top_header #(
  parameter int BITMAP_W = 32,
  localparam int POS_W = $clog2(BITMAP_W)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hdr_valid,
  input  logic [63:0]      hdr_src,
  input  logic [127:0]     hdr_dst,
  input  logic             header_enable,
  input  logic             epoch,
  output logic             west_valid,
  output logic             west_epoch,
  output logic [POS_W-1:0] west_pos,
  output logic [63:0]      west_key,
  output logic             east_valid,
  output logic             east_epoch,
  output logic [POS_W-1:0] east_pos,
  output logic [63:0]      east_key,
  output logic [31:0]      header_count
);

  // Look up the primitive polynomial of degree POS_W, x^POS_W term included
  function automatic logic [POS_W:0] destination_polynomial(input int width);
    case (width)
      16:      destination_polynomial = (POS_W + 1)'('h13);
      32:      destination_polynomial = (POS_W + 1)'('h25);
      64:      destination_polynomial = (POS_W + 1)'('h43);
      default: destination_polynomial = '0;
    endcase
  endfunction

  localparam logic [POS_W:0] POLYNOMIAL = destination_polynomial(BITMAP_W);

  // Mark the destination bits i whose x^i mod P has the term x^k
  function automatic logic [127:0] remainder_mask(input int k);
    logic [POS_W:0] power;
    logic [POS_W:0] term;
    remainder_mask = '0;
    power = (POS_W + 1)'(1);
    term = (POS_W + 1)'(1) << k;
    for (int i = 0; i < 128; i++) begin
      remainder_mask[i] = |(power & term);
      power = power << 1;
      if (power[POS_W]) begin
        power = power ^ POLYNOMIAL;
      end
    end
  endfunction

  // Stop elaboration on a width without a listed polynomial
  localparam bit WIDTH_SUPPORTED = (BITMAP_W == 16) | (BITMAP_W == 32) | (BITMAP_W == 64);

  if (!WIDTH_SUPPORTED) begin : g_width_check
    sps_top_bitmap_width_must_be_16_32_or_64 u_unsupported ();
  end

  logic             input_valid;
  logic [63:0]      input_src;
  logic [127:0]     input_dst;
  logic [POS_W-1:0] remainder;
  logic             hash_valid;
  logic             hash_epoch;
  logic [POS_W-1:0] hash_pos;
  logic [63:0]      hash_key;

  // Register the header at the west pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_src <= hdr_src;
    input_dst <= hdr_dst;
  end

  // Divide the destination by the polynomial
  for (genvar k = 0; k < POS_W; k++) begin : g_remainder
    localparam logic [127:0] MASK = remainder_mask(k);
    assign remainder[k] = ^(input_dst & MASK);
  end

  // Register the hash with the current epoch, gated by the header enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      hash_epoch <= 1'b0;
    end else begin
      hash_valid <= input_valid & header_enable;
      hash_epoch <= epoch;
    end
  end

  always_ff @(posedge clk) begin
    hash_pos <= remainder;
    hash_key <= input_src;
  end

  // Relay the update, one copy for each pair of partition columns
  // The copies are kept apart, because synthesis would merge registers with the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_epoch <= 1'b0;
    end else begin
      west_valid <= hash_valid;
      west_epoch <= hash_epoch;
    end
    west_pos <= hash_pos;
    west_key <= hash_key;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_epoch <= 1'b0;
    end else begin
      east_valid <= hash_valid;
      east_epoch <= hash_epoch;
    end
    east_pos <= hash_pos;
    east_key <= hash_key;
  end

  // Count accepted headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
    end else if (hash_valid) begin
      header_count <= header_count + 32'd1;
    end
  end

endmodule
