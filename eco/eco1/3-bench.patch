diff -ru a/designs/sps_row.json b/designs/sps_row.json
--- a/designs/sps_row.json
+++ b/designs/sps_row.json
@@ -42,7 +42,7 @@
     "data": ["tests/cases"],
     "instance": "dut.u_row0",
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=same_cell", "+test=epoch", "+test=scrub_rate", "+test=table", "+test=stall", "+test=burst", "+test=launch_lock", "+test=resets +seed=1", "+test=ring", "+test=resets +seed=2"]
+    "plusargs": ["+test=workload", "+test=same_cell", "+test=epoch", "+test=scrub_rate", "+test=table", "+test=stall", "+test=burst", "+test=launch_lock", "+test=resets +seed=1", "+test=ring", "+test=resets +seed=2", "+test=drop_saturate"]
   },
   "spec": "doc/spec.rst",
   "model": null,
diff -ru a/designs/sps_top.json b/designs/sps_top.json
--- a/designs/sps_top.json
+++ b/designs/sps_top.json
@@ -39,7 +39,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=same_cell", "+test=epoch", "+test=scrub_rate", "+test=table", "+test=stall", "+test=burst", "+test=launch_lock", "+test=resets +seed=1", "+test=ring", "+test=resets +seed=2"]
+    "plusargs": ["+test=workload", "+test=same_cell", "+test=epoch", "+test=scrub_rate", "+test=table", "+test=stall", "+test=burst", "+test=launch_lock", "+test=resets +seed=1", "+test=ring", "+test=resets +seed=2", "+test=drop_saturate"]
   },
   "spec": "doc/spec.rst",
   "model": "model/sps_model.py",
diff -ru a/tb/sps_tb.sv b/tb/sps_tb.sv
--- a/tb/sps_tb.sv
+++ b/tb/sps_tb.sv
@@ -1203,10 +1203,16 @@
 
     case (test_name)
       "ring", "resets": watchdog_ns = 500000.0;
+      "drop_saturate": watchdog_ns = 600000.0;
       default: watchdog_ns = 300000.0;
     endcase
 
-    run_vectors(test_name);
+    // Play the vector file, except in a run that has none
+    if (test_name == "drop_saturate") begin
+      run_drop_saturate();
+    end else begin
+      run_vectors(test_name);
+    end
 
     case (test_name)
       "ring": begin
@@ -2101,4 +2107,356 @@
     end
   endtask
 
+  // Drop counters driven past their top value
+  localparam logic [7:0] A_POSTED = 8'h14;
+  localparam logic [7:0] A_DROPPED = 8'h15;
+  localparam logic [7:0] A_TDROP = 8'h16;
+  localparam int SKETCH_BITS = 256 * BITMAP_W;
+
+  // Idle before each sample, so that every FIFO has drained and the scrub after an advance
+  // (256 free cycles) has finished. Sixteen queued reports take 128 to 144 cycles to launch, and
+  // longer behind passing reports.
+  localparam int DRAIN_CYCLES = 600;
+
+  // Header gap at which a row reporting alone never queues, since it launches every 8 or 9 cycles
+  localparam int SPACED_GAP = 12;
+
+  localparam longint unsigned COUNT_TOP = 64'hFFFF;
+
+  int drop_step = 0;
+  int sketch_used = 0;
+  bit sketch_epoch = 1'b0;
+  int epochs_made = 0;
+  logic [7:0] rows_enabled = 8'hFF;
+  bit table_full = 1'b0;
+  longint unsigned table_expect = 0;
+  longint unsigned row_expect [8] = '{default: 0};
+  longint unsigned first_sent [8] = '{default: 0};
+  logic [15:0] posted_last [8] = '{default: 16'h0000};
+
+  function automatic longint unsigned saturated(input longint unsigned count);
+    return (count > COUNT_TOP) ? COUNT_TOP : count;
+  endfunction
+
+  function automatic longint unsigned left_below_top(input longint unsigned count);
+    return (count >= COUNT_TOP) ? 0 : COUNT_TOP - count;
+  endfunction
+
+  // Idle with alert_ready low whenever nothing is queued
+  // The fallback of a reset record drives its fields without comparing the alert port.
+  task automatic hold_alerts();
+    stim_push(event_record(EV_FALLBACK_RESET, '0), -1, 1'b0);
+    wait_drained();
+  endtask
+
+  // Clear what the bench expects, as a core reset clears the counters
+  task automatic forget_drops();
+    table_full = 1'b0;
+    table_expect = 0;
+    sketch_used = 0;
+    sketch_epoch = 1'b0;
+    for (int row = 0; row < 8; row++) begin
+      row_expect[row] = 0;
+      first_sent[row] = 0;
+      posted_last[row] = 16'h0000;
+    end
+  endtask
+
+  // Queue headers that each set a new bitmap bit in every row
+  // A key below 256 is its own cell index in every row, so one epoch visits each cell and
+  // position of the sketch once and every header is a first report.
+  task automatic push_new_headers(input int count, input int gap);
+    logic [319:0] r;
+    int index;
+    for (int i = 0; i < count; i++) begin
+      index = sketch_used + i;
+      r = '0;
+      r[319:312] = OP_CYCLE;
+      r[296] = 1'b1;
+      r[271:208] = 64'(index % 256);
+      r[207:80] = destination_at(5'(index / 256), 123'(epochs_made * SKETCH_BITS + index));
+      stim_push(r, -1, 1'b0);
+      if (gap > 0) begin
+        r = '0;
+        r[319:312] = OP_RUN;
+        r[295:272] = 24'(gap);
+        stim_push(r, -1, 1'b0);
+      end
+    end
+    sketch_used += count;
+    for (int row = 0; row < 8; row++) begin
+      if (rows_enabled[row]) begin
+        first_sent[row] += longint'(count);
+      end
+    end
+  endtask
+
+  // Request an epoch advance and wait until the top has made it
+  task automatic advance_epoch();
+    logic [15:0] state;
+    bit done;
+    ring_write(0, A_CMD, 16'h0001);
+    done = 1'b0;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      sample_node(0, "epoch advance");
+      ring_read(0, A_STATE, state);
+      if (state[0] == !sketch_epoch && !state[1]) begin
+        done = 1'b1;
+        break;
+      end
+    end
+    check(done, $sformatf("epoch advance %0d not made within 40 samples, top STATE %04h", epochs_made + 1, state));
+    sketch_epoch = !sketch_epoch;
+    sketch_used = 0;
+    epochs_made++;
+    $display("epoch advance %0d made, edge %0d", epochs_made, cycle);
+  endtask
+
+  // Set the report enable of every row
+  task automatic enable_rows(input logic [7:0] mask);
+    int slot;
+    wait_ring_ready();
+    u_ring.frame_clear();
+    for (int row = 0; row < 8; row++) begin
+      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_CTRL), {15'd0, mask[row]}, slot);
+    end
+    u_ring.burst_run();
+    wait_link_idle("report enables");
+    rows_enabled = mask;
+    $display("report enable %08b (u_row7 to u_row0)", mask);
+  endtask
+
+  // Let the reports drain, sample every node and check the drop counts
+  // Every header is a first report in each enabled row, so a row has dropped its first reports
+  // less those it posted. Once the table holds only marked or carried entries, the table drops
+  // every posted report.
+  task automatic check_drops(input string what, input bit every_posted);
+    int slot;
+    int table_slot;
+    int posted_slot [8];
+    int dropped_slot [8];
+    logic [15:0] posted;
+    logic [15:0] dropped;
+    logic [15:0] table_dropped;
+    longint unsigned posted_step;
+    longint unsigned moved;
+    string rows_read;
+    string rows_want;
+    bit ok;
+
+    wait_drained();
+    wait_cycles(DRAIN_CYCLES);
+    drop_step++;
+
+    // Sample every node, then read the counts
+    wait_ring_ready();
+    u_ring.frame_clear();
+    for (int node = 0; node < 9; node++) begin
+      u_ring.frame_add(command(1'b1, 1'b0, node, A_SAMPLE), 16'h0000, slot);
+    end
+    u_ring.burst_run();
+    u_ring.poll_link(9'h1FF, 16'h0002, 16'h0000, 40, {"sample: ", what}, ok);
+    u_ring.frame_clear();
+    u_ring.frame_add(command(1'b0, 1'b0, 0, A_TDROP), 16'h0000, table_slot);
+    for (int row = 0; row < 8; row++) begin
+      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_POSTED), 16'h0000, posted_slot[row]);
+      u_ring.frame_add(command(1'b0, 1'b0, row + 1, A_DROPPED), 16'h0000, dropped_slot[row]);
+    end
+    u_ring.burst_run();
+
+    // Rows
+    moved = 0;
+    rows_read = "";
+    rows_want = "";
+    for (int row = 0; row < 8; row++) begin
+      posted = u_ring.frame_result[posted_slot[row]];
+      dropped = u_ring.frame_result[dropped_slot[row]];
+      posted_step = longint'(16'(posted - posted_last[row]));
+      if (posted_step > first_sent[row]) begin
+        fail($sformatf("%s: u_row%0d posted %0d reports for %0d first reports", what, row, posted_step, first_sent[row]));
+        posted_step = first_sent[row];
+      end
+      check(!every_posted || posted_step == first_sent[row],
+            $sformatf("%s: u_row%0d posted %0d of %0d first reports, with no FIFO able to fill", what, row, posted_step, first_sent[row]));
+      row_expect[row] += first_sent[row] - posted_step;
+      check(dropped == 16'(saturated(row_expect[row])),
+            $sformatf("%s: u_row%0d DROPPED reads %04h after %0d drops, expected %04h",
+                      what, row, dropped, row_expect[row], 16'(saturated(row_expect[row]))));
+      rows_read = {rows_read, $sformatf(" %04h", dropped)};
+      rows_want = {rows_want, $sformatf(" %0d", row_expect[row])};
+      moved += posted_step;
+      posted_last[row] = posted;
+      first_sent[row] = 0;
+    end
+
+    // Table
+    if (table_full) begin
+      table_expect += moved;
+    end
+    table_dropped = u_ring.frame_result[table_slot];
+    check(table_dropped == 16'(saturated(table_expect)),
+          $sformatf("%s: TDROP reads %04h after %0d drops, expected %04h",
+                    what, table_dropped, table_expect, 16'(saturated(table_expect))));
+    $display("step %0d, %s: TDROP %04h (%0d dropped), DROPPED%s (%s dropped), edge %0d",
+             drop_step, what, table_dropped, table_expect, rows_read, rows_want, cycle);
+  endtask
+
+  // Send headers in the current epoch, advancing first when too few sketch bits are left
+  task automatic drop_headers(input string what, input int count, input int gap, input bit every_posted);
+    if (sketch_used + count > SKETCH_BITS) begin
+      advance_epoch();
+    end
+    push_new_headers(count, gap);
+    check_drops($sformatf("%s, %0d headers", what, count), every_posted);
+  endtask
+
+  // Fill the table with sixteen marked entries, then advance so that they are carried
+  // Keys 0x100 to 0x10F lie in sixteen different cells of every row and set different positions.
+  // With agreement 1 every key is marked when its first report arrives.
+  task automatic fill_table();
+    logic [319:0] r;
+    for (int key = 0; key < 16; key++) begin
+      r = '0;
+      r[319:312] = OP_CYCLE;
+      r[296] = 1'b1;
+      r[271:208] = 64'h100 + 64'(key);
+      r[207:80] = destination_at(5'(key), 123'(key));
+      stim_push(r, -1, 1'b0);
+      r = '0;
+      r[319:312] = OP_RUN;
+      r[295:272] = 24'd20;
+      stim_push(r, -1, 1'b0);
+    end
+    for (int row = 0; row < 8; row++) begin
+      if (rows_enabled[row]) begin
+        first_sent[row] += 16;
+      end
+    end
+    check_drops("sixteen keys into the table", 1'b1);
+    check(alert_valid === 1'b1, "no alert offered with sixteen marked entries and alert_ready low");
+    table_full = 1'b1;
+    advance_epoch();
+  endtask
+
+  // DROPPED of each row and TDROP past FFFF through the ports, then cleared by rst_n
+  // Thresholds of 1 make every new bit a first report, alert_ready held low keeps the table full,
+  // and each epoch gives 8,192 new bits per row. The bench reads every count at each step, with
+  // exact single steps through FFFE and FFFF for TDROP and for one row.
+  task automatic run_drop_saturate();
+    logic [319:0] r;
+    int slot;
+    int count;
+    int target;
+    int steps;
+
+    $display("phase: both resets, agreement 1, threshold 1 in every row, alert_ready low");
+    reset_both("drop counters");
+    hold_alerts();
+    wait_ring_ready();
+    u_ring.frame_clear();
+    u_ring.frame_add(command(1'b1, 1'b0, 0, A_AGREE), 16'h0001, slot);
+    for (int row = 0; row < 8; row++) begin
+      u_ring.frame_add(command(1'b1, 1'b0, row + 1, A_THRESH), 16'h0001, slot);
+    end
+    u_ring.burst_run();
+    wait_link_idle("drop test configuration");
+    forget_drops();
+    check_drops("after both resets", 1'b1);
+
+    $display("phase: table full of marked entries");
+    fill_table();
+
+    $display("phase: whole sketches of back-to-back headers");
+    while (left_below_top(table_expect) > 9000) begin
+      drop_headers("whole sketch", SKETCH_BITS, 0, 1'b0);
+    end
+
+    // Send fewer headers than TDROP has left, allowing for the 16 queued reports of each row
+    $display("phase: TDROP brought close to FFFF");
+    while (left_below_top(table_expect) > 600) begin
+      count = int'(left_below_top(table_expect)) - 300;
+      drop_headers("TDROP approach", (count > SKETCH_BITS) ? SKETCH_BITS : count, 0, 1'b0);
+    end
+
+    // Space the headers so that u_row0 posts every report and the table drops each one
+    $display("phase: TDROP to FFFE, FFFF and past it, one report per header from u_row0 alone");
+    enable_rows(8'h01);
+    drop_headers("TDROP to FFFE", int'(left_below_top(table_expect)) - 1, SPACED_GAP, 1'b1);
+    check(table_expect == 64'hFFFE, $sformatf("TDROP approach ended at %0d drops, not 65534", table_expect));
+    drop_headers("TDROP to FFFF", 1, SPACED_GAP, 1'b1);
+    drop_headers("TDROP one past FFFF", 1, SPACED_GAP, 1'b1);
+    drop_headers("TDROP further past FFFF", 64, SPACED_GAP, 1'b1);
+
+    // Pick u_row0, or else the row with the most drops left
+    target = 0;
+    if (left_below_top(row_expect[0]) < 2) begin
+      for (int row = 1; row < 8; row++) begin
+        if (left_below_top(row_expect[row]) > left_below_top(row_expect[target])) begin
+          target = row;
+        end
+      end
+    end
+    check(left_below_top(row_expect[target]) >= 2,
+          $sformatf("no row has two drops left before FFFF for the single-row approach (u_row%0d at %0d)", target, row_expect[target]));
+
+    // Approach FFFE in one row alone
+    // A burst of n headers after an idle row drops n - 16 reports at most, because the FIFO holds 16.
+    // A burst of 20 drops exactly one: the first report goes straight to the chain, launches follow
+    // after 8 or 9 cycles, and the FIFO is full for the 19th or the 20th report only.
+    $display("phase: DROPPED of u_row%0d to FFFE, FFFF and past it, u_row%0d alone", target, target);
+    enable_rows(8'(1 << target));
+    steps = 0;
+    while (left_below_top(row_expect[target]) > 1 && steps < 40) begin
+      count = int'(left_below_top(row_expect[target])) - 1;
+      count = (count <= 3) ? 20 : count + 16;
+      drop_headers($sformatf("u_row%0d approach", target), (count > SKETCH_BITS) ? SKETCH_BITS : count, 0, 1'b0);
+      steps++;
+    end
+    check(row_expect[target] == 64'hFFFE,
+          $sformatf("u_row%0d approach ended at %0d drops after %0d steps, not 65534", target, row_expect[target], steps));
+    drop_headers($sformatf("u_row%0d to FFFF", target), 20, 0, 1'b0);
+    check(row_expect[target] == 64'hFFFF,
+          $sformatf("u_row%0d reached %0d drops after a burst of 20, not 65535", target, row_expect[target]));
+    drop_headers($sformatf("u_row%0d one past FFFF", target), 20, 0, 1'b0);
+    drop_headers($sformatf("u_row%0d further past FFFF", target), 512, 0, 1'b0);
+
+    $display("phase: every row past FFFF");
+    enable_rows(8'hFF);
+    steps = 0;
+    while (steps < 4) begin
+      count = 0;
+      for (int row = 0; row < 8; row++) begin
+        if (row_expect[row] <= COUNT_TOP) begin
+          count++;
+        end
+      end
+      if (count == 0) begin
+        break;
+      end
+      drop_headers("whole sketch", SKETCH_BITS, 0, 1'b0);
+      steps++;
+    end
+    for (int row = 0; row < 8; row++) begin
+      check(row_expect[row] > COUNT_TOP, $sformatf("u_row%0d reached only %0d drops", row, row_expect[row]));
+    end
+    drop_headers("more drops, every count at FFFF", 2048, 0, 1'b0);
+    $display("drops before rst_n: TDROP %0d, DROPPED u_row0 to u_row7 %0d %0d %0d %0d %0d %0d %0d %0d, %0d epochs",
+             table_expect, row_expect[0], row_expect[1], row_expect[2], row_expect[3],
+             row_expect[4], row_expect[5], row_expect[6], row_expect[7], epochs_made);
+
+    $display("phase: rst_n alone clears the drop counts, which then count again");
+    r = '0;
+    r[319:312] = OP_RESET_CORE;
+    r[311:304] = 8'($urandom_range(16, 240));
+    r[295:272] = 24'(CORE_RESET_CYCLES);
+    vec[VECTOR_DEPTH - 1] = r;
+    reset_record(VECTOR_DEPTH - 1);
+    hold_alerts();
+    wait_link_idle("after rst_n");
+    forget_drops();
+    check_drops("after rst_n", 1'b1);
+    fill_table();
+    drop_headers("counting again after rst_n", 2048, 0, 1'b0);
+  endtask
+
 endmodule
