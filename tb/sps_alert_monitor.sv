// Alert port monitor

`timescale 1ns/1fs

module sps_alert_monitor #(
  parameter int ALERT_W = 78
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               alert_valid,
  input  logic [ALERT_W-1:0] alert_data,
  input  logic               alert_ready
);

  // Core edge count, advanced after each edge
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Error record
  int errors = 0;
  string first_error = "";
  realtime first_error_time = 0.0;

  task automatic note_error(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
      first_error_time = $realtime;
    end
    if (errors <= 20) begin
      $display("ERROR alert: %s (cycle %0d, %0t)", text, cycle, $realtime);
    end
  endtask

  bit armed = 1'b0;

  // Taken alerts: data, edge after which valid rose, edge of taking
  logic [ALERT_W-1:0] taken_data [$];
  longint unsigned taken_rise [$];
  longint unsigned taken_edge [$];
  int taken_count = 0;

  // Previous edge
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [ALERT_W-1:0] previous_data = '0;
  longint unsigned rise = 0;
  int reset_quiet = 0;

  // Check the handshake at every edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_quiet = 8;
    end else if (reset_quiet > 0) begin
      reset_quiet--;
    end

    if (armed) begin
      if (!alert_valid && alert_data != '0) begin
        note_error($sformatf("alert_data %h while alert_valid is low", alert_data));
      end

      if (previous_valid && !previous_ready && reset_quiet == 0) begin
        if (!alert_valid) begin
          note_error("alert_valid fell before alert_ready");
        end else if (alert_data != previous_data) begin
          note_error($sformatf("alert_data changed from %h to %h before alert_ready", previous_data, alert_data));
        end
      end

      if (alert_valid && (!previous_valid || previous_ready)) begin
        rise = cycle;
      end

      if (alert_valid && alert_ready) begin
        taken_data.push_back(alert_data);
        taken_rise.push_back(rise);
        taken_edge.push_back(cycle + 1);
        taken_count++;
      end
    end

    previous_valid = alert_valid;
    previous_ready = alert_ready;
    previous_data = alert_data;
  end

endmodule
