// Register ring node

module sps_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_addr,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam int WRITE_BIT = 15;
  localparam int DONE_BIT = 14;

  logic        expect_data;
  logic        frame_hit;
  logic        frame_write;
  logic [7:0]  frame_addr;
  logic        command_word;
  logic        data_word;
  logic        command_hit;
  logic        frame_act;
  logic [15:0] word_next;

  // Classify the incoming word
  assign command_word = in_valid & ~expect_data;
  assign data_word = in_valid & expect_data;
  assign command_hit = (in_data[13:10] == node_addr) & ~in_data[DONE_BIT];

  // Track command and data words of a frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= command_word;
    end
  end

  // Hold the command until its data word arrives
  always_ff @(posedge ring_clk) begin
    if (command_word) begin
      frame_hit   <= command_hit;
      frame_write <= in_data[WRITE_BIT];
      frame_addr  <= in_data[7:0];
    end
  end

  // Access the registers with the data word
  assign frame_act = data_word & frame_hit;
  assign reg_write = frame_act & frame_write;
  assign reg_read = frame_act & ~frame_write;
  assign reg_addr = frame_addr;
  assign reg_wdata = in_data;

  // Set done on a command for this node and return the register data
  // The data word of every frame for this node is replaced, writes included, so the register
  // block returns the write data for a writable address and zero for any other.
  always_comb begin
    word_next = in_data;
    if (command_word & command_hit) begin
      word_next[DONE_BIT] = 1'b1;
    end
    if (frame_act) begin
      word_next = reg_rdata;
    end
  end

  // Register the word onto the next node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      out_data  <= in_valid ? word_next : '0;
    end
  end

endmodule
