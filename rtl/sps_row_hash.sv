// Cell index hash

module sps_row_hash (
  input  logic [63:0] key,
  input  logic [2:0]  row_id,
  output logic [7:0]  index
);

  // Return the low bits of the row's polynomial
  function automatic logic [7:0] feedback_of(input int row);
    case (row)
      0:       return 8'h1D;
      1:       return 8'h2B;
      2:       return 8'h2D;
      3:       return 8'h4D;
      4:       return 8'h5F;
      5:       return 8'h63;
      6:       return 8'h65;
      default: return 8'h69;
    endcase
  endfunction

  // Return x^exponent modulo the polynomial
  function automatic logic [7:0] power_mod(input int exponent, input logic [7:0] feedback);
    logic [7:0] remainder;
    remainder = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      if (remainder[7]) begin
        remainder = {remainder[6:0], 1'b0} ^ feedback;
      end else begin
        remainder = {remainder[6:0], 1'b0};
      end
    end
    return remainder;
  endfunction

  // Return the rows whose remainder of x^exponent has the given bit set
  function automatic logic [7:0] rows_with_term(input int exponent, input logic [2:0] bit_index);
    logic [7:0] rows;
    logic [7:0] remainder;
    for (int row = 0; row < 8; row++) begin
      remainder = power_mod(exponent, feedback_of(row));
      rows[row] = remainder[bit_index];
    end
    return rows;
  endfunction

  // Sum the key bits whose power has this index bit, for the strapped row
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_index_bit
    logic [63:0] terms;

    for (genvar exponent = 0; exponent < 64; exponent++) begin : g_term
      localparam logic [7:0] ROWS = rows_with_term(exponent, 3'(bit_index));
      assign terms[exponent] = key[exponent] & ROWS[row_id];
    end

    assign index[bit_index] = ^terms;
  end

endmodule
