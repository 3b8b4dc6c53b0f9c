"""Scenario builder: drives the model and writes vector records"""

from . import sps_model as sm
from . import vectors as vx

MASK64 = (1 << 64) - 1

# Hold timing variants: cycles before the first ring access, between
# accesses, after the last one, and between the tries of a poll. The
# first is the fastest the bench could be, the second a slow bench.
HOLD_VARIANTS = ((2, 130, 30, 130), (600, 400, 800, 400))

SNAPSHOT_ADDRS = range(0x11, 0x18)
COUNTER_ADDRS = (0x12, 0x13)


class ScenarioError(Exception):
    pass


class Scenario:
    """Builds one vector file while the model runs alongside."""

    def __init__(self, name, bitmap_w=32, verbose=False, log=print):
        self.name = name
        self.sys = sm.System(bitmap_w)
        self.params = self.sys.params
        self.lines = []
        self.records = 0
        self.open_hold = None
        self.started = False
        self.ended = False
        self.verbose = verbose
        self.log = log
        self.marks = {}
        self.latency = {}
        self.scrub_watch = {}
        self.alert_log = []
        self.figures = []
        self.last_out = (False, 0)
        self.uncertain = False
        self.sections = 0
        self.cycles = 0

    # Output

    def _emit(self, word, comment=None):
        if self.ended:
            raise ScenarioError("record after END")
        self.lines.append([word, comment])
        self.records += 1
        return len(self.lines) - 1

    def text(self):
        out = [vx.HEADER_LINE]
        for word, comment in self.lines:
            if comment:
                out.append("// " + comment)
            out.append(vx.to_hex(word))
        if self.records > vx.MAX_RECORDS:
            raise ScenarioError("%s: %d records, more than %d" % (self.name, self.records, vx.MAX_RECORDS))
        return "\n".join(out) + "\n"

    # Model stepping

    def _edge(self, valid, src, dst, ready):
        sys = self.sys
        out = sys.step(valid, src, dst, ready)
        t = sys.engine.t - 1
        self.cycles += 1
        if out[0] and (not self.last_out[0] or ready):
            self.alert_log.append((t, out[1]))
            if self.verbose:
                self.log("  edge %d alert key %016x mask %02x total %d"
                         % (t, out[1] & MASK64, (out[1] >> 64) & 0xFF, out[1] >> 72))
        self.last_out = out
        for mark, (start, key) in self.marks.items():
            if mark not in self.latency and out[0] and (out[1] & MASK64) == key:
                self.latency[mark] = t - start
        for mark, watch in self.scrub_watch.items():
            if watch["value"] is None:
                done = all(row.scrub_done for row in sys.engine.rows)
                if not done:
                    watch["low"] = True
                elif watch["low"]:
                    watch["value"] = t - watch["start"]
        return out

    def _start_check(self):
        if not self.started:
            raise ScenarioError("a file starts with reset_both")
        self._close_hold()
        if self.sys.resend:
            raise ScenarioError("cycle records after a core reset while the ring holds "
                                "a configuration other than the defaults; hold first")

    def cycle(self, valid, src=0, dst=0, ready=True, mark=0):
        self._start_check()
        if not valid:
            src = dst = 0
        valid = 1 if valid else 0
        ready = 1 if ready else 0
        if mark:
            if mark in self.marks or not 0 < mark < 256:
                raise ScenarioError("mark %d used twice or out of range" % mark)
            self.marks[mark] = (self.sys.engine.t, src)
        out = self._edge(valid, src, dst, ready)
        flags = valid * vx.F_HDR_VALID | ready * vx.F_ALERT_READY | (vx.F_EXP_VALID if out[0] else 0)
        word = vx.header(vx.OP_CYCLE, mark, flags, 0, src, dst, out[1])
        # Join repeated identical cycles into a run
        if not mark and self.lines:
            last = self.lines[-1]
            op = vx.get(last[0], "op")
            same = vx.header(op, 0, flags, 0, src, dst, out[1])
            if last[1] is None and op == vx.OP_CYCLE and vx.get(last[0], "byte1") == 0 \
                    and last[0] == same:
                last[0] = vx.header(vx.OP_RUN, 0, flags, 2, src, dst, out[1])
                return out
            if last[1] is None and op == vx.OP_RUN and vx.get(last[0], "byte1") == 0 \
                    and (last[0] & ~(((1 << 24) - 1) << 272)) == same:
                count = vx.get(last[0], "count")
                if count < (1 << 24) - 1:
                    last[0] = vx.header(vx.OP_RUN, 0, flags, count + 1, src, dst, out[1])
                    return out
        self._emit(word)
        return out

    def idle(self, count):
        """count cycles without headers, no alert expected."""
        self._start_check()
        for _ in range(count):
            out = self._edge(0, 0, 0, 1)
            if out[0]:
                raise ScenarioError("alert during an idle run at edge %d" % (self.sys.engine.t - 1))
        if self.lines and vx.get(self.lines[-1][0], "op") == vx.OP_IDLE and self.lines[-1][1] is None:
            total = vx.get(self.lines[-1][0], "count") + count
            self.lines[-1][0] = vx.header(vx.OP_IDLE, count=total)
        else:
            self._emit(vx.header(vx.OP_IDLE, count=count))

    def wait(self, count, ready=True):
        """count cycles without headers, alerts checked as they come."""
        for _ in range(count):
            self.cycle(0, ready=ready)

    def run(self, count, src, dst, period=0, ready=True):
        """count cycles of one header, without a header every period-th cycle."""
        self._start_check()
        first = None
        for i in range(count):
            valid = 0 if period and i % period == period - 1 else 1
            out = self._edge(valid, src if valid else 0, dst if valid else 0, 1 if ready else 0)
            if first is None:
                first = out
            elif out != first:
                raise ScenarioError("outputs change during a run at edge %d" % (self.sys.engine.t - 1))
        flags = vx.F_HDR_VALID | (vx.F_ALERT_READY if ready else 0) | (vx.F_EXP_VALID if first[0] else 0)
        self._emit(vx.header(vx.OP_RUN, period, flags, count, src, dst, first[1]))

    def drain(self, limit=4000):
        """Idle cycles until the engine is quiet; alerts are taken as they come."""
        self._start_check()
        for _ in range(limit):
            if self.sys.engine.quiet():
                return
            self.cycle(0)
        raise ScenarioError("engine not quiet after %d idle cycles" % limit)

    def section(self, number, text):
        self.sections += 1
        self._emit(vx.section(number), "section %d: %s" % (number, text))
        if self.verbose:
            self.log("section %d: %s" % (number, text))

    # Resets

    def reset_both(self, length=160, phase=128, valid=1, src=0, dst=0, ring_delay=0):
        self._close_hold()
        self.started = True
        self.sys.both_reset()
        self.uncertain = False
        self.last_out = (False, 0)
        flags = (vx.F_HDR_VALID if valid else 0) | vx.F_ALERT_READY
        word = vx.header(vx.OP_RESET_BOTH, phase, flags, length, src if valid else 0,
                         dst if valid else 0, 0)
        word |= vx.pack(ring_delay=ring_delay)
        self._emit(word)

    def reset_core(self, length=160, phase=128, valid=1, src=0, dst=0):
        if not self.started:
            raise ScenarioError("a file starts with reset_both")
        self._close_hold()
        self.sys.core_reset()
        self.uncertain = False
        self.last_out = (False, 0)
        flags = (vx.F_HDR_VALID if valid else 0) | vx.F_ALERT_READY
        self._emit(vx.header(vx.OP_RESET_CORE, phase, flags, length, src if valid else 0,
                             dst if valid else 0, 0))

    # Holds and ring accesses

    def hold(self, valid, src=0, dst=0, ready=True):
        if not self.started:
            raise ScenarioError("a file starts with reset_both")
        self._close_hold()
        out = self.last_out
        if out[0] and ready:
            raise ScenarioError("hold with alert_ready high while an alert is offered")
        if not valid:
            src = dst = 0
        flags = (vx.F_HDR_VALID if valid else 0) | (vx.F_ALERT_READY if ready else 0) \
            | (vx.F_EXP_VALID if out[0] else 0)
        index = self._emit(vx.header(vx.OP_HOLD, 0, flags, 0, src, dst, out[1]))
        self.open_hold = {"start": self.sys.clone(), "filler": (1 if valid else 0, src, dst, 1 if ready else 0),
                     "out": out, "events": [], "index": index}

    def _event(self, event):
        if self.open_hold is None:
            raise ScenarioError("%s outside a hold" % event["kind"])
        event["index"] = self._emit(0)
        self.open_hold["events"].append(event)

    def ring_write(self, node, addr, data, wait=True, preset=False):
        self._event({"kind": "write", "node": node, "addr": addr, "data": data,
                     "wait": wait and node < sm.NODES and not preset, "preset": preset})

    def ring_check(self, node, addr, expect=None, mask=0xFFFF, sample=False, data=0, preset=False):
        self._event({"kind": "check", "node": node, "addr": addr, "expect": expect, "mask": mask,
                     "sample": sample, "data": data, "preset": preset})

    def ring_poll(self, node, addr, expect, mask=0xFFFF, sample=False, limit=200):
        self._event({"kind": "poll", "node": node, "addr": addr, "expect": expect, "mask": mask,
                     "sample": sample, "limit": limit})

    def reset_ring(self, length=8, phase=128):
        self._event({"kind": "reset_ring", "length": length, "phase": phase})

    def sweep(self, kind, node, addr, data, count=40):
        self._event({"kind": "sweep", "type": kind, "node": node, "addr": addr, "data": data,
                     "count": count})

    def rate_base(self):
        self._event({"kind": "rate_base"})

    def rate(self, count, name="header_rate"):
        self._event({"kind": "rate", "count": count, "name": name})

    def _filler(self, sys, cycles, hold):
        valid, src, dst, ready = hold["filler"]
        for _ in range(cycles):
            out = sys.step(valid, src, dst, ready)
            if out != hold["out"]:
                raise ScenarioError("%s: alert output changes during a hold (record %d)"
                                    % (self.name, hold["index"]))

    def _play_hold(self, hold, variant):
        first, between, last, poll_gap = variant
        sys = hold["start"].clone()
        results = []
        sampled = set()
        # Nodes whose transfer after a reset the hold has not yet waited for
        unsettled = set()
        if sys.resend:
            sys.transfer()
            unsettled = set(range(sm.NODES))
        self._filler(sys, first, hold)
        for number, event in enumerate(hold["events"]):
            if number:
                self._filler(sys, between, hold)
            kind = event["kind"]
            node = event.get("node", 0)
            if kind == "write":
                if event["preset"]:
                    done = 1
                else:
                    done = sys.write(node, event["addr"], event["data"])
                    if event["addr"] == sm.A_SAMPLE:
                        sampled.add(node)
                    if event["wait"]:
                        unsettled.discard(node)
                results.append((done,))
            elif kind in ("check", "poll"):
                tries = 0
                while True:
                    tries += 1
                    if event["sample"] and node < sm.NODES:
                        sys.sample(node)
                        sampled.add(node)
                    if event["preset"] if kind == "check" else False:
                        done, value = 1, event["data"]
                    else:
                        done, value = sys.read(node, event["addr"], event.get("data", 0))
                    if (node < sm.NODES and event["addr"] in SNAPSHOT_ADDRS and node not in sampled
                            and sys.snap[node] is not None and not event.get("preset")):
                        raise ScenarioError("%s: snapshot read of node %d without a sample in the hold"
                                            % (self.name, node))
                    if kind == "check":
                        break
                    if (value & event["mask"]) == (event["expect"] & event["mask"]):
                        break
                    if tries >= event["limit"]:
                        raise ScenarioError("%s: poll of node %d address %02x never met (record %d)"
                                            % (self.name, node, event["addr"], event["index"]))
                    self._filler(sys, poll_gap, hold)
                if kind == "poll" and event["addr"] == sm.A_LINK and event["mask"] & 0x9 == 0x9 \
                        and event["expect"] & 0x9 == 0x8:
                    unsettled.discard(node)
                if kind == "check" and event["addr"] in COUNTER_ADDRS and node < sm.NODES \
                        and event["mask"] and self.uncertain and not event.get("preset"):
                    raise ScenarioError("%s: counter read after a hold with headers; mask it"
                                        % self.name)
                results.append((done, value & event["mask"] if kind == "check" else 0))
            elif kind == "reset_ring":
                sys.ring_reset()
                sampled = set()
                unsettled = set(range(sm.NODES))
                results.append(())
            elif kind == "sweep":
                sys.write(event["node"], event["addr"], event["data"])
                if event["type"] == vx.SWEEP_CORE:
                    sys.core_reset()
                    sys.transfer()
                else:
                    sys.ring_reset()
                sampled = set()
                unsettled = set(range(sm.NODES))
                ring_value = sys.read(event["node"], event["addr"])[1]
                results.append((ring_value, self._core_value(sys, event["node"], event["addr"])))
            elif kind in ("rate_base", "rate"):
                if hold["filler"][0]:
                    raise ScenarioError("%s: header rate read in a hold with headers" % self.name)
                applied = [row.applied for row in sys.engine.rows]
                for node_id in range(1, sm.NODES):
                    sys.sample(node_id)
                    sampled.add(node_id)
                if kind == "rate_base":
                    sys.rate_base = applied
                    results.append(())
                else:
                    least = min(a - b for a, b in zip(applied, sys.rate_base))
                    results.append((round(1000 * least / event["count"]),))
        if unsettled:
            raise ScenarioError("%s: the hold at record %d ends before the transfers after a reset;"
                                " poll LINK of nodes %s" % (self.name, hold["index"], sorted(unsettled)))
        self._filler(sys, last, hold)
        return sys, results

    def _core_value(self, sys, node, addr):
        engine = sys.engine
        if node == sm.TOP_NODE:
            return engine.agree if addr == sm.A_AGREE else engine.hdr_enable
        row = engine.rows[node - 1]
        return row.threshold if addr == sm.A_THRESH else row.report_enable

    def _close_hold(self):
        hold = self.open_hold
        if hold is None:
            return
        self.open_hold = None
        with_counters = not hold["filler"][0]
        outcomes = []
        for variant in HOLD_VARIANTS:
            sys, results = self._play_hold(hold, variant)
            outcomes.append((sys, results, sys.state(with_counters)))
        base = outcomes[0]
        for other in outcomes[1:]:
            if other[1] != base[1]:
                raise ScenarioError("%s: ring results of the hold at record %d depend on its timing:"
                                    " %r against %r" % (self.name, hold["index"], base[1], other[1]))
            if other[2] != base[2]:
                raise ScenarioError("%s: state after the hold at record %d depends on its timing"
                                    % (self.name, hold["index"]))
        self.sys = base[0]
        if hold["filler"][0]:
            self.uncertain = True
        if any(event["kind"] == "sweep" and event["type"] == vx.SWEEP_CORE for event in hold["events"]):
            self.uncertain = bool(hold["filler"][0])
        # Fill the ring records now that their results are known
        for event, result in zip(hold["events"], base[1]):
            self.lines[event["index"]][0] = self._ring_word(event, result)
            if event["kind"] == "rate":
                self.figures.append((event["name"], result[0] / 1000.0))
        self.last_out = hold["out"]

    def _ring_word(self, event, result):
        kind = event["kind"]
        node = event.get("node", 0)
        if kind == "write":
            flags = (vx.R_WAIT if event["wait"] else 0) | (vx.R_DONE if result[0] else 0) \
                | (vx.R_PRESET if event["preset"] else 0)
            return vx.ring(vx.OP_RING_WRITE, node, flags, event["addr"], event["data"])
        if kind == "check":
            done, value = result
            if event["expect"] is not None and (event["expect"] & event["mask"]) != value:
                raise ScenarioError("%s: node %d address %02x reads %04x, the scenario expects %04x"
                                    % (self.name, node, event["addr"], value, event["expect"]))
            flags = (vx.R_SAMPLE if event["sample"] else 0) | (vx.R_DONE if done else 0) \
                | (vx.R_PRESET if event["preset"] else 0)
            return vx.ring(vx.OP_RING_CHECK, node, flags, event["addr"], event["data"], value,
                           event["mask"])
        if kind == "poll":
            flags = vx.R_SAMPLE if event["sample"] else 0
            done = 1 if node < sm.NODES else 0
            flags |= vx.R_DONE if done else 0
            return vx.ring(vx.OP_RING_POLL, node, flags, event["addr"], 0,
                           event["expect"] & event["mask"], event["mask"], event["limit"])
        if kind == "reset_ring":
            return vx.header(vx.OP_RESET_RING, event["phase"], 0, event["length"])
        if kind == "sweep":
            return vx.sweep(event["type"], event["node"], event["addr"], event["data"],
                            result[0], result[1], event["count"])
        if kind == "rate_base":
            return vx.figure(vx.FIG_RATE_BASE, vx.FIGURE_CODES["header_rate"])
        if kind == "rate":
            return vx.figure(vx.FIG_RATE, vx.FIGURE_CODES[event["name"]], count=event["count"],
                             expect=result[0])
        raise ScenarioError("unknown event %s" % kind)

    # Figures

    def scrub_mark(self, mark):
        """Starts the scrub figure at the last cycle record, which must carry mark."""
        start, _ = self.marks[mark]
        self.scrub_watch[mark] = {"start": start, "low": False, "value": None}

    def figure_latency(self, name, mark_lo, mark_hi):
        values = []
        for mark in range(mark_lo, mark_hi + 1):
            if mark not in self.latency:
                raise ScenarioError("%s: mark %d has not stopped" % (self.name, mark))
            values.append(self.latency[mark])
        value = max(values)
        self._emit(vx.figure(vx.FIG_LATENCY, vx.FIGURE_CODES[name], mark_lo, mark_hi, 0, value))
        self.figures.append((name, value))
        return value

    def figure_scrub(self, mark):
        value = self.scrub_watch[mark]["value"]
        if value is None:
            raise ScenarioError("%s: scrub of mark %d not finished" % (self.name, mark))
        self._emit(vx.figure(vx.FIG_SCRUB, vx.FIGURE_CODES["scrub_cycles"], mark, mark, 0, value))
        self.figures.append(("scrub_cycles", value))
        return value

    def end(self):
        self._close_hold()
        self._emit(vx.end(self.records))
        self.ended = True
