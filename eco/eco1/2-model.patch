diff -ruN a/model/sps_model.py b/model/sps_model.py
--- a/model/sps_model.py
+++ b/model/sps_model.py
@@ -33,6 +33,9 @@
 # without the entry that leaves at the same edge.
 FIFO_COUNT_BEFORE_POP = True
 
+# Drop counters stop here until a reset
+DROP_LIMIT = 0xFFFF
+
 # Configuration defaults
 DEFAULT_THRESHOLD = 16
 DEFAULT_REPORT_ENABLE = 1
@@ -283,7 +286,7 @@
                         self.fifo.append(report[1:])
                         self.posted = (self.posted + 1) & 0xFFFF
                     else:
-                        self.dropped = (self.dropped + 1) & 0xFFFF
+                        self.dropped = min(self.dropped + 1, DROP_LIMIT)
                 elif count == 0:
                     self.fifo.append(report[1:])
                     self.posted = (self.posted + 1) & 0xFFFF
@@ -425,7 +428,7 @@
                 return
         choice = self._choose_entry()
         if choice is None:
-            self.table_drops = (self.table_drops + 1) & 0xFFFF
+            self.table_drops = min(self.table_drops + 1, DROP_LIMIT)
             self._note("table drop key %016x row %d" % (key, row))
             return
         if table[choice][0] != FREE:
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -635,6 +635,198 @@
     assert states(engine)[0] == sm.FREE
 
 
+# Status counters
+
+def run_row_edges(rows, t, relays, passing):
+    for relay in relays:
+        for row in rows:
+            row.edge(t, relay, passing)
+        t += 1
+    return t
+
+
+ROW_IDLE = (False, 0, 0, 0)
+
+
+def first_reports(keys):
+    return [(True, 0, 0, key) for key in keys] + [ROW_IDLE] * 8
+
+
+def check_row_counters():
+    s = sm.System(32)
+    s.write(1, sm.A_THRESH, 1)
+    row = s.engine.rows[0]
+    twin = sm.Row(0, s.params)
+    twin.threshold = 1
+    passing = (7, 1, 1)
+
+    # Start three drops short of the top and one count short of a wrap
+    row.dropped = 0xFFFD
+    row.posted = 0xFFFF
+    row.applied = 0xFFFFFFFF
+    seen = set()
+    t = 0
+    for key in range(40):
+        t = run_row_edges([row, twin], t, [(True, 0, 0, key)], passing)
+        seen.add(row.dropped)
+    t = run_row_edges([row, twin], t, [ROW_IDLE] * 8, passing)
+    assert twin.dropped == 24
+    assert row.dropped == 0xFFFF and seen >= {0xFFFE, 0xFFFF}, "DROPPED holds"
+    assert (twin.posted, row.posted) == (16, 15), "POSTED wraps"
+    assert row.applied == 39, "APPLIED wraps"
+
+    # Drop forty more with the FIFO full
+    t = run_row_edges([row, twin], t, first_reports(range(40, 80)), passing)
+    assert twin.dropped == 64
+    assert row.dropped == 0xFFFF, "DROPPED holds"
+
+    # Read the snapshot, then reset the ring alone and the core
+    s.write(1, sm.A_SAMPLE, 1)
+    assert s.read(1, sm.A_DROPPED) == (1, 0xFFFF), "DROPPED holds"
+    assert s.read(1, sm.A_POSTED) == (1, 15), "POSTED wraps"
+    assert s.read(1, sm.A_APPLIED_LO) == (1, 79), "APPLIED wraps"
+    s.ring_reset()
+    s.write(1, sm.A_SAMPLE, 1)
+    assert s.read(1, sm.A_DROPPED) == (1, 0xFFFF), "DROPPED holds"
+    s.core_reset()
+    s.write(1, sm.A_SAMPLE, 1)
+    assert s.read(1, sm.A_DROPPED) == (1, 0), "DROPPED cleared by reset"
+
+    # Count again from zero
+    s.write(1, sm.A_THRESH, 1)
+    run_row_edges([row], t, first_reports(range(40)), passing)
+    assert (row.posted, row.dropped) == (16, 24), "DROPPED cleared by reset"
+
+
+def table_drops_logged(engine):
+    return sum(1 for _, text in engine.log if text.startswith("table drop"))
+
+
+def check_top_counters():
+    s = sm.System(32)
+    s.write(sm.TOP_NODE, sm.A_AGREE, 1)
+    engine = s.engine
+    engine.log = []
+
+    # Start three drops short of the top and one count short of a wrap
+    engine.table_drops = 0xFFFD
+    engine.replaced = 0xFFFF
+    engine.alerts_taken = 0xFFFF
+    engine.epochs = 0xFFFF
+    engine.headers = 0xFFFFFFFF
+
+    # Fill the table with marked keys, then drop twelve new ones
+    for key in range(16):
+        engine._apply_report((0, 16, 100 + key))
+    seen = []
+    for key in range(12):
+        engine._apply_report((0, 16, 200 + key))
+        seen.append(engine.table_drops)
+    assert table_drops_logged(engine) == 12
+    assert seen == [0xFFFE] + [0xFFFF] * 11, "TDROP holds"
+
+    # Take one alert and replace its taken entry
+    engine.step(0, 0, 0, 1)
+    engine.step(0, 0, 0, 1)
+    assert engine.alerts_taken == 0, "ALERTS wraps"
+    engine._apply_report((0, 16, 300))
+    assert engine.replaced == 0, "REPLACED wraps"
+
+    # Advance the epoch with one header
+    s.write(sm.TOP_NODE, sm.A_CMD, 1)
+    engine.step(1, 0x55, dest_at(3), 0)
+    for _ in range(8):
+        engine.step(0, 0, 0, 0)
+    assert engine.epochs == 0, "EPOCHS wraps"
+    assert engine.headers == 0, "HDR wraps"
+
+    # Drop more with every entry carried
+    for key in range(4):
+        engine._apply_report((0, 16, 400 + key))
+    assert table_drops_logged(engine) == 16
+    assert engine.table_drops == 0xFFFF, "TDROP holds"
+
+    # Read the snapshot, then reset the ring alone and the core
+    s.write(sm.TOP_NODE, sm.A_SAMPLE, 1)
+    assert s.read(sm.TOP_NODE, sm.A_TDROP) == (1, 0xFFFF), "TDROP holds"
+    for addr, name in ((sm.A_REPLACED, "REPLACED"), (sm.A_ALERTS, "ALERTS"), (sm.A_EPOCHS, "EPOCHS"),
+                       (sm.A_HDR_LO, "HDR"), (sm.A_HDR_HI, "HDR")):
+        assert s.read(sm.TOP_NODE, addr) == (1, 0), "%s wraps" % name
+    s.ring_reset()
+    s.write(sm.TOP_NODE, sm.A_SAMPLE, 1)
+    assert s.read(sm.TOP_NODE, sm.A_TDROP) == (1, 0xFFFF), "TDROP holds"
+    s.core_reset()
+    s.write(sm.TOP_NODE, sm.A_SAMPLE, 1)
+    assert s.read(sm.TOP_NODE, sm.A_TDROP) == (1, 0), "TDROP cleared by reset"
+
+    # Count again from zero
+    s.write(sm.TOP_NODE, sm.A_AGREE, 1)
+    for key in range(17):
+        engine._apply_report((0, 16, 500 + key))
+    assert engine.table_drops == 1, "TDROP cleared by reset"
+
+
+def test_row_drop_count_holds_at_top_until_reset():
+    check_row_counters()
+
+
+def test_table_drop_count_holds_at_top_until_reset():
+    check_top_counters()
+
+
+def holding(method, counter, limit):
+    """Method with counter held at limit instead of wrapping."""
+    def mutant(self, *args):
+        before = getattr(self, counter)
+        result = method(self, *args)
+        if getattr(self, counter) < before:
+            setattr(self, counter, limit)
+        return result
+    return mutant
+
+
+def keeping(method, counter):
+    """Reset that leaves counter as it was."""
+    def mutant(self):
+        kept = getattr(self, counter, 0)
+        method(self)
+        setattr(self, counter, kept)
+    return mutant
+
+
+ROW_MUTANTS = {
+    "posted_holds": ("edge", holding(sm.Row.edge, "posted", 0xFFFF), "POSTED wraps"),
+    "applied_holds": ("edge", holding(sm.Row.edge, "applied", 0xFFFFFFFF), "APPLIED wraps"),
+    "reset_keeps_dropped": ("reset", keeping(sm.Row.reset, "dropped"), "DROPPED cleared"),
+}
+
+TOP_MUTANTS = {
+    "replaced_holds": ("_apply_report", holding(sm.Engine._apply_report, "replaced", 0xFFFF),
+                       "REPLACED wraps"),
+    "alerts_hold": ("step", holding(sm.Engine.step, "alerts_taken", 0xFFFF), "ALERTS wraps"),
+    "epochs_hold": ("step", holding(sm.Engine.step, "epochs", 0xFFFF), "EPOCHS wraps"),
+    "headers_hold": ("step", holding(sm.Engine.step, "headers", 0xFFFFFFFF), "HDR wraps"),
+    "reset_keeps_table_drops": ("reset", keeping(sm.Engine.reset, "table_drops"), "TDROP cleared"),
+}
+
+
+# Each mutant must be caught by its own assertion, not by an earlier one on a drop counter
+@pytest.mark.parametrize("mutant", sorted(ROW_MUTANTS))
+def test_row_counter_check_fails_on_mutants(monkeypatch, mutant):
+    name, method, message = ROW_MUTANTS[mutant]
+    monkeypatch.setattr(sm.Row, name, method)
+    with pytest.raises(AssertionError, match=message):
+        check_row_counters()
+
+
+@pytest.mark.parametrize("mutant", sorted(TOP_MUTANTS))
+def test_top_counter_check_fails_on_mutants(monkeypatch, mutant):
+    name, method, message = TOP_MUTANTS[mutant]
+    monkeypatch.setattr(sm.Engine, name, method)
+    with pytest.raises(AssertionError, match=message):
+        check_top_counters()
+
+
 # Scenario builder and vector files
 
 def test_record_fields_round_trip():
