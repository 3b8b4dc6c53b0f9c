// Dunedin-SPS top-level testbench

`timescale 1ns/1fs

module sps_tb;

  localparam int BITMAP_W = 32;
  localparam int CNT_W = 6;
  localparam int ALERT_W = 64 + 8 + CNT_W;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 160;
  localparam int RING_RESET_CYCLES = 8;
  localparam int VECTOR_DEPTH = 131072;

  // Register addresses
  localparam logic [7:0] A_AGREE = 8'h01;
  localparam logic [7:0] A_THRESH = 8'h01;
  localparam logic [7:0] A_CTRL = 8'h02;
  localparam logic [7:0] A_CMD = 8'h03;
  localparam logic [7:0] A_LINK = 8'h08;
  localparam logic [7:0] A_SAMPLE = 8'h10;
  localparam logic [7:0] A_STATE = 8'h11;
  localparam logic [7:0] A_COUNT_LO = 8'h12;
  localparam logic [7:0] A_COUNT_HI = 8'h13;

  // Record opcodes
  localparam logic [7:0] OP_CYCLE = 8'h01;
  localparam logic [7:0] OP_RUN = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_RING_WRITE = 8'h10;
  localparam logic [7:0] OP_RING_CHECK = 8'h11;
  localparam logic [7:0] OP_RING_POLL = 8'h12;
  localparam logic [7:0] OP_HOLD = 8'h20;
  localparam logic [7:0] OP_FIGURE = 8'h30;
  localparam logic [7:0] OP_SECTION = 8'h31;
  localparam logic [7:0] OP_RESET_CORE = 8'h40;
  localparam logic [7:0] OP_RESET_RING = 8'h41;
  localparam logic [7:0] OP_RESET_BOTH = 8'h42;
  localparam logic [7:0] OP_SWEEP = 8'h50;
  localparam logic [7:0] OP_END = 8'hFF;

  // Ports
  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               hdr_valid = 1'b0;
  logic [63:0]        hdr_src = '0;
  logic [127:0]       hdr_dst = '0;
  logic               alert_valid;
  logic [ALERT_W-1:0] alert_data;
  logic               alert_ready = 1'b1;
  logic               ring_clk = 1'b0;
  logic               ring_rst_n = 1'b1;
  logic               ring_in_valid;
  logic [15:0]        ring_in_data;
  logic               ring_out_valid;
  logic [15:0]        ring_out_data;
  logic               scan_en = 1'b0;
  logic [1:0]         scan_in = 2'b00;
  logic [1:0]         scan_out;

  sps_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_src        (hdr_src),
    .hdr_dst        (hdr_dst),
    .alert_valid    (alert_valid),
    .alert_data     (alert_data),
    .alert_ready    (alert_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sps_ring_bfm u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  sps_alert_monitor #(
    .ALERT_W (ALERT_W)
  ) u_alert (
    .clk         (clk),
    .rst_n       (rst_n),
    .alert_valid (alert_valid),
    .alert_data  (alert_data),
    .alert_ready (alert_ready)
  );

  // Run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.833;
  real watchdog_ns = 0.0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Start the ring clock at an odd offset so that its edges never meet those of clk
  initial begin
    #3.1413;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Core edge count: edge n sets it to n, so code woken by an edge reads the previous edge's number
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Error record
  int errors = 0;
  string first_error = "";
  realtime first_error_time = 0.0;

  task automatic fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
      first_error_time = $realtime;
    end
    if (errors <= 40) begin
      $display("ERROR: %s (edge %0d, %0t)", text, cycle, $realtime);
    end
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      fail(text);
    end
  endtask

  // Vector records
  logic [319:0] vec [0:VECTOR_DEPTH-1];
  int end_record = -1;

  function automatic logic [7:0] opcode(input logic [319:0] r);
    return r[319:312];
  endfunction

  function automatic int field_count(input logic [319:0] r);
    return int'(r[295:272]);
  endfunction

  // Current section and edge of the last reset release, for messages
  int section = 0;
  longint unsigned release_edge = 0;

  // Stimulus queue: cycle records, and zero-time entries that the driver handles in order
  localparam logic [7:0] EV_FALLBACK_HOLD = 8'hE0;
  localparam logic [7:0] EV_FALLBACK_RESET = 8'hE1;
  localparam logic [7:0] EV_FALLBACK_IDLE = 8'hE2;

  logic [319:0] stim_queue [$];
  int stim_record [$];
  bit stim_compare [$];

  // Record being played
  logic [319:0] current = '0;
  int current_record = 0;
  bit current_compare = 1'b0;
  int current_length = 0;
  int current_index = 0;
  bit current_active = 1'b0;

  // What the driver does with nothing queued
  localparam int FB_IDLE = 0;
  localparam int FB_HOLD = 1;
  localparam int FB_RESET = 2;
  localparam int FB_LOAD = 3;
  int fallback_mode = FB_IDLE;
  logic [319:0] fallback = '0;
  int fallback_record = 0;
  int load_period = 0;
  logic [63:0] load_key_mask = '1;

  // Header cycles driven onto the port since time zero
  longint unsigned headers_driven = 0;

  // First edge at which a queued entry may be sampled
  longint unsigned gate_edge = 0;

  // Outputs expected after an edge
  longint unsigned compare_due [$];
  bit compare_valid [$];
  logic [ALERT_W-1:0] compare_data [$];
  int compare_record [$];
  int compare_index [$];

  // Edges after which the outputs must be zero
  longint unsigned zero_from = 1;
  longint unsigned zero_to = 0;

  // Latency marks
  longint unsigned mark_edge [256];
  logic [63:0] mark_source [256];
  longint unsigned mark_stop [256];
  bit mark_started [256];
  bit mark_stopped [256];
  int open_marks [$];

  // Mismatch record
  int mismatches = 0;

  initial begin
    for (int m = 0; m < 256; m++) begin
      mark_edge[m] = 0;
      mark_source[m] = '0;
      mark_stop[m] = 0;
      mark_started[m] = 1'b0;
      mark_stopped[m] = 1'b0;
    end
  end

  function automatic bit is_cycle_record(input logic [7:0] op);
    return op == OP_CYCLE || op == OP_RUN || op == OP_IDLE;
  endfunction

  task automatic report_mismatch(input int record, input int index, input longint unsigned at_edge,
                                 input bit want_valid, input logic [ALERT_W-1:0] want_data);
    mismatches++;
    fail($sformatf("record %0d (section %0d, cycle %0d of record, edge %0d after release): expected alert_valid %0d alert_data %020h, seen %0d %020h",
                   record, section, index, at_edge - release_edge, want_valid, want_data, alert_valid, alert_data));
  endtask

  // Drive the header port and compare the alert port, once per edge
  always @(posedge clk) begin : driver
    logic [319:0] r;
    logic [7:0] op;
    bit drive_valid;
    bit drive_ready;
    logic [63:0] drive_src;
    logic [127:0] drive_dst;
    bit want_valid;
    logic [ALERT_W-1:0] want_data;
    bit compare_now;
    int record_now;
    int index_now;
    int period;
    int m;

    // Outputs after edge "cycle"
    while (compare_due.size() > 0 && compare_due[0] < cycle) begin
      void'(compare_due.pop_front());
      void'(compare_valid.pop_front());
      void'(compare_data.pop_front());
      void'(compare_record.pop_front());
      void'(compare_index.pop_front());
    end
    if (compare_due.size() > 0 && compare_due[0] == cycle) begin
      if (alert_valid !== compare_valid[0] || alert_data !== compare_data[0]) begin
        report_mismatch(compare_record[0], compare_index[0], cycle, compare_valid[0], compare_data[0]);
      end
      void'(compare_due.pop_front());
      void'(compare_valid.pop_front());
      void'(compare_data.pop_front());
      void'(compare_record.pop_front());
      void'(compare_index.pop_front());
    end

    if (cycle >= zero_from && cycle <= zero_to && (alert_valid !== 1'b0 || alert_data !== '0)) begin
      fail($sformatf("alert port not zero at reset edge %0d: valid %0d data %020h",
                     cycle - zero_from + 8, alert_valid, alert_data));
    end

    for (int i = 0; i < open_marks.size(); i++) begin
      m = open_marks[i];
      if (cycle >= mark_edge[m] && alert_valid === 1'b1 && alert_data[63:0] === mark_source[m]) begin
        mark_stop[m] = cycle;
        mark_stopped[m] = 1'b1;
        open_marks.delete(i);
        i--;
      end
    end

    // Zero-time entries in order
    while (!current_active && stim_queue.size() > 0 && !is_cycle_record(opcode(stim_queue[0]))
           && cycle + 2 >= gate_edge) begin
      r = stim_queue.pop_front();
      record_now = stim_record.pop_front();
      void'(stim_compare.pop_front());
      case (opcode(r))
        OP_SECTION: begin
          section = int'(r[311:296]);
          $display("section %0d (record %0d, edge %0d)", section, record_now, cycle);
        end
        EV_FALLBACK_HOLD: begin
          fallback = r;
          fallback_record = record_now;
          fallback_mode = FB_HOLD;
        end
        EV_FALLBACK_RESET: begin
          fallback = r;
          fallback_record = record_now;
          fallback_mode = FB_RESET;
        end
        EV_FALLBACK_IDLE: begin
          fallback_mode = FB_IDLE;
        end
        default: begin
        end
      endcase
    end

    // Next cycle record
    if (!current_active && stim_queue.size() > 0 && cycle + 2 >= gate_edge) begin
      current = stim_queue.pop_front();
      current_record = stim_record.pop_front();
      current_compare = stim_compare.pop_front();
      current_index = 0;
      current_length = (opcode(current) == OP_CYCLE) ? 1 : field_count(current);
      current_active = (current_length > 0);
    end

    compare_now = 1'b0;
    record_now = 0;
    index_now = 0;
    if (current_active) begin
      op = opcode(current);
      record_now = current_record;
      index_now = current_index;
      compare_now = current_compare;
      if (op == OP_IDLE) begin
        drive_valid = 1'b0;
        drive_ready = 1'b1;
        drive_src = '0;
        drive_dst = '0;
        want_valid = 1'b0;
        want_data = '0;
      end else begin
        period = int'(current[311:304]);
        drive_valid = current[296];
        if (op == OP_RUN && period != 0 && (current_index % period) == period - 1) begin
          drive_valid = 1'b0;
        end
        drive_ready = current[297];
        drive_src = current[271:208];
        drive_dst = current[207:80];
        want_valid = current[298];
        want_data = current[298] ? current[ALERT_W-1:0] : '0;
      end
      if (op == OP_CYCLE && current[311:304] != 8'h00) begin
        m = int'(current[311:304]);
        mark_edge[m] = cycle + 2;
        mark_source[m] = current[271:208];
        mark_started[m] = 1'b1;
        mark_stopped[m] = 1'b0;
        open_marks.push_back(m);
      end
      current_index++;
      if (current_index >= current_length) begin
        current_active = 1'b0;
      end
    end else begin
      case (fallback_mode)
        FB_HOLD, FB_RESET: begin
          drive_valid = fallback[296];
          drive_ready = fallback[297];
          drive_src = fallback[271:208];
          drive_dst = fallback[207:80];
          want_valid = fallback[298];
          want_data = fallback[298] ? fallback[ALERT_W-1:0] : '0;
          compare_now = (fallback_mode == FB_HOLD);
          record_now = fallback_record;
        end
        FB_LOAD: begin
          drive_valid = (load_period == 0) || ((cycle % longint'(load_period)) != longint'(load_period - 1));
          drive_ready = 1'b1;
          drive_src = {$urandom, $urandom} & load_key_mask;
          drive_dst = {$urandom, $urandom, $urandom, $urandom};
          want_valid = 1'b0;
          want_data = '0;
        end
        default: begin
          drive_valid = 1'b0;
          drive_ready = 1'b1;
          drive_src = '0;
          drive_dst = '0;
          want_valid = 1'b0;
          want_data = '0;
        end
      endcase
    end

    if (drive_valid) begin
      headers_driven++;
    end
    hdr_valid <= drive_valid;
    hdr_src <= drive_valid ? drive_src : '0;
    hdr_dst <= drive_valid ? drive_dst : '0;
    alert_ready <= drive_ready;
    if (compare_now) begin
      compare_due.push_back(cycle + 2);
      compare_valid.push_back(want_valid);
      compare_data.push_back(want_data);
      compare_record.push_back(record_now);
      compare_index.push_back(index_now);
    end
  end

  // Queue operations
  task automatic stim_push(input logic [319:0] r, input int record, input bit compare);
    stim_queue.push_back(r);
    stim_record.push_back(record);
    stim_compare.push_back(compare);
  endtask

  function automatic logic [319:0] event_record(input logic [7:0] op, input logic [319:0] body);
    logic [319:0] r;
    r = body;
    r[319:312] = op;
    return r;
  endfunction

  // A header cycle that is driven but not compared
  task automatic push_header(input logic [63:0] key, input logic [127:0] dst);
    logic [319:0] r;
    r = '0;
    r[319:312] = OP_CYCLE;
    r[296] = 1'b1;
    r[297] = 1'b1;
    r[271:208] = key;
    r[207:80] = dst;
    stim_push(r, -1, 1'b0);
  endtask

  // A header cycle that starts a latency measurement
  task automatic push_marked_header(input logic [63:0] key, input logic [127:0] dst, input int mark);
    logic [319:0] r;
    r = '0;
    r[319:312] = OP_CYCLE;
    r[311:304] = 8'(mark);
    r[296] = 1'b1;
    r[297] = 1'b1;
    r[271:208] = key;
    r[207:80] = dst;
    mark_started[mark] = 1'b0;
    mark_stopped[mark] = 1'b0;
    stim_push(r, -1, 1'b0);
  endtask

  task automatic push_idle(input int count);
    logic [319:0] r;
    r = '0;
    r[319:312] = OP_IDLE;
    r[295:272] = 24'(count);
    stim_push(r, -1, 1'b0);
  endtask

  // Wait until every queued entry has been driven
  task automatic wait_drained();
    while (stim_queue.size() > 0 || current_active) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Destination position: remainder by x^5 + x^2 + 1, most significant bit first
  function automatic logic [4:0] position_of(input logic [127:0] dst);
    logic [4:0] state;
    logic feedback;
    state = '0;
    for (int i = 127; i >= 0; i--) begin
      feedback = state[4];
      state = {state[3:0], dst[i]};
      if (feedback) begin
        state = state ^ 5'h05;
      end
    end
    return state;
  endfunction

  // A destination at a given position
  function automatic logic [127:0] destination_at(input logic [4:0] position, input logic [122:0] upper);
    logic [127:0] dst;
    dst = {upper, 5'b00000};
    return dst ^ 128'(position_of(dst)) ^ 128'(position);
  endfunction

  // Rows in the order their reports reach the top: u_row0 first, u_row3 last
  function automatic logic [7:0] first_rows(input int count);
    int arrival [8];
    logic [7:0] mask;
    arrival = '{0, 4, 5, 1, 2, 6, 7, 3};
    mask = '0;
    for (int i = 0; i < 8 && i < count; i++) begin
      mask[arrival[i]] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [ALERT_W-1:0] alert_word(input logic [63:0] key, input logic [7:0] mask, input int total);
    return {CNT_W'(total), mask, key};
  endfunction

  // Ring access
  function automatic logic [15:0] command(input bit write, input bit preset, input int node, input logic [7:0] addr);
    return u_ring.command(write, node, addr) | (preset ? 16'h4000 : 16'h0000);
  endfunction

  bit ring_released = 1'b1;

  task automatic wait_ring_ready();
    while (!ring_released) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(input int node, input logic [7:0] addr, input logic [15:0] value);
    int slot;
    wait_ring_ready();
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b1, 1'b0, node, addr), value, slot);
    u_ring.burst_run();
  endtask

  task automatic ring_read(input int node, input logic [7:0] addr, output logic [15:0] value);
    int slot;
    wait_ring_ready();
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b0, 1'b0, node, addr), 16'h0000, slot);
    u_ring.burst_run();
    value = u_ring.frame_result[slot];
  endtask

  // Read LINK of one node until the masked bits read as wanted
  task automatic poll_link(input int node, input logic [15:0] mask, input logic [15:0] want,
                           input int tries, input string what, output bit ok);
    logic [15:0] value;
    ok = 1'b0;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_read(node, A_LINK, value);
      if ((value & mask) == (want & mask)) begin
        ok = 1'b1;
        return;
      end
    end
    fail($sformatf("LINK of node %0d never reached %04h under mask %04h (%s), last %04h", node, want, mask, what, value));
  endtask

  // Take a status snapshot of one node
  task automatic sample_node(input int node, input string what);
    bit ok;
    ring_write(node, A_SAMPLE, 16'h0000);
    poll_link(node, 16'h0002, 16'h0000, 50, {"sample: ", what}, ok);
  endtask

  // Read a 32-bit snapshot counter of one node after sampling it
  task automatic sample_count(input int node, output longint unsigned value);
    logic [15:0] low;
    logic [15:0] high;
    sample_node(node, "counter");
    ring_read(node, A_COUNT_LO, low);
    ring_read(node, A_COUNT_HI, high);
    value = {high, low};
  endtask

  // Vector player
  longint unsigned rate_base [8] = '{default: 0};
  longint unsigned scrub_mark_edge = 0;
  int scrub_mark = -1;
  bit scrub_poll_active = 1'b0;
  bit scrub_poll_done = 1'b0;
  longint unsigned scrub_low_edge = 0;
  longint unsigned scrub_high_edge = 0;
  longint unsigned scrub_poll_interval = 0;
  int figures_pending [$];

  function automatic string figure_name(input int name);
    case (name)
      1: return "alert_latency_cycles";
      2: return "header_rate";
      3: return "contended_latency_cycles";
      4: return "scrub_cycles";
      default: return $sformatf("figure_%0d", name);
    endcase
  endfunction

  // Evaluate latency and scrub figures once the records before them have been played
  task automatic evaluate_figures();
    logic [319:0] r;
    int kind;
    int name;
    int low;
    int high;
    longint unsigned expected;
    longint unsigned worst;
    longint unsigned measured;
    longint unsigned tolerance;
    int waited;
    bit complete;

    wait_cycles(4);
    while (figures_pending.size() > 0) begin
      r = vec[figures_pending.pop_front()];
      kind = int'(r[311:304]);
      name = int'(r[303:296]);
      low = int'(r[295:288]);
      high = int'(r[287:280]);
      expected = longint'(r[255:224]);
      if (kind == 1) begin
        worst = 0;
        complete = 1'b1;
        for (int m = low; m <= high; m++) begin
          if (!mark_started[m] || !mark_stopped[m]) begin
            fail($sformatf("latency mark %0d %s", m, mark_started[m] ? "never stopped" : "never started"));
            complete = 1'b0;
          end else if (mark_stop[m] - mark_edge[m] > worst) begin
            worst = mark_stop[m] - mark_edge[m];
          end
        end
        $display("FIGURE %s %0d", figure_name(name), worst);
        check(complete && worst == expected,
              $sformatf("figure %s: measured %0d, model %0d", figure_name(name), worst, expected));
      end else if (kind == 2) begin
        waited = 0;
        while (!scrub_poll_done && waited < 200000) begin
          @(posedge clk);
          waited++;
        end
        if (!scrub_poll_done) begin
          fail("scrub figure: status polling did not see the scrub finish");
        end else begin
          measured = scrub_high_edge - scrub_mark_edge;
          tolerance = scrub_poll_interval + 8;
          $display("FIGURE %s %0d", figure_name(name), measured);
          $display("scrub: finished between edges %0d and %0d after the mark, model %0d",
                   measured - scrub_poll_interval, measured, expected);
          check(expected + tolerance >= measured && measured + 8 >= expected,
                $sformatf("figure %s: measured %0d (polled every %0d edges), model %0d",
                          figure_name(name), measured, scrub_poll_interval, expected));
        end
      end
    end
  endtask

  // Core edges up to a time
  function automatic longint unsigned edges_at(input realtime when);
    if (when < period_ns / 2.0) begin
      return 0;
    end
    return longint'($floor((when - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  // Follow STATE[2] of the top through snapshots while the scrub runs
  // The bench may not look inside the design, so the scrub_done outputs of the rows are seen only
  // through the top's status. Each group samples, waits three frames for the handshake, then reads LINK and STATE. The
  // groups run back to back and are read as they return; the core copies the status about three
  // edges after the SAMPLE data word reaches the top.
  task automatic poll_scrub();
    localparam int GROUPS = 600;
    localparam int GROUP_FRAMES = 6;
    longint unsigned taken;
    longint unsigned previous;
    bit seen_low;
    int slot;
    int first;
    int returned;

    seen_low = 1'b0;
    previous = 0;
    scrub_poll_interval = 0;
    u_ring.frame_clear();
    for (int group = 0; group < GROUPS; group++) begin
      u_ring.frame_add(command(1'b1, 1'b0, 0, A_SAMPLE), 16'h0000, slot);
      for (int pad = 0; pad < 3; pad++) begin
        u_ring.frame_add(command(1'b0, 1'b0, 15, 8'h00), 16'h0000, slot);
      end
      u_ring.frame_add(command(1'b0, 1'b0, 0, A_LINK), 16'h0000, slot);
      u_ring.frame_add(command(1'b0, 1'b0, 0, A_STATE), 16'h0000, slot);
    end
    returned = u_ring.frames_returned;
    fork
      u_ring.burst_send();
      begin
        for (int group = 0; group < GROUPS && !scrub_poll_done; group++) begin
          first = group * GROUP_FRAMES;
          while (u_ring.frames_returned < returned + first + GROUP_FRAMES) begin
            @(posedge ring_clk);
          end
          if (u_ring.frame_result[first + 4][1]) begin
            continue;
          end
          taken = edges_at(u_ring.frame_time[first] + RING_PERIOD_NS) + 3;
          if (previous != 0 && taken - previous > scrub_poll_interval) begin
            scrub_poll_interval = taken - previous;
          end
          previous = taken;
          if (!seen_low && !u_ring.frame_result[first + 5][2]) begin
            seen_low = 1'b1;
            scrub_low_edge = taken;
          end else if (seen_low && u_ring.frame_result[first + 5][2]) begin
            scrub_high_edge = taken;
            scrub_poll_done = 1'b1;
            u_ring.burst_stop = 1'b1;
          end
        end
      end
    join
    u_ring.burst_wait();
    u_ring.burst_stop = 1'b0;
  endtask

  // Execute one ring record
  task automatic ring_record(input int index);
    logic [319:0] r;
    logic [7:0] op;
    int node;
    bit flag_wait;
    bit flag_done;
    bit flag_preset;
    logic [7:0] addr;
    logic [15:0] data;
    logic [15:0] want;
    logic [15:0] mask;
    int limit;
    logic [15:0] cmd;
    logic [15:0] back_cmd;
    logic [15:0] back_data;
    logic [15:0] back_mask;
    int slot;
    bit ok;
    bit met;

    r = vec[index];
    op = opcode(r);
    node = int'(r[311:304]);
    flag_wait = r[296];
    flag_done = r[297];
    flag_preset = r[298];
    addr = r[295:288];
    data = r[287:272];
    want = r[271:256];
    mask = r[255:240];
    limit = int'(r[239:216]);
    cmd = command(op == OP_RING_WRITE, flag_preset, node, addr);

    u_ring.spec_return(cmd, data, back_cmd, back_data, back_mask);
    if (back_cmd[14] != flag_done) begin
      fail($sformatf("record %0d: expected done bit %0d, but the interface gives %0d for command %04h",
                     index, flag_done, back_cmd[14], cmd));
      back_cmd[14] = flag_done;
    end

    while (scrub_poll_active) begin
      @(posedge ring_clk);
    end

    if (op == OP_RING_WRITE) begin
      wait_ring_ready();
      u_ring.frame_clear();
      u_ring.frame_add_expect(cmd, data, back_cmd, back_data, back_mask, slot);
      u_ring.burst_run();
      if (flag_wait) begin
        poll_link(node, 16'h0005, 16'h0000, 200, $sformatf("record %0d", index), ok);
      end
      return;
    end

    met = 1'b0;
    for (int attempt = 0; attempt < ((op == OP_RING_POLL) ? limit : 1); attempt++) begin
      if (flag_wait) begin
        sample_node(node, $sformatf("record %0d", index));
      end
      wait_ring_ready();
      u_ring.frame_clear();
      u_ring.frame_add_expect(cmd, data, back_cmd, back_data, back_mask, slot);
      u_ring.burst_run();
      if ((u_ring.frame_result[slot] & mask) == (want & mask)) begin
        met = 1'b1;
        break;
      end
    end
    if (!met) begin
      fail($sformatf("record %0d (section %0d): node %0d register %02h read %04h, expected %04h under mask %04h%s",
                     index, section, node, addr, u_ring.frame_result[slot], want, mask,
                     (op == OP_RING_POLL) ? $sformatf(" within %0d tries", limit) : ""));
    end
  endtask

  // Pull rst_n for a number of edges and release it at a fraction of a period after the last
  task automatic pulse_core_reset(input int edges, input real fraction, output longint unsigned released);
    longint unsigned base;
    rst_n = 1'b0;
    base = cycle;
    zero_from = base + 8;
    zero_to = base + longint'(edges) + 3;
    repeat (edges) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
    released = cycle;
    release_edge = released;
  endtask

  task automatic pulse_ring_reset(input int edges, input real fraction, output longint unsigned released);
    ring_rst_n = 1'b0;
    u_ring.abandon();
    u_ring.stray_allowed = 1'b1;
    repeat (edges) @(posedge ring_clk);
    #(RING_PERIOD_NS * fraction);
    ring_rst_n = 1'b1;
    released = u_ring.cycle;
  endtask

  // Stop allowing stray ring words once the ring is clear again
  task automatic settle_ring();
    wait_ring_cycles(14);
    u_ring.abandon();
    u_ring.stray_allowed = 1'b0;
  endtask

  // Reset records of the exact timeline
  task automatic reset_record(input int index);
    logic [319:0] r;
    real fraction;
    int edges;
    int ring_delay;
    longint unsigned released;
    longint unsigned ring_release;

    r = vec[index];
    fraction = real'(r[311:304]) / 256.0;
    edges = field_count(r);
    ring_delay = int'(r[79:56]);
    check(r[311:304] >= 8'd16 && r[311:304] <= 8'd240, $sformatf("record %0d: reset phase %0d outside 16 to 240", index, r[311:304]));

    stim_push(event_record(EV_FALLBACK_RESET, r), index, 1'b0);
    wait_drained();
    @(posedge clk);
    #(period_ns * 0.5);

    if (opcode(r) == OP_RESET_BOTH) begin
      wait_ring_ready();
      ring_rst_n = 1'b0;
      ring_released = 1'b0;
      u_ring.abandon();
      u_ring.stray_allowed = 1'b1;
    end
    pulse_core_reset(edges, fraction, released);
    gate_edge = released + 4;
    if (!u_alert.armed) begin
      u_alert.armed = 1'b1;
    end

    if (opcode(r) == OP_RESET_BOTH) begin
      fork
        begin
          #(RING_PERIOD_NS * ring_delay);
          ring_rst_n = 1'b1;
          ring_release = u_ring.cycle;
          u_ring.send_at = ring_release + 4;
          u_ring.armed = 1'b1;
          wait_ring_cycles(4);
          u_ring.abandon();
          u_ring.stray_allowed = 1'b0;
          ring_released = 1'b1;
        end
      join_none
    end
  endtask

  task automatic reset_ring_record(input int index);
    logic [319:0] r;
    real fraction;
    longint unsigned released;

    r = vec[index];
    fraction = real'(r[311:304]) / 256.0;
    check(r[311:304] >= 8'd16 && r[311:304] <= 8'd240, $sformatf("record %0d: reset phase %0d outside 16 to 240", index, r[311:304]));
    wait_ring_ready();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.5);
    pulse_ring_reset(field_count(r), fraction, released);
    u_ring.send_at = released + 4;
    u_ring.stray_allowed = 1'b0;
  endtask

  // Resets at each ring cycle of a configuration transfer; kind 3 pulls both
  task automatic sweep_record(input int index);
    logic [319:0] r;
    int kind;
    int node;
    logic [7:0] addr;
    logic [15:0] data;
    logic [15:0] ring_want;
    logic [15:0] value;
    int count;
    int slot;
    int sent;
    real fraction;
    real core_fraction;
    longint unsigned released;
    longint unsigned ring_release;
    bit ok;

    r = vec[index];
    kind = int'(r[311:304]);
    node = int'(r[303:296]);
    addr = r[295:288];
    data = r[287:272];
    ring_want = r[271:256];
    count = int'(r[239:216]);
    check(kind >= 1 && kind <= 3, $sformatf("record %0d: sweep kind %0d", index, kind));

    for (int k = 0; k < count; k++) begin
      fraction = real'($urandom_range(16, 240)) / 256.0;
      core_fraction = real'($urandom_range(16, 240)) / 256.0;
      wait_ring_ready();
      u_ring.frame_clear();
      u_ring.frame_add(command(1'b1, 1'b0, node, addr), data, slot);
      sent = u_ring.commands_sent;
      fork
        u_ring.burst_send();
        begin
          wait (u_ring.commands_sent != sent);
          #(RING_PERIOD_NS * (real'(k) + fraction));
          if (kind != 1) begin
            ring_rst_n = 1'b0;
            u_ring.abandon();
            u_ring.stray_allowed = 1'b1;
          end
          fork
            begin
              if (kind != 2) begin
                pulse_core_reset(CORE_RESET_CYCLES, core_fraction, released);
              end
            end
            begin
              if (kind != 1) begin
                repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                #(RING_PERIOD_NS * fraction);
                ring_rst_n = 1'b1;
                ring_release = u_ring.cycle;
              end
            end
          join
        end
      join

      if (kind == 1) begin
        u_ring.burst_wait();
      end else begin
        while (u_ring.cycle < ring_release + 4) begin
          @(posedge ring_clk);
        end
        settle_ring();
      end
      if (kind != 2) begin
        while (cycle < released + 4) begin
          @(posedge clk);
        end
      end

      poll_link(node, 16'h0009, 16'h0008, 100, $sformatf("record %0d sweep offset %0d", index, k), ok);
      ring_read(node, addr, value);
      check(value == ring_want, $sformatf("record %0d sweep kind %0d offset %0d: node %0d register %02h reads %04h, expected %04h",
                                         index, kind, k, node, addr, value, ring_want));
    end
  endtask

  // Rate figures inside a hold
  task automatic rate_record(input int index);
    logic [319:0] r;
    int kind;
    int count;
    longint unsigned value;
    longint unsigned smallest;
    longint unsigned expected;
    int thousandths;

    r = vec[index];
    kind = int'(r[311:304]);
    count = int'(r[279:256]);
    expected = longint'(r[255:224]);
    smallest = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int row = 0; row < 8; row++) begin
      sample_count(row + 1, value);
      if (kind == 3) begin
        rate_base[row] = value;
      end else if (((value - rate_base[row]) & 64'hFFFF_FFFF) < smallest) begin
        smallest = (value - rate_base[row]) & 64'hFFFF_FFFF;
      end
    end
    if (kind == 4) begin
      if (count <= 0) begin
        fail($sformatf("record %0d: rate figure over %0d headers", index, count));
        return;
      end
      thousandths = int'((smallest * 1000 + longint'(count) / 2) / longint'(count));
      $display("FIGURE %s %0d.%03d", figure_name(int'(r[303:296])), thousandths / 1000, thousandths % 1000);
      check(longint'(thousandths) == expected,
            $sformatf("figure %s: measured %0d/1000 (smallest applied count %0d of %0d), model %0d/1000",
                      figure_name(int'(r[303:296])), thousandths, smallest, count, expected));
    end
  endtask

  // Play a vector file
  task automatic run_vectors(input string name);
    string path;
    int fd;
    logic [319:0] r;
    logic [7:0] op;
    bit in_hold;

    path = {case_folder, "/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"vector file missing: ", path});
      return;
    end
    $fclose(fd);
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vec[i] = '0;
    end
    $readmemh(path, vec);

    // Find the end and the scrub mark
    end_record = -1;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      op = opcode(vec[i]);
      if (op == OP_END) begin
        end_record = i;
        break;
      end
      if (op == 8'h00) begin
        fail($sformatf("%s: records end at %0d without an END record", path, i));
        return;
      end
      if (op == OP_FIGURE && vec[i][311:304] == 8'd2) begin
        scrub_mark = int'(vec[i][295:288]);
      end
      if (!(op inside {OP_CYCLE, OP_RUN, OP_IDLE, OP_RING_WRITE, OP_RING_CHECK, OP_RING_POLL, OP_HOLD,
                       OP_FIGURE, OP_SECTION, OP_RESET_CORE, OP_RESET_RING, OP_RESET_BOTH, OP_SWEEP})) begin
        fail($sformatf("%s: record %0d has unknown opcode %02h", path, i, op));
        return;
      end
    end
    if (end_record < 0) begin
      fail({path, ": no END record"});
      return;
    end
    if (field_count(vec[end_record]) != end_record) begin
      fail($sformatf("%s: END gives %0d records, %0d read", path, field_count(vec[end_record]), end_record));
      return;
    end
    $display("vectors: %s, %0d records", path, end_record);
    for (int i = 0; i < end_record; i++) begin
      if (opcode(vec[i]) != OP_SECTION) begin
        check(opcode(vec[i]) == OP_RESET_BOTH,
              $sformatf("%s: first timed record %0d is %02h, not RESET_BOTH", path, i, opcode(vec[i])));
        break;
      end
    end

    in_hold = 1'b0;
    for (int i = 0; i < end_record; i++) begin
      r = vec[i];
      op = opcode(r);
      case (op)
        OP_CYCLE, OP_RUN, OP_IDLE: begin
          in_hold = 1'b0;
          if (op == OP_CYCLE && r[311:304] != 8'h00 && int'(r[311:304]) == scrub_mark) begin
            stim_push(r, i, 1'b1);
            fork
              begin
                while (!mark_started[scrub_mark]) begin
                  @(posedge clk);
                end
                scrub_mark_edge = mark_edge[scrub_mark];
                scrub_poll_active = 1'b1;
                poll_scrub();
                scrub_poll_active = 1'b0;
              end
            join_none
          end else begin
            stim_push(r, i, 1'b1);
          end
        end
        OP_SECTION: begin
          stim_push(r, i, 1'b0);
        end
        OP_FIGURE: begin
          if (r[311:304] == 8'd3 || r[311:304] == 8'd4) begin
            if (!in_hold) begin
              fail($sformatf("record %0d: rate figure outside a hold", i));
            end
            rate_record(i);
          end else begin
            figures_pending.push_back(i);
          end
        end
        OP_HOLD: begin
          stim_push(event_record(EV_FALLBACK_HOLD, r), i, 1'b0);
          wait_drained();
          in_hold = 1'b1;
        end
        OP_RING_WRITE, OP_RING_CHECK, OP_RING_POLL: begin
          if (!in_hold) begin
            fail($sformatf("record %0d: ring record outside a hold", i));
          end
          ring_record(i);
        end
        OP_RESET_CORE, OP_RESET_BOTH: begin
          in_hold = 1'b0;
          reset_record(i);
        end
        OP_RESET_RING: begin
          if (!in_hold) begin
            fail($sformatf("record %0d: RESET_RING outside a hold", i));
          end
          reset_ring_record(i);
        end
        OP_SWEEP: begin
          if (!in_hold) begin
            fail($sformatf("record %0d: SWEEP outside a hold", i));
          end
          sweep_record(i);
        end
        default: begin
        end
      endcase
    end

    wait_drained();
    evaluate_figures();
    stim_push(event_record(EV_FALLBACK_IDLE, '0), end_record, 1'b0);
    wait_drained();
    wait_cycles(4);
    $display("vectors: %s done, %0d alert mismatches", path, mismatches);
  endtask

  // End the run with its verdict
  task automatic finish_run();
    int total;
    string reason;
    realtime when;
    total = errors + u_ring.errors + u_alert.errors;
    reason = "";
    when = 0.0;
    if (errors > 0) begin
      reason = first_error;
      when = first_error_time;
    end
    if (u_ring.errors > 0 && (reason == "" || u_ring.first_error_time < when)) begin
      reason = {"ring: ", u_ring.first_error};
      when = u_ring.first_error_time;
    end
    if (u_alert.errors > 0 && (reason == "" || u_alert.first_error_time < when)) begin
      reason = {"alert port: ", u_alert.first_error};
      when = u_alert.first_error_time;
    end
    $display("sps_tb: test %s, %0d errors (bench %0d, ring %0d, alert port %0d), %0d core edges",
             test_name, total, errors, u_ring.errors, u_alert.errors, cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($urandom(seed));
    $display("sps_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "ring", "resets": watchdog_ns = 500000.0;
      "drop_saturate": watchdog_ns = 600000.0;
      default: watchdog_ns = 300000.0;
    endcase

    // Play the vector file, except in a run that has none
    if (test_name == "drop_saturate") begin
      run_drop_saturate();
    end else begin
      run_vectors(test_name);
    end

    case (test_name)
      "ring": begin
        run_ring_directed();
        run_counter_carry();
      end
      "resets": run_resets_directed();
      default: begin
      end
    endcase

    finish_run();
  end

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("ERROR: watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name);
    $display("BENCH FAIL watchdog: test %s did not finish", test_name);
    $finish;
  end

  // Snapshot of every node, with the samples and reads sent as bursts
  logic [15:0] top_snap [8];
  logic [15:0] row_snap [8][8];

  task automatic sample_all(input string what);
    int slot;
    int top_slot [8];
    int row_slot [8][8];
    bit ok;

    wait_ring_ready();
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, slot);
    end
    u_ring.burst_run();
    u_ring.poll_link(9'h1FF, 16'h0002, 16'h0000, 40, {"sample: ", what}, ok);

    u_ring.frame_clear();
    for (int addr = 1; addr <= 7; addr++) begin
      u_ring.frame_add(command(1'b0, 1'b0, 0, 8'(8'h10 + addr)), 16'h0000, top_slot[addr]);
    end
    for (int row = 0; row < 8; row++) begin
      for (int addr = 1; addr <= 5; addr++) begin
        u_ring.frame_add(command(1'b0, 1'b0, row + 1, 8'(8'h10 + addr)), 16'h0000, row_slot[row][addr]);
      end
    end
    u_ring.burst_run();
    for (int addr = 1; addr <= 7; addr++) begin
      top_snap[addr] = u_ring.frame_result[top_slot[addr]];
    end
    for (int row = 0; row < 8; row++) begin
      for (int addr = 1; addr <= 5; addr++) begin
        row_snap[row][addr] = u_ring.frame_result[row_slot[row][addr]];
      end
    end
  endtask

  // Wait until every node has the core out of reset and no transfer running
  task automatic wait_link_idle(input string what);
    bit ok;
    wait_ring_ready();
    u_ring.poll_link(9'h1FF, 16'h0009, 16'h0008, 60, what, ok);
  endtask

  // Both resets at their minimum lengths, from a random phase
  task automatic reset_both(input string what);
    logic [319:0] r;
    r = '0;
    r[319:312] = OP_RESET_BOTH;
    r[311:304] = 8'($urandom_range(16, 240));
    r[297] = 1'b1;
    r[295:272] = 24'(CORE_RESET_CYCLES);
    vec[VECTOR_DEPTH - 1] = r;
    reset_record(VECTOR_DEPTH - 1);
    stim_push(event_record(EV_FALLBACK_IDLE, '0), -1, 1'b0);
    wait_drained();
    wait_link_idle(what);
  endtask

  // Wait for a number of alerts after a starting count
  task automatic wait_alerts(input int alerts_before, input int count, input int limit, output bit ok);
    int waited;
    waited = 0;
    while (u_alert.taken_count < alerts_before + count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    ok = (u_alert.taken_count >= alerts_before + count);
  endtask

  // Ring position of each node: the top first, then the rows in chain order
  function automatic int ring_position(input int node);
    int position [9];
    position = '{0, 8, 5, 4, 1, 7, 6, 3, 2};
    return position[node];
  endfunction

  // LINK of every node two and three ring cycles after a write to it
  // A four-phase handshake between the clocks ends only once the ring has seen the acknowledge
  // rise and then fall. With registered ends that takes three ring edges after the write at the
  // least, so reads whose data words follow the write's by two and three cycles must still show
  // the transfer or the sample in progress.
  task automatic check_link_after_writes();
    int slot;
    int read_slot [2][2][9];
    logic [15:0] value;
    logic [15:0] busy_bit;
    string register;

    $display("phase: LINK two and three ring cycles after a write");
    wait_link_idle("before writes followed by LINK reads");

    // Write CTRL with its default, or SAMPLE, then read LINK of the same node
    u_ring.frame_clear();
    for (int gap = 0; gap < 2; gap++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int node = 0; node < 9; node++) begin
          if (kind == 0) begin
            u_ring.frame_add(command(1'b1, 1'b0, node, A_CTRL), 16'h0001, slot);
          end else begin
            u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, slot);
          end
          u_ring.frame_add(command(1'b0, 1'b0, node, A_LINK), 16'h0000, read_slot[gap][kind][node]);
          u_ring.frame_set_gap(read_slot[gap][kind][node], gap);
        end
      end
    end
    u_ring.burst_run();

    // Check the transfer or sample bit of each read
    for (int gap = 0; gap < 2; gap++) begin
      for (int kind = 0; kind < 2; kind++) begin
        busy_bit = (kind == 0) ? 16'h0001 : 16'h0002;
        register = (kind == 0) ? "CTRL" : "SAMPLE";
        for (int node = 0; node < 9; node++) begin
          value = u_ring.frame_result[read_slot[gap][kind][node]];
          check((value & busy_bit) != 16'h0000,
                $sformatf("node %0d LINK read %0d ring cycles after a %s write: %04h, bit %0d clear",
                          node, 2 + gap, register, value, kind));
        end
      end
    end
    wait_link_idle("after writes followed by LINK reads");
  endtask

  // Age of a snapshot taken during back-to-back headers
  // The core copies its counters as the request rises, which is at the node's next ring edge after
  // the SAMPLE data word, through a two-flop synchronizer. The copy must therefore lie between that
  // data word and two ring periods after it. The top counts a header two edges after capturing it
  // and a row seven edges after, and the copy takes the count before its own edge.
  task automatic check_snapshot_age();
    int sample_slot [9];
    int low_slot [9];
    int high_slot [9];
    longint unsigned base [9];
    longint unsigned start_edge;
    longint unsigned written;
    longint unsigned latest;
    longint unsigned lag;
    longint unsigned count;
    realtime data_time [9];
    bit ok;

    $display("phase: snapshot taken as the request rises, in back-to-back headers");
    wait_cycles(20);
    sample_all("before the snapshot age check");
    base[0] = {top_snap[3], top_snap[2]};
    for (int row = 0; row < 8; row++) begin
      base[row + 1] = {row_snap[row][3], row_snap[row][2]};
    end

    // Start headers on every cycle and sample every node once
    start_edge = cycle + 2;
    load_key_mask = '1;
    load_period = 0;
    fallback_mode = FB_LOAD;
    wait_cycles(60);
    wait_ring_ready();
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, sample_slot[node]);
    end
    u_ring.burst_run();
    for (int node = 0; node < 9; node++) begin
      data_time[node] = u_ring.frame_time[sample_slot[node]] + RING_PERIOD_NS * (1 + ring_position(node));
    end
    u_ring.poll_link(9'h1FF, 16'h0002, 16'h0000, 40, "snapshot age", ok);
    fallback_mode = FB_IDLE;

    // Read the header and applied counts
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      u_ring.frame_add(command(1'b0, 1'b0, node, A_COUNT_LO), 16'h0000, low_slot[node]);
      u_ring.frame_add(command(1'b0, 1'b0, node, A_COUNT_HI), 16'h0000, high_slot[node]);
    end
    u_ring.burst_run();

    // Bound each count by the edges of the data word and of two ring periods later
    for (int node = 0; node < 9; node++) begin
      written = edges_at(data_time[node]);
      latest = edges_at(data_time[node] + 2.0 * RING_PERIOD_NS);
      lag = (node == 0) ? 2 : 7;
      count = {u_ring.frame_result[high_slot[node]], u_ring.frame_result[low_slot[node]]} - base[node];
      check(count + lag + start_edge >= written + 1 && count + lag + start_edge <= latest,
            $sformatf("node %0d: snapshot holds %0d headers, expected a copy between edges %0d and %0d (%0d to %0d headers)",
                      node, count, written + 1, latest, written + 1 - lag - start_edge, latest - lag - start_edge));
    end
    wait_cycles(20);
  endtask

  // Bench's own ring checks
  task automatic run_ring_directed();
    int slot;
    int read_slot [16];
    int absent_slot;
    int alerts_before;
    bit ok;
    logic [15:0] value;
    logic [15:0] lone [];
    logic [ALERT_W-1:0] seen;
    int strays;
    int second_slot [9];
    longint unsigned second_edge [9];
    int position [9];
    logic [15:0] replaced_base;
    logic [15:0] held_top [8];
    logic [15:0] held_rows [8][8];
    logic [15:0] alerts_base;
    int low_slot [9];
    int high_slot [9];
    longint unsigned headers_base;
    longint unsigned applied_base [8];
    longint unsigned start_edge;
    longint unsigned data_edge;
    longint unsigned count;
    longint unsigned least;

    $display("phase: directed ring checks, both resets");
    reset_both("directed ring start");

    $display("phase: writes and reads back to back in one burst");
    wait_ring_ready();
    u_ring.frame_clear();
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_THRESH), 16'(16'h0020 + row), slot);
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_THRESH), 16'h0000, read_slot[row]);
    end
    u_ring.frame_add(command(1'b1, 1'b0, 0, A_AGREE), 16'h0007, slot);
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_AGREE), 16'h0000, read_slot[8]);
    u_ring.frame_add(command(1'b1, 1'b1, 0, A_AGREE), 16'h0002, slot);
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_AGREE), 16'h0000, read_slot[9]);
    for (int node = 9; node < 16; node++) begin
      u_ring.frame_add(command(node[0], 1'b0, node, A_AGREE), 16'(16'hA500 + node), absent_slot);
    end
    u_ring.frame_add(command(1'b1, 1'b0, 0, A_LINK), 16'hFFFF, slot);
    u_ring.frame_add(command(1'b0, 1'b0, 0, 8'h04), 16'h5A5A, slot);
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_CMD), 16'h0000, slot);
    u_ring.frame_add(command(1'b1, 1'b0, 3, A_CMD), 16'h0001, slot);
    u_ring.burst_run();
    for (int row = 0; row < 8; row++) begin
      check(u_ring.frame_result[read_slot[row]] == 16'(16'h0020 + row),
            $sformatf("u_row%0d THRESH read in the same burst as its write: %04h, expected %04h",
                      row, u_ring.frame_result[read_slot[row]], 16'h0020 + row));
    end
    check(u_ring.frame_result[read_slot[8]] == 16'h0007,
          $sformatf("AGREE read after a write in the same burst: %04h, expected 0007", u_ring.frame_result[read_slot[8]]));
    check(u_ring.frame_result[read_slot[9]] == 16'h0007,
          $sformatf("AGREE after a frame with done preset: %04h, expected 0007", u_ring.frame_result[read_slot[9]]));
    wait_link_idle("burst writes");
    check_link_after_writes();

    $display("phase: lone command word");
    lone = new [1];
    lone[0] = command(1'b1, 1'b0, 0, A_AGREE);
    strays = u_ring.stray_words;
    u_ring.stray_allowed = 1'b1;
    u_ring.send_words(lone, 1);
    wait_ring_cycles(16);
    u_ring.stray_allowed = 1'b0;
    check(u_ring.stray_words == strays + 1,
          $sformatf("lone command word: %0d words came back, expected 1", u_ring.stray_words - strays));
    ring_read(0, A_AGREE, value);
    check(value == 16'h0007, $sformatf("AGREE after a lone command word: %04h, expected 0007", value));

    $display("phase: two writes within one transfer");
    wait_ring_ready();
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b1, 1'b0, 0, A_AGREE), 16'h0002, slot);
    u_ring.frame_add(command(1'b1, 1'b0, 0, A_AGREE), 16'h0003, slot);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_THRESH), 16'h0001, slot);
    end
    u_ring.burst_run();
    wait_link_idle("two writes within one transfer");
    alerts_before = u_alert.taken_count;
    push_header(64'h0000_0000_0000_00A3, destination_at(5'd9, 123'h1));
    wait_alerts(alerts_before, 1, 100, ok);
    if (!ok) begin
      fail("no alert after the second write within one transfer");
    end else begin
      seen = u_alert.taken_data[alerts_before];
      check(seen == alert_word(64'hA3, first_rows(3), 1),
            $sformatf("alert %020h after AGREE 2 then 3 in one transfer, expected %020h (agreement 3)",
                      seen, alert_word(64'hA3, first_rows(3), 1)));
    end

    $display("phase: report enable and agreement reach the core");
    wait_ring_ready();
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b1, 1'b0, 0, A_AGREE), 16'h0001, slot);
    for (int row = 1; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_CTRL), 16'h0000, slot);
    end
    u_ring.frame_add(command(1'b1, 1'b0, 1, A_THRESH), 16'h0002, slot);
    u_ring.burst_run();
    wait_link_idle("report enable");
    alerts_before = u_alert.taken_count;
    push_header(64'h0000_0000_0000_00B7, destination_at(5'd2, 123'h2));
    push_idle(60);
    wait_drained();
    check(u_alert.taken_count == alerts_before, "alert from one header with u_row0 threshold 2 and the other rows disabled");
    push_header(64'h0000_0000_0000_00B7, destination_at(5'd3, 123'h3));
    wait_alerts(alerts_before, 1, 100, ok);
    if (!ok) begin
      fail("no alert from u_row0 alone after its second distinct destination");
    end else begin
      seen = u_alert.taken_data[alerts_before];
      check(seen == alert_word(64'hB7, 8'h01, 2),
            $sformatf("alert %020h from u_row0 alone, expected %020h", seen, alert_word(64'hB7, 8'h01, 2)));
    end
    push_header(64'h0000_0000_0000_00B7, destination_at(5'd3, 123'h4));
    push_idle(60);
    wait_drained();
    check(u_alert.taken_count == alerts_before + 1, "a repeat hit on a taken key alerted again");
    $display("phase: snapshot held until the next sample");
    sample_all("snapshot hold");
    held_top = top_snap;
    held_rows = row_snap;
    for (int key = 0; key < 8; key++) begin
      push_header(64'(8'hC0 + key), destination_at(5'(key), 123'(key)));
    end
    push_idle(30);
    wait_drained();
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_COUNT_LO), 16'h0000, low_slot[0]);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_COUNT_LO), 16'h0000, low_slot[row + 1]);
    end
    u_ring.burst_run();
    check(u_ring.frame_result[low_slot[0]] == held_top[2],
          $sformatf("top HDR_LO reads %04h after eight more headers without a sample, snapshot was %04h",
                    u_ring.frame_result[low_slot[0]], held_top[2]));
    for (int row = 0; row < 8; row++) begin
      check(u_ring.frame_result[low_slot[row + 1]] == held_rows[row][2],
            $sformatf("u_row%0d APPLIED_LO reads %04h after eight more headers without a sample, snapshot was %04h",
                      row, u_ring.frame_result[low_slot[row + 1]], held_rows[row][2]));
    end

    $display("phase: sixteen keys one at a time, agreement 8, threshold 1");
    reset_both("sixteen keys");
    wait_ring_ready();
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b1, 1'b0, 0, A_AGREE), 16'h0008, slot);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_THRESH), 16'h0001, slot);
    end
    u_ring.burst_run();
    wait_link_idle("agreement 8, threshold 1");
    for (int key = 0; key < 16; key++) begin
      alerts_before = u_alert.taken_count;
      push_marked_header(64'(8'h40 + key), destination_at(5'(key), 123'(key)), 240 + key);
      push_idle(40);
      wait_drained();
      if (u_alert.taken_count != alerts_before + 1) begin
        fail($sformatf("key %02h alone in the table's entry %0d: %0d alerts, expected 1",
                       8'h40 + key, key, u_alert.taken_count - alerts_before));
        continue;
      end
      seen = u_alert.taken_data[alerts_before];
      check(seen == alert_word(64'(8'h40 + key), 8'hFF, 1),
            $sformatf("key %02h in entry %0d: alert %020h, expected %020h", 8'h40 + key, key,
                      seen, alert_word(64'(8'h40 + key), 8'hFF, 1)));
      check(mark_stopped[240 + key] && mark_stop[240 + key] - mark_edge[240 + key] == 20,
            $sformatf("key %02h in entry %0d: latency %0d, expected 20 for agreement 8", 8'h40 + key, key,
                      mark_stop[240 + key] - mark_edge[240 + key]));
    end

    $display("phase: open entries at an epoch advance");
    wait_ring_ready();
    u_ring.frame_clear();
    for (int row = 2; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_CTRL), 16'h0000, slot);
    end
    u_ring.burst_run();
    wait_link_idle("reports from u_row0 and u_row1 only");
    alerts_before = u_alert.taken_count;
    for (int key = 0; key < 16; key++) begin
      push_header(64'(8'h60 + key), destination_at(5'(key), 123'(key)));
      push_idle(3);
    end
    push_idle(60);
    wait_drained();
    ring_write(0, A_CMD, 16'h0001);
    poll_link(0, 16'h0005, 16'h0000, 50, "advance", ok);
    push_idle(200);
    wait_drained();
    check(u_alert.taken_count == alerts_before,
          $sformatf("%0d alerts from sixteen open entries of two rows each, across an epoch advance",
                    u_alert.taken_count - alerts_before));

    $display("phase: sixteen keys into the table freed by the advance");
    wait_ring_ready();
    u_ring.frame_clear();
    for (int row = 2; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_CTRL), 16'h0001, slot);
    end
    u_ring.burst_run();
    wait_link_idle("reports from every row");
    sample_all("before sixteen keys");
    replaced_base = top_snap[5];
    alerts_base = top_snap[4];
    for (int key = 0; key < 16; key++) begin
      push_header(64'(8'h80 + key), destination_at(5'(key), 123'(key)));
      push_idle(40);
    end
    wait_drained();
    sample_all("after sixteen keys");
    check(top_snap[4] - alerts_base == 16'd16,
          $sformatf("ALERTS moved by %0d for sixteen keys, expected 16", 16'(top_snap[4] - alerts_base)));
    check(top_snap[5] == replaced_base,
          $sformatf("REPLACED moved by %0d while sixteen keys filled a table freed by an advance",
                    16'(top_snap[5] - replaced_base)));

    check_snapshot_age();

    $display("phase: a sample written while the previous one runs");
    sample_all("before two samples");
    headers_base = {top_snap[3], top_snap[2]};
    for (int row = 0; row < 8; row++) begin
      applied_base[row] = {row_snap[row][3], row_snap[row][2]};
    end
    start_edge = cycle + 2;
    fallback_mode = FB_LOAD;
    load_period = 0;
    wait_cycles(60);
    wait_ring_ready();
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, slot);
      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, second_slot[node]);
    end
    u_ring.burst_run();
    for (int node = 0; node < 9; node++) begin
      second_edge[node] = edges_at(u_ring.frame_time[second_slot[node]] + RING_PERIOD_NS);
    end
    u_ring.poll_link(9'h1FF, 16'h0002, 16'h0000, 40, "two samples", ok);
    fallback_mode = FB_IDLE;
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_COUNT_LO), 16'h0000, low_slot[0]);
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_COUNT_HI), 16'h0000, high_slot[0]);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_COUNT_LO), 16'h0000, low_slot[row + 1]);
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_COUNT_HI), 16'h0000, high_slot[row + 1]);
    end
    u_ring.burst_run();

    // Require a snapshot younger than the second SAMPLE's data word at the node, which is one ring
    // cycle further per position; a row counts an update seven edges after its header
    position = '{0, 8, 5, 4, 1, 7, 6, 3, 2};
    for (int node = 0; node < 9; node++) begin
      data_edge = second_edge[node] + longint'($floor(RING_PERIOD_NS * position[node] / period_ns));
      count = {u_ring.frame_result[high_slot[node]], u_ring.frame_result[low_slot[node]]};
      if (node == 0) begin
        least = headers_base + (data_edge - start_edge) - 1;
      end else begin
        least = applied_base[node - 1] + (data_edge - start_edge) - 7;
      end
      check(count >= least,
            $sformatf("node %0d: snapshot count %0d after a second SAMPLE during the first, at least %0d expected",
                      node, count, least));
    end
  endtask

  // The 32-bit counts HDR and APPLIED (interface.rst), read as two 16-bit registers, across the
  // carry from bits 15:0 into bits 31:16: both resets clear them, then back-to-back headers with
  // header enable 1 (the default) are each accepted by the top and applied by every row
  task automatic run_counter_carry();
    localparam longint unsigned CARRY_HEADERS = 65536 + 100;
    longint unsigned driven_before;
    longint unsigned driven;
    longint unsigned headers;
    longint unsigned applied;

    $display("phase: header and applied counts across the carry into bits 31:16");
    reset_both("counter carry");
    sample_all("counts after both resets");
    check({top_snap[3], top_snap[2]} == 32'd0,
          $sformatf("top HDR_HI/HDR_LO after both resets: %04h %04h, expected 0", top_snap[3], top_snap[2]));
    for (int row = 0; row < 8; row++) begin
      check({row_snap[row][3], row_snap[row][2]} == 32'd0,
            $sformatf("u_row%0d APPLIED_HI/APPLIED_LO after both resets: %04h %04h, expected 0",
                      row, row_snap[row][3], row_snap[row][2]));
    end

    driven_before = headers_driven;
    load_key_mask = '1;
    load_period = 0;
    fallback_mode = FB_LOAD;
    while (headers_driven - driven_before < CARRY_HEADERS) begin
      @(posedge clk);
    end
    fallback_mode = FB_IDLE;
    // Let the last header pass the update stage (edge 7 after capture) before sampling
    wait_cycles(40);
    driven = headers_driven - driven_before;
    check(driven >= CARRY_HEADERS && driven < 65536 * 2,
          $sformatf("counter carry: %0d headers driven, expected %0d to 131071", driven, CARRY_HEADERS));

    sample_all("counts after the carry");
    headers = {top_snap[3], top_snap[2]};
    check(headers == driven,
          $sformatf("top HDR_HI/HDR_LO %04h %04h (%0d) after %0d back-to-back headers, expected %04h %04h",
                    top_snap[3], top_snap[2], headers, driven, 16'(driven >> 16), 16'(driven)));
    for (int row = 0; row < 8; row++) begin
      applied = {row_snap[row][3], row_snap[row][2]};
      check(applied == driven,
            $sformatf("u_row%0d APPLIED_HI/APPLIED_LO %04h %04h (%0d) after %0d back-to-back headers, expected %04h %04h",
                      row, row_snap[row][3], row_snap[row][2], applied, driven, 16'(driven >> 16), 16'(driven)));
    end
  endtask

  // Headers accepted by the top and reports posted by each row, from one snapshot
  task automatic sample_counts(input string what, output longint unsigned headers, output logic [15:0] posted [8]);
    int slot;
    int low_slot;
    int high_slot;
    int posted_slot [8];
    bit ok;

    wait_ring_ready();
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, slot);
    end
    u_ring.burst_run();
    u_ring.poll_link(9'h1FF, 16'h0002, 16'h0000, 40, {"sample: ", what}, ok);
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_COUNT_LO), 16'h0000, low_slot);
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_COUNT_HI), 16'h0000, high_slot);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, 8'h14), 16'h0000, posted_slot[row]);
    end
    u_ring.burst_run();
    headers = {u_ring.frame_result[high_slot], u_ring.frame_result[low_slot]};
    for (int row = 0; row < 8; row++) begin
      posted[row] = u_ring.frame_result[posted_slot[row]];
    end
  endtask

  // Send one header of a key whose cell no other traffic uses, and check the counts it moves
  task automatic probe_header(input string what, input logic [63:0] key, input int want_headers, input int want_posted);
    longint unsigned headers_before;
    longint unsigned headers_after;
    logic [15:0] posted_before [8];
    logic [15:0] posted_after [8];

    sample_counts(what, headers_before, posted_before);
    push_header(key, destination_at(5'(key[4:0]), 123'(key)));
    push_idle(40);
    wait_drained();
    sample_counts(what, headers_after, posted_after);
    check(headers_after - headers_before == longint'(want_headers),
          $sformatf("%s: %0d headers accepted, expected %0d", what, headers_after - headers_before, want_headers));
    for (int row = 0; row < 8; row++) begin
      check(16'(posted_after[row] - posted_before[row]) == 16'(want_posted),
            $sformatf("%s: u_row%0d posted %0d reports, expected %0d", what, row,
                      16'(posted_after[row] - posted_before[row]), want_posted));
    end
  endtask

  // One reset (1 rst_n, 2 ring_rst_n, 3 both) at an offset of ring cycles after the start of a
  // burst that samples every node, clears the top's header enable and sets every row's threshold to 1
  task automatic reset_sweep_step(input int kind, input int offset, input logic [63:0] probe_key);
    string what;
    real fraction;
    real core_fraction;
    longint unsigned released;
    longint unsigned ring_release;
    int slot;
    int sent;
    int ctrl_slot;
    int thresh_slot [8];
    logic [15:0] want_ctrl;
    logic [15:0] want_thresh;
    int state_slot [9];
    int count_slot [9];
    logic [15:0] state;
    logic [15:0] count;
    logic [15:0] reset_state;

    case (kind)
      1: what = "rst_n";
      2: what = "ring_rst_n";
      default: what = "both resets";
    endcase
    what = $sformatf("%s at ring cycle %0d of the transfers", what, offset);
    fraction = real'($urandom_range(16, 240)) / 256.0;
    core_fraction = real'($urandom_range(16, 240)) / 256.0;
    released = 0;
    ring_release = 0;

    // Start traffic on cells 0 to 127, away from the probe keys
    wait_link_idle({"before ", what});
    load_key_mask = 64'h7F;
    fallback_mode = FB_LOAD;
    wait_cycles(20);

    // Write and sample every node in turn, and pull the reset during the transfers
    // Each node's configuration and status transfers overlap, so the offsets 0 to 12 cover every
    // cycle of both kinds of transfer at the first nodes of the burst.
    wait_ring_ready();
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      if (node == 0) begin
        u_ring.frame_add(command(1'b1, 1'b0, 0, A_CTRL), 16'h0000, slot);
      end else begin
        u_ring.frame_add(command(1'b1, 1'b0, node, A_THRESH), 16'h0001, slot);
      end
      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, slot);
    end
    sent = u_ring.commands_sent;
    fork
      u_ring.burst_send();
      begin
        wait (u_ring.commands_sent != sent);
        #(RING_PERIOD_NS * (real'(offset) + fraction));
        // A ring reset ends the burst; frames after it would land after the release
        if (kind != 1) begin
          ring_rst_n = 1'b0;
          u_ring.burst_stop = 1'b1;
          u_ring.abandon();
          u_ring.stray_allowed = 1'b1;
        end
        fork
          begin
            if (kind != 2) begin
              rst_n = 1'b0;
              zero_from = cycle + 8;
              zero_to = cycle + CORE_RESET_CYCLES + 3;
              repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
              fallback_mode = FB_IDLE;
              repeat (2) @(posedge clk);
              #(period_ns * core_fraction);
              rst_n = 1'b1;
              released = cycle;
              release_edge = released;
            end
          end
          begin
            if (kind != 1) begin
              repeat (RING_RESET_CYCLES) @(posedge ring_clk);
              #(RING_PERIOD_NS * fraction);
              ring_rst_n = 1'b1;
              ring_release = u_ring.cycle;
            end
          end
        join
      end
    join

    // Let both domains out of reset and stop the traffic
    u_ring.burst_stop = 1'b0;
    if (kind == 1) begin
      u_ring.burst_wait();
    end else begin
      while (u_ring.cycle < ring_release + 4) begin
        @(posedge ring_clk);
      end
      settle_ring();
    end
    while (cycle < released + 4) begin
      @(posedge clk);
    end
    fallback_mode = FB_IDLE;
    load_key_mask = '1;
    wait_link_idle(what);

    // Read every snapshot before a new sample
    // A ring reset leaves them zero. After rst_n alone a sample may have completed since the
    // release, but it found no count and the state that the core reset leaves.
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      u_ring.frame_add(command(1'b0, 1'b0, node, A_STATE), 16'h0000, state_slot[node]);
      u_ring.frame_add(command(1'b0, 1'b0, node, A_COUNT_LO), 16'h0000, count_slot[node]);
    end
    u_ring.burst_run();
    for (int node = 0; node < 9; node++) begin
      state = u_ring.frame_result[state_slot[node]];
      count = u_ring.frame_result[count_slot[node]];
      reset_state = (node == 0) ? 16'h0004 : 16'h0001;
      check(count == 16'h0000 && (state == 16'h0000 || (kind == 1 && state == reset_state)),
            $sformatf("%s: node %0d reads STATE %04h and count %04h before a new sample, expected STATE 0000%s and count 0000",
                      what, node, state, count, (kind == 1) ? $sformatf(" or %04h", reset_state) : ""));
    end

    // Ring registers: kept by rst_n alone, defaults otherwise
    want_ctrl = (kind == 1) ? 16'h0000 : 16'h0001;
    want_thresh = (kind == 1) ? 16'h0001 : 16'h0010;
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_CTRL), 16'h0000, ctrl_slot);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_THRESH), 16'h0000, thresh_slot[row]);
    end
    u_ring.burst_run();
    check(u_ring.frame_result[ctrl_slot] == want_ctrl,
          $sformatf("%s: top CTRL reads %04h, expected %04h", what, u_ring.frame_result[ctrl_slot], want_ctrl));
    for (int row = 0; row < 8; row++) begin
      check(u_ring.frame_result[thresh_slot[row]] == want_thresh,
            $sformatf("%s: u_row%0d THRESH reads %04h, expected %04h", what, row,
                      u_ring.frame_result[thresh_slot[row]], want_thresh));
    end

    // Core copies: the ring's values after rst_n alone, defaults otherwise
    if (kind == 1) begin
      probe_header({what, ", header enable 0"}, probe_key, 0, 0);
      ring_write(0, A_CTRL, 16'h0001);
      wait_link_idle(what);
      probe_header({what, ", threshold 1"}, probe_key + 1, 1, 1);
    end else begin
      probe_header({what, ", defaults"}, probe_key, 1, 0);
    end
  endtask

  // Words in the ring as a ring reset of the minimum length starts, alone or with rst_n
  // The top's ring output register is held from the 4th ring edge after ring_rst_n falls and every
  // node is cleared, so no word may leave the ring from then until a word sent after the release
  // returns. Words are driven up to the 3rd edge, the last one at which the top's node takes a word.
  task automatic ring_reset_in_flight(input bit together);
    string what;
    int slot;
    int sent;
    real fraction;
    real core_fraction;
    longint unsigned released;
    longint unsigned ring_release;
    logic [15:0] value;

    what = together ? "both resets" : "ring_rst_n";
    $display("phase: words in flight as %s of the minimum length start", what);
    wait_link_idle({"before words in flight across ", what});
    fraction = real'($urandom_range(16, 240)) / 256.0;
    core_fraction = real'($urandom_range(16, 240)) / 256.0;
    released = cycle;

    // Fill the ring with reads and pull the reset halfway through a ring cycle
    u_ring.frame_clear();
    for (int i = 0; i < 12; i++) begin
      u_ring.frame_add(command(1'b0, 1'b0, i % 9, A_LINK), 16'h0000, slot);
    end
    sent = u_ring.commands_sent;
    fork
      u_ring.burst_send();
      begin
        wait (u_ring.commands_sent == sent + 6);
        #(RING_PERIOD_NS * 0.5);
        fork
          pulse_ring_reset(RING_RESET_CYCLES, fraction, ring_release);
          begin
            if (together) begin
              pulse_core_reset(CORE_RESET_CYCLES, core_fraction, released);
            end
          end
          begin
            // Stop the words after the 3rd edge and watch the output from the 4th
            repeat (3) @(posedge ring_clk);
            u_ring.burst_stop = 1'b1;
            #2;
            u_ring.abandon();
            @(posedge ring_clk);
            for (int k = 0; k < RING_RESET_CYCLES + 12; k++) begin
              #1;
              check(ring_out_valid === 1'b0,
                    $sformatf("%s with words in flight: ring_out_valid high after ring edge %0d from the fall, data %04h",
                              what, k + 4, ring_out_data));
              @(posedge ring_clk);
            end
          end
        join
      end
    join

    // Drop the swallowed words and check that the ring works on its defaults
    u_ring.burst_stop = 1'b0;
    u_ring.abandon();
    u_ring.stray_allowed = 1'b0;
    while (cycle < released + 4) begin
      @(posedge clk);
    end
    wait_link_idle({"after words in flight across ", what});
    ring_read(0, A_AGREE, value);
    check(value == 16'h0004, $sformatf("AGREE after %s with words in flight: %04h, expected the default 0004", what, value));
  endtask

  // Snapshot read while rst_n alone reaches the core
  // The core reset arrives at the 4th clk edge after rst_n falls at the top and the 5th in a row.
  // Each step moves that edge by one clk period through the ring cycle that ends as the read's data
  // word is taken by the node, so that the node samples the snapshot at every phase of the reset.
  // The frame's command word is taken at the second ring edge after the burst starts.
  task automatic snapshot_read_across_reset(input int node);
    string what;
    int steps;
    int slot;
    int lag;
    int held_count;
    int zero_count;
    realtime start;
    realtime command_time;
    realtime data_time;
    realtime arrival_time;
    realtime fall_time;
    longint unsigned released;
    logic [15:0] held;
    logic [15:0] value;

    what = (node == 0) ? "top HDR_LO" : $sformatf("u_row%0d APPLIED_LO", node - 1);
    lag = (node == 0) ? 4 : 5;
    steps = int'($ceil(RING_PERIOD_NS / period_ns));
    held_count = 0;
    zero_count = 0;
    $display("phase: %s read while rst_n alone arrives, %0d phases of ring_clk", what, steps);

    for (int step = 0; step < steps; step++) begin
      wait_link_idle($sformatf("%s, step %0d", what, step));

      // Take a snapshot in traffic and read it once
      load_key_mask = 64'h7F;
      load_period = 0;
      fallback_mode = FB_LOAD;
      wait_cycles(20 + step);
      sample_node(node, what);
      ring_read(node, A_COUNT_LO, held);
      check(held != 16'h0000, $sformatf("%s step %0d: snapshot reads 0000 after headers", what, step));

      // Plan the reset from the ring edge at which the data word reaches the node
      wait_ring_ready();
      @(posedge ring_clk);
      start = $realtime;
      command_time = start + 2.0 * RING_PERIOD_NS;
      data_time = command_time + RING_PERIOD_NS * (1 + ring_position(node));
      arrival_time = (real'(edges_at(data_time - RING_PERIOD_NS) + step) + 0.5) * period_ns;
      fall_time = arrival_time - (real'(lag) - 0.5) * period_ns;

      // Read the snapshot again and pull rst_n
      u_ring.frame_clear();
      u_ring.frame_add(command(1'b0, 1'b0, node, A_COUNT_LO), 16'h0000, slot);
      fork
        u_ring.burst_run();
        begin
          #(fall_time - $realtime);
          pulse_core_reset(CORE_RESET_CYCLES, 0.5, released);
        end
      join
      fallback_mode = FB_IDLE;
      load_key_mask = '1;

      // Judge the read against the phase that was applied
      value = u_ring.frame_result[slot];
      check(u_ring.frame_time[slot] > command_time - 0.01 && u_ring.frame_time[slot] < command_time + 0.01,
            $sformatf("%s step %0d: command taken at %0t, planned for %0t", what, step, u_ring.frame_time[slot], command_time));
      check(value == held || value == 16'h0000,
            $sformatf("%s step %0d: read %04h with the core reset %0.3f ns before the data word, snapshot %04h",
                      what, step, data_time - arrival_time, value, held));
      if (value == held) begin
        held_count++;
      end else if (value == 16'h0000) begin
        zero_count++;
      end
      $display("%s step %0d: core reset at edge %0d, %0.3f ns before the data word, read %04h, snapshot %04h",
               what, step, edges_at(fall_time) + lag, data_time - arrival_time, value, held);

      // Expect zero once the core is out of reset, until the next sample
      while (cycle < released + 4) begin
        @(posedge clk);
      end
      wait_link_idle($sformatf("%s, step %0d after rst_n", what, step));
      ring_read(node, A_COUNT_LO, value);
      check(value == 16'h0000, $sformatf("%s step %0d: reads %04h after rst_n, before a new sample", what, step, value));
    end
    $display("%s: %0d reads returned the snapshot and %0d returned zero", what, held_count, zero_count);
  endtask

  // Bench's own reset checks
  task automatic run_resets_directed();
    logic [319:0] r;
    longint unsigned released;
    logic [15:0] value;
    logic [15:0] words [];
    int slot;
    int strays;
    bit ok;
    real fraction;
    real ring_fraction;
    bit together;
    int sent;
    longint unsigned ring_release;

    $display("phase: directed reset checks, both resets");
    reset_both("directed reset start");

    snapshot_read_across_reset(0);
    snapshot_read_across_reset(1 + (3 * int'(seed - 1)) % 8);

    $display("phase: headers on edges 1 to 7 after the core reset");
    r = '0;
    r[319:312] = OP_RESET_CORE;
    r[311:304] = 8'($urandom_range(16, 240));
    r[296] = 1'b1;
    r[297] = 1'b1;
    r[295:272] = 24'(CORE_RESET_CYCLES);
    r[271:208] = 64'h0123_4567_89AB_CDEF;
    r[207:80] = destination_at(5'd17, 123'h5);
    vec[VECTOR_DEPTH - 1] = r;
    reset_record(VECTOR_DEPTH - 1);
    for (int i = 0; i < 4; i++) begin
      push_header(64'h0123_4567_89AB_CDEF, destination_at(5'(i), 123'h6));
    end
    stim_push(event_record(EV_FALLBACK_IDLE, '0), -1, 1'b0);
    wait_drained();
    wait_link_idle("after the core reset");
    sample_all("headers after release");
    check({top_snap[3], top_snap[2]} == 32'd4,
          $sformatf("headers accepted around the core reset release: %0d, expected 4 (edges 4 to 7)", {top_snap[3], top_snap[2]}));
    for (int row = 0; row < 8; row++) begin
      check({row_snap[row][3], row_snap[row][2]} == 32'd4,
            $sformatf("u_row%0d applied %0d updates around the core reset release, expected 4",
                      row, {row_snap[row][3], row_snap[row][2]}));
    end

    $display("phase: ring words on edges 3 and 4 after the ring reset");
    wait_ring_ready();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.5);
    pulse_ring_reset(RING_RESET_CYCLES, real'($urandom_range(16, 240)) / 256.0, released);
    words = new [2];
    words[0] = command(1'b1, 1'b0, 0, A_AGREE);
    words[1] = 16'h0007;
    strays = u_ring.stray_words;
    u_ring.send_at = released + 3;
    u_ring.send_words(words, 2);
    settle_ring();
    ring_read(0, A_STATE, value);
    check(value == 16'h0000, $sformatf("top STATE before the first sample after a ring reset: %04h, expected 0000", value));
    ring_read(0, A_COUNT_LO, value);
    check(value == 16'h0000, $sformatf("top HDR_LO before the first sample after a ring reset: %04h, expected 0000", value));
    ring_read(0, A_AGREE, value);
    check(value == 16'h0004, $sformatf("AGREE after a write taken at ring edge 3: %04h, expected the default 0004", value));
    sample_all("after the ring reset");
    check({top_snap[3], top_snap[2]} == 32'd4,
          $sformatf("headers accepted after a ring reset alone: %0d, expected 4 kept from before", {top_snap[3], top_snap[2]}));
    check(top_snap[1] == 16'h0004, $sformatf("top STATE after a ring reset alone: %04h, expected 0004", top_snap[1]));

    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.5);
    pulse_ring_reset(RING_RESET_CYCLES, real'($urandom_range(16, 240)) / 256.0, released);
    u_ring.stray_allowed = 1'b0;
    u_ring.send_at = released + 4;
    ring_write(0, A_AGREE, 16'h0006);
    ring_read(0, A_AGREE, value);
    check(value == 16'h0006, $sformatf("AGREE after a write taken at ring edge 4: %04h, expected 0006", value));

    ring_reset_in_flight(1'b0);
    ring_reset_in_flight(1'b1);

    $display("phase: resets across configuration and status transfers of every node, in mid-traffic");
    for (int kind = 1; kind <= 3; kind++) begin
      for (int k = 0; k <= 12; k++) begin
        reset_sweep_step(kind, (k == 12) ? 30 : k, 64'(128 + (kind - 1) * 26 + k * 2));
      end
    end
  endtask

  // Drop counters driven past their top value
  localparam logic [7:0] A_POSTED = 8'h14;
  localparam logic [7:0] A_DROPPED = 8'h15;
  localparam logic [7:0] A_TDROP = 8'h16;
  localparam int SKETCH_BITS = 256 * BITMAP_W;

  // Idle before each sample, so that every FIFO has drained and the scrub after an advance
  // (256 free cycles) has finished. Sixteen queued reports take 128 to 144 cycles to launch, and
  // longer behind passing reports.
  localparam int DRAIN_CYCLES = 600;

  // Header gap at which a row reporting alone never queues, since it launches every 8 or 9 cycles
  localparam int SPACED_GAP = 12;

  localparam longint unsigned COUNT_TOP = 64'hFFFF;

  int drop_step = 0;
  int sketch_used = 0;
  bit sketch_epoch = 1'b0;
  int epochs_made = 0;
  logic [7:0] rows_enabled = 8'hFF;
  bit table_full = 1'b0;
  longint unsigned table_expect = 0;
  longint unsigned row_expect [8] = '{default: 0};
  longint unsigned first_sent [8] = '{default: 0};
  logic [15:0] posted_last [8] = '{default: 16'h0000};

  function automatic longint unsigned saturated(input longint unsigned count);
    return (count > COUNT_TOP) ? COUNT_TOP : count;
  endfunction

  function automatic longint unsigned left_below_top(input longint unsigned count);
    return (count >= COUNT_TOP) ? 0 : COUNT_TOP - count;
  endfunction

  // Idle with alert_ready low whenever nothing is queued
  // The fallback of a reset record drives its fields without comparing the alert port.
  task automatic hold_alerts();
    stim_push(event_record(EV_FALLBACK_RESET, '0), -1, 1'b0);
    wait_drained();
  endtask

  // Clear what the bench expects, as a core reset clears the counters
  task automatic forget_drops();
    table_full = 1'b0;
    table_expect = 0;
    sketch_used = 0;
    sketch_epoch = 1'b0;
    for (int row = 0; row < 8; row++) begin
      row_expect[row] = 0;
      first_sent[row] = 0;
      posted_last[row] = 16'h0000;
    end
  endtask

  // Queue headers that each set a new bitmap bit in every row
  // A key below 256 is its own cell index in every row, so one epoch visits each cell and
  // position of the sketch once and every header is a first report.
  task automatic push_new_headers(input int count, input int gap);
    logic [319:0] r;
    int index;
    for (int i = 0; i < count; i++) begin
      index = sketch_used + i;
      r = '0;
      r[319:312] = OP_CYCLE;
      r[296] = 1'b1;
      r[271:208] = 64'(index % 256);
      r[207:80] = destination_at(5'(index / 256), 123'(epochs_made * SKETCH_BITS + index));
      stim_push(r, -1, 1'b0);
      if (gap > 0) begin
        r = '0;
        r[319:312] = OP_RUN;
        r[295:272] = 24'(gap);
        stim_push(r, -1, 1'b0);
      end
    end
    sketch_used += count;
    for (int row = 0; row < 8; row++) begin
      if (rows_enabled[row]) begin
        first_sent[row] += longint'(count);
      end
    end
  endtask

  // Request an epoch advance and wait until the top has made it
  task automatic advance_epoch();
    logic [15:0] state;
    bit done;
    ring_write(0, A_CMD, 16'h0001);
    done = 1'b0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      sample_node(0, "epoch advance");
      ring_read(0, A_STATE, state);
      if (state[0] == !sketch_epoch && !state[1]) begin
        done = 1'b1;
        break;
      end
    end
    check(done, $sformatf("epoch advance %0d not made within 40 samples, top STATE %04h", epochs_made + 1, state));
    sketch_epoch = !sketch_epoch;
    sketch_used = 0;
    epochs_made++;
    $display("epoch advance %0d made, edge %0d", epochs_made, cycle);
  endtask

  // Set the report enable of every row
  task automatic enable_rows(input logic [7:0] mask);
    int slot;
    wait_ring_ready();
    u_ring.frame_clear();
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_CTRL), {15'd0, mask[row]}, slot);
    end
    u_ring.burst_run();
    wait_link_idle("report enables");
    rows_enabled = mask;
    $display("report enable %08b (u_row7 to u_row0)", mask);
  endtask

  // Let the reports drain, sample every node and check the drop counts
  // Every header is a first report in each enabled row, so a row has dropped its first reports
  // less those it posted. Once the table holds only marked or carried entries, the table drops
  // every posted report.
  task automatic check_drops(input string what, input bit every_posted);
    int slot;
    int table_slot;
    int posted_slot [8];
    int dropped_slot [8];
    logic [15:0] posted;
    logic [15:0] dropped;
    logic [15:0] table_dropped;
    longint unsigned posted_step;
    longint unsigned moved;
    string rows_read;
    string rows_want;
    bit ok;

    wait_drained();
    wait_cycles(DRAIN_CYCLES);
    drop_step++;

    // Sample every node, then read the counts
    wait_ring_ready();
    u_ring.frame_clear();
    for (int node = 0; node < 9; node++) begin
      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, slot);
    end
    u_ring.burst_run();
    u_ring.poll_link(9'h1FF, 16'h0002, 16'h0000, 40, {"sample: ", what}, ok);
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b0, 1'b0, 0, A_TDROP), 16'h0000, table_slot);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_POSTED), 16'h0000, posted_slot[row]);
      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_DROPPED), 16'h0000, dropped_slot[row]);
    end
    u_ring.burst_run();

    // Rows
    moved = 0;
    rows_read = "";
    rows_want = "";
    for (int row = 0; row < 8; row++) begin
      posted = u_ring.frame_result[posted_slot[row]];
      dropped = u_ring.frame_result[dropped_slot[row]];
      posted_step = longint'(16'(posted - posted_last[row]));
      if (posted_step > first_sent[row]) begin
        fail($sformatf("%s: u_row%0d posted %0d reports for %0d first reports", what, row, posted_step, first_sent[row]));
        posted_step = first_sent[row];
      end
      check(!every_posted || posted_step == first_sent[row],
            $sformatf("%s: u_row%0d posted %0d of %0d first reports, with no FIFO able to fill", what, row, posted_step, first_sent[row]));
      row_expect[row] += first_sent[row] - posted_step;
      check(dropped == 16'(saturated(row_expect[row])),
            $sformatf("%s: u_row%0d DROPPED reads %04h after %0d drops, expected %04h",
                      what, row, dropped, row_expect[row], 16'(saturated(row_expect[row]))));
      rows_read = {rows_read, $sformatf(" %04h", dropped)};
      rows_want = {rows_want, $sformatf(" %0d", row_expect[row])};
      moved += posted_step;
      posted_last[row] = posted;
      first_sent[row] = 0;
    end

    // Table
    if (table_full) begin
      table_expect += moved;
    end
    table_dropped = u_ring.frame_result[table_slot];
    check(table_dropped == 16'(saturated(table_expect)),
          $sformatf("%s: TDROP reads %04h after %0d drops, expected %04h",
                    what, table_dropped, table_expect, 16'(saturated(table_expect))));
    $display("step %0d, %s: TDROP %04h (%0d dropped), DROPPED%s (%s dropped), edge %0d",
             drop_step, what, table_dropped, table_expect, rows_read, rows_want, cycle);
  endtask

  // Send headers in the current epoch, advancing first when too few sketch bits are left
  task automatic drop_headers(input string what, input int count, input int gap, input bit every_posted);
    if (sketch_used + count > SKETCH_BITS) begin
      advance_epoch();
    end
    push_new_headers(count, gap);
    check_drops($sformatf("%s, %0d headers", what, count), every_posted);
  endtask

  // Fill the table with sixteen marked entries, then advance so that they are carried
  // Keys 0x100 to 0x10F lie in sixteen different cells of every row and set different positions.
  // With agreement 1 every key is marked when its first report arrives.
  task automatic fill_table();
    logic [319:0] r;
    for (int key = 0; key < 16; key++) begin
      r = '0;
      r[319:312] = OP_CYCLE;
      r[296] = 1'b1;
      r[271:208] = 64'h100 + 64'(key);
      r[207:80] = destination_at(5'(key), 123'(key));
      stim_push(r, -1, 1'b0);
      r = '0;
      r[319:312] = OP_RUN;
      r[295:272] = 24'd20;
      stim_push(r, -1, 1'b0);
    end
    for (int row = 0; row < 8; row++) begin
      if (rows_enabled[row]) begin
        first_sent[row] += 16;
      end
    end
    check_drops("sixteen keys into the table", 1'b1);
    check(alert_valid === 1'b1, "no alert offered with sixteen marked entries and alert_ready low");
    table_full = 1'b1;
    advance_epoch();
  endtask

  // DROPPED of each row and TDROP past FFFF through the ports, then cleared by rst_n
  // Thresholds of 1 make every new bit a first report, alert_ready held low keeps the table full,
  // and each epoch gives 8,192 new bits per row. The bench reads every count at each step, with
  // exact single steps through FFFE and FFFF for TDROP and for one row.
  task automatic run_drop_saturate();
    logic [319:0] r;
    int slot;
    int count;
    int target;
    int steps;

    $display("phase: both resets, agreement 1, threshold 1 in every row, alert_ready low");
    reset_both("drop counters");
    hold_alerts();
    wait_ring_ready();
    u_ring.frame_clear();
    u_ring.frame_add(command(1'b1, 1'b0, 0, A_AGREE), 16'h0001, slot);
    for (int row = 0; row < 8; row++) begin
      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_THRESH), 16'h0001, slot);
    end
    u_ring.burst_run();
    wait_link_idle("drop test configuration");
    forget_drops();
    check_drops("after both resets", 1'b1);

    $display("phase: table full of marked entries");
    fill_table();

    $display("phase: whole sketches of back-to-back headers");
    while (left_below_top(table_expect) > 9000) begin
      drop_headers("whole sketch", SKETCH_BITS, 0, 1'b0);
    end

    // Send fewer headers than TDROP has left, allowing for the 16 queued reports of each row
    $display("phase: TDROP brought close to FFFF");
    while (left_below_top(table_expect) > 600) begin
      count = int'(left_below_top(table_expect)) - 300;
      drop_headers("TDROP approach", (count > SKETCH_BITS) ? SKETCH_BITS : count, 0, 1'b0);
    end

    // Space the headers so that u_row0 posts every report and the table drops each one
    $display("phase: TDROP to FFFE, FFFF and past it, one report per header from u_row0 alone");
    enable_rows(8'h01);
    drop_headers("TDROP to FFFE", int'(left_below_top(table_expect)) - 1, SPACED_GAP, 1'b1);
    check(table_expect == 64'hFFFE, $sformatf("TDROP approach ended at %0d drops, not 65534", table_expect));
    drop_headers("TDROP to FFFF", 1, SPACED_GAP, 1'b1);
    drop_headers("TDROP one past FFFF", 1, SPACED_GAP, 1'b1);
    drop_headers("TDROP further past FFFF", 64, SPACED_GAP, 1'b1);

    // Pick u_row0, or else the row with the most drops left
    target = 0;
    if (left_below_top(row_expect[0]) < 2) begin
      for (int row = 1; row < 8; row++) begin
        if (left_below_top(row_expect[row]) > left_below_top(row_expect[target])) begin
          target = row;
        end
      end
    end
    check(left_below_top(row_expect[target]) >= 2,
          $sformatf("no row has two drops left before FFFF for the single-row approach (u_row%0d at %0d)", target, row_expect[target]));

    // Approach FFFE in one row alone
    // A burst of n headers after an idle row drops n - 16 reports at most, because the FIFO holds 16.
    // A burst of 20 drops exactly one: the first report goes straight to the chain, launches follow
    // after 8 or 9 cycles, and the FIFO is full for the 19th or the 20th report only.
    $display("phase: DROPPED of u_row%0d to FFFE, FFFF and past it, u_row%0d alone", target, target);
    enable_rows(8'(1 << target));
    steps = 0;
    while (left_below_top(row_expect[target]) > 1 && steps < 40) begin
      count = int'(left_below_top(row_expect[target])) - 1;
      count = (count <= 3) ? 20 : count + 16;
      drop_headers($sformatf("u_row%0d approach", target), (count > SKETCH_BITS) ? SKETCH_BITS : count, 0, 1'b0);
      steps++;
    end
    check(row_expect[target] == 64'hFFFE,
          $sformatf("u_row%0d approach ended at %0d drops after %0d steps, not 65534", target, row_expect[target], steps));
    drop_headers($sformatf("u_row%0d to FFFF", target), 20, 0, 1'b0);
    check(row_expect[target] == 64'hFFFF,
          $sformatf("u_row%0d reached %0d drops after a burst of 20, not 65535", target, row_expect[target]));
    drop_headers($sformatf("u_row%0d one past FFFF", target), 20, 0, 1'b0);
    drop_headers($sformatf("u_row%0d further past FFFF", target), 512, 0, 1'b0);

    $display("phase: every row past FFFF");
    enable_rows(8'hFF);
    steps = 0;
    while (steps < 4) begin
      count = 0;
      for (int row = 0; row < 8; row++) begin
        if (row_expect[row] <= COUNT_TOP) begin
          count++;
        end
      end
      if (count == 0) begin
        break;
      end
      drop_headers("whole sketch", SKETCH_BITS, 0, 1'b0);
      steps++;
    end
    for (int row = 0; row < 8; row++) begin
      check(row_expect[row] > COUNT_TOP, $sformatf("u_row%0d reached only %0d drops", row, row_expect[row]));
    end
    drop_headers("more drops, every count at FFFF", 2048, 0, 1'b0);
    $display("drops before rst_n: TDROP %0d, DROPPED u_row0 to u_row7 %0d %0d %0d %0d %0d %0d %0d %0d, %0d epochs",
             table_expect, row_expect[0], row_expect[1], row_expect[2], row_expect[3],
             row_expect[4], row_expect[5], row_expect[6], row_expect[7], epochs_made);

    $display("phase: rst_n alone clears the drop counts, which then count again");
    r = '0;
    r[319:312] = OP_RESET_CORE;
    r[311:304] = 8'($urandom_range(16, 240));
    r[295:272] = 24'(CORE_RESET_CYCLES);
    vec[VECTOR_DEPTH - 1] = r;
    reset_record(VECTOR_DEPTH - 1);
    hold_alerts();
    wait_link_idle("after rst_n");
    forget_drops();
    check_drops("after rst_n", 1'b1);
    fill_table();
    drop_headers("counting again after rst_n", 2048, 0, 1'b0);
  endtask

endmodule
