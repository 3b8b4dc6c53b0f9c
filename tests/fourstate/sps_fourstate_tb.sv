// Four-state reset check

`timescale 1ns/1ps

module sps_fourstate_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         hdr_valid;
  logic [63:0]  hdr_src;
  logic [127:0] hdr_dst;
  logic         alert_valid;
  logic [77:0]  alert_data;
  logic         alert_ready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  integer       cycle;
  integer       errors = 0;
  integer       ring_delay = 0;
  integer       reset_cycles = 160;

  sps_top dut (.*);

  always #0.4165 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Drive a header every cycle from the start, unknown until reset ends
  always @(negedge clk) begin
    hdr_valid <= 1'b1;
    hdr_src <= {$random, $random};
    hdr_dst <= {$random, $random, $random, $random};
    alert_ready <= 1'b1;
  end

  // Check the control outputs once both domains are out of reset
  task automatic check_outputs(input integer from_cycle);
    if (cycle >= from_cycle) begin
      if ($isunknown(alert_valid)) begin
        $display("fourstate: FAIL alert_valid unknown at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (alert_valid === 1'b0 && $isunknown(alert_data)) begin
        $display("fourstate: FAIL alert_data unknown while idle at cycle %0d", cycle);
        errors = errors + 1;
      end
      if ($isunknown(ring_out_valid)) begin
        $display("fourstate: FAIL ring_out_valid unknown at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (ring_out_valid === 1'b0 && $isunknown(ring_out_data)) begin
        $display("fourstate: FAIL ring_out_data unknown while idle at cycle %0d", cycle);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("ring_delay=%d", ring_delay)) begin
      ring_delay = 0;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 160;
    end
    scan_en = 1'b0;
    scan_in = 2'b00;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hdr_valid = 1'bx;
    alert_ready = 1'bx;
    $display("fourstate: both resets low for %0d clk cycles, ring released %0d ns later", reset_cycles, ring_delay);

    // Hold both resets for the minimum core length
    repeat (reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    if (ring_delay == 0) begin
      ring_rst_n = 1'b1;
    end else begin
      #(ring_delay) ring_rst_n = 1'b1;
    end

    // Run traffic and check every cycle
    for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1 check_outputs(8);
    end

    if (errors == 0) begin
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
