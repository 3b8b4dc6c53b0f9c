"""Generator of the bench vectors in tests/cases"""

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import sps_model as sm  # noqa: E402
from model import vectors as vx  # noqa: E402
from model.scenario import Scenario, ScenarioError  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
PERIOD = 120


class Keys:
    """Source keys whose cells no other key in use shares, in any row."""

    def __init__(self, rng):
        self.rng = rng
        self.used = [set() for _ in range(sm.ROWS)]

    def cells(self, key):
        return [sm.key_index(key, r) for r in range(sm.ROWS)]

    def free(self, key):
        return all(cell not in self.used[r] for r, cell in enumerate(self.cells(key)))

    def reserve(self, key):
        if not self.free(key):
            raise ScenarioError("key %016x shares a cell with a key in use" % key)
        for r, cell in enumerate(self.cells(key)):
            self.used[r].add(cell)
        return key

    def fresh(self):
        while True:
            key = self.rng.getrandbits(64)
            if self.free(key):
                return self.reserve(key)

    def clear(self):
        self.used = [set() for _ in range(sm.ROWS)]


class Dests:
    """Destinations that hash to a chosen bitmap position."""

    def __init__(self, rng, params):
        self.rng = rng
        self.params = params

    def at(self, pos):
        value = self.rng.getrandbits(128)
        return value ^ sm.poly_mod(value, self.params.dest_poly) ^ pos

    def any(self):
        return self.rng.getrandbits(128)


def filler_pair(keys, dests):
    """A filler header: one key, one destination, so its cells stay at total 1."""
    return keys.fresh(), dests.at(0)


def send(s, key, dests, positions, gap=0, ready=True):
    """One header of key for each position, gap idle cycles between them."""
    for number, pos in enumerate(positions):
        if number and gap:
            for _ in range(gap):
                s.cycle(0, ready=ready)
        s.cycle(1, key, dests.at(pos), ready=ready)


def advance_now(s, poll_limit=400):
    """Epoch advance in an idle hold, waiting until every row is scrubbed."""
    epoch = s.sys.engine.epoch
    s.hold(0)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, (epoch ^ 1) | 4, 0x7, sample=True, limit=poll_limit)


def settle_all(s):
    """Wait until every node shows the core out of reset and no transfer running."""
    for node in range(sm.NODES):
        s.ring_poll(node, sm.A_LINK, sm.LINK_OUT_OF_RESET, 0x000F)


def write_config(s, settings, valid=0, src=0, dst=0, ready=True):
    s.hold(valid, src, dst, ready)
    for node, addr, value in settings:
        s.ring_write(node, addr, value)


def all_rows(addr, value):
    return [(1 + r, addr, value) for r in range(sm.ROWS)]


# Scenarios


def workload(bitmap_w=32, verbose=False):
    s = Scenario("workload", bitmap_w, verbose)
    rng = random.Random(0x5eed01)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "sustained traffic, 119 headers per 120 cycles, light sources and superspreaders")
    light = []
    for _ in range(900):
        key = rng.getrandbits(64)
        flows = [rng.getrandbits(128) for _ in range(rng.choice((1, 1, 1, 2, 2, 3, 4)))]
        light.append((key, flows))
    heavy = [rng.getrandbits(64) for _ in range(5)]
    heavy_flows = {key: [] for key in heavy}
    for cycle in range(80 * PERIOD):
        ready = not (cycle % 2000 >= 1500 and cycle % 2000 < 1560)
        if cycle % PERIOD == PERIOD - 1:
            s.cycle(0, ready=ready)
            continue
        if rng.random() < 0.12:
            key = rng.choice(heavy)
            flows = heavy_flows[key]
            if not flows or rng.random() < 0.6:
                flows.append(rng.getrandbits(128))
            s.cycle(1, key, rng.choice(flows), ready=ready)
        else:
            key, flows = rng.choice(light)
            s.cycle(1, key, rng.choice(flows), ready=ready)
    s.drain()

    s.section(2, "directed latency: one source crosses in every row, agreement 1 to 8")
    advance_now(s)
    for agree in range(1, 9):
        write_config(s, [(sm.TOP_NODE, sm.A_AGREE, agree)])
        key = keys.fresh()
        send(s, key, dests, range(15))
        s.drain()
        s.cycle(1, key, dests.at(15), mark=agree)
        s.drain()
    s.figure_latency("alert_latency_cycles", 1, 8)

    s.section(3, "back-to-back headers for the header rate")
    write_config(s, [(sm.TOP_NODE, sm.A_AGREE, 4)])
    s.rate_base()
    spreaders = [keys.fresh() for _ in range(3)]
    count = 2000
    for _ in range(count):
        if rng.random() < 0.05:
            s.cycle(1, rng.choice(spreaders), dests.any())
        else:
            key, flows = rng.choice(light)
            s.cycle(1, key, rng.choice(flows))
    s.drain()
    s.hold(0)
    s.rate(count)
    for r in range(sm.ROWS):
        s.ring_check(1 + r, sm.A_POSTED, sample=True)
        s.ring_check(1 + r, sm.A_DROPPED)

    s.section(4, "contended latency: two sources cross on consecutive headers")
    advance_now(s)
    keys.clear()
    first, second = keys.fresh(), keys.fresh()
    send(s, first, dests, range(15))
    send(s, second, dests, range(15))
    s.drain()
    s.cycle(1, first, dests.at(15), mark=9)
    s.cycle(1, second, dests.at(15), mark=10)
    s.drain()
    s.figure_latency("contended_latency_cycles", 9, 10)

    s.section(5, "status at the end")
    s.hold(0)
    for addr in (sm.A_STATE, sm.A_ALERTS, sm.A_REPLACED, sm.A_TDROP, sm.A_EPOCHS):
        s.ring_check(sm.TOP_NODE, addr, sample=(addr == sm.A_STATE))
    s.end()
    return s


def clmul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def shared_pair(keys, rng, row):
    """Two keys with one cell in row and distinct cells in every other row."""
    while True:
        first = rng.getrandbits(64)
        second = first ^ (clmul(sm.ROW_POLYS[row], rng.getrandbits(55)) & ((1 << 64) - 1))
        if second == first or not keys.free(first) or not keys.free(second):
            continue
        cells = [(sm.key_index(first, r), sm.key_index(second, r)) for r in range(sm.ROWS)]
        if any(a == b for r, (a, b) in enumerate(cells) if r != row):
            continue
        keys.reserve(first)
        for r, (a, b) in enumerate(cells):
            if r != row:
                keys.used[r].add(b)
        return first, second


def status_checks(s, rows=True, top=True, counters=True):
    """Sample and read every status register."""
    if top:
        s.ring_check(sm.TOP_NODE, sm.A_STATE, sample=True)
        addrs = (sm.A_HDR_LO, sm.A_HDR_HI) if counters else ()
        for addr in addrs + (sm.A_ALERTS, sm.A_REPLACED, sm.A_TDROP, sm.A_EPOCHS):
            s.ring_check(sm.TOP_NODE, addr)
    if rows:
        for r in range(sm.ROWS):
            s.ring_check(1 + r, sm.A_STATE, sample=True)
            addrs = (sm.A_APPLIED_LO, sm.A_APPLIED_HI) if counters else ()
            for addr in addrs + (sm.A_POSTED, sm.A_DROPPED):
                s.ring_check(1 + r, addr)


def same_cell(bitmap_w=32, verbose=False):
    s = Scenario("same_cell", bitmap_w, verbose)
    rng = random.Random(0x5eed02)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "one key on one cell at gaps 0 to 4, new and repeated destinations")
    write_config(s, [(sm.TOP_NODE, sm.A_AGREE, 8)] + all_rows(sm.A_THRESH, 5))
    pattern = [0, 1, 1, 2, 0, 3, 4, 4, 5, 6, 6, 6, 7]
    for gap in range(5):
        key = keys.fresh()
        send(s, key, dests, pattern, gap)
        s.drain()
        s.hold(0)
        status_checks(s, top=False)

    s.section(2, "same destination on consecutive headers, then a new one at each gap")
    for gap in range(5):
        key = keys.fresh()
        send(s, key, dests, [9, 9, 9, 10, 10, 11, 12, 9, 13, 14], gap)
        s.drain()

    s.section(3, "two keys sharing one cell in row 2, interleaved at gaps 0 to 4")
    write_config(s, all_rows(sm.A_THRESH, 4))
    for gap in range(5):
        first, second = shared_pair(keys, rng, 2)
        order = [(first, 0), (second, 8), (first, 1), (second, 9), (first, 2), (first, 3),
                 (second, 10), (first, 4), (first, 2), (second, 8)]
        for number, (key, pos) in enumerate(order):
            if number:
                for _ in range(gap):
                    s.cycle(0)
            s.cycle(1, key, dests.at(pos))
        s.drain()
        s.hold(0)
        status_checks(s, top=False)

    s.section(4, "threshold 1 and agreement 1: every hit reports")
    write_config(s, [(sm.TOP_NODE, sm.A_AGREE, 1)] + all_rows(sm.A_THRESH, 1))
    for gap in range(5):
        key = keys.fresh()
        send(s, key, dests, [3, 3, 4, 3, 5, 5], gap)
        s.drain()
    s.hold(0)
    status_checks(s)
    s.end()
    return s


def table(bitmap_w=32, verbose=False):
    s = Scenario("table", bitmap_w, verbose)
    rng = random.Random(0x5eed05)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "keys 0 to 31 cross in turn with agreement 8 and threshold 8")
    write_config(s, [(sm.TOP_NODE, sm.A_AGREE, 8)] + all_rows(sm.A_THRESH, 8))
    for key in range(32):
        keys.reserve(key)
        send(s, key, dests, range(7))
    s.drain()
    first = len(s.alert_log)
    for key in range(32):
        s.cycle(1, key, dests.at(7))
        s.wait(40)
    s.drain()
    alerted = [data & ((1 << 64) - 1) for _, data in s.alert_log[first:]]
    if sorted(alerted) != list(range(32)):
        raise ScenarioError("table: keys 0 to 31 do not alert once each: %r" % alerted)
    s.hold(0)
    status_checks(s, rows=False)

    s.section(2, "X, Y and Z cross on consecutive headers with 16 taken entries, agreement 4")
    write_config(s, [(sm.TOP_NODE, sm.A_AGREE, 4)])
    trio = [keys.fresh() for _ in range(3)]
    for key in trio:
        send(s, key, dests, range(7))
    s.drain()
    first = len(s.alert_log)
    for key in trio:
        s.cycle(1, key, dests.at(7))
    s.drain()
    alerted = sorted(data & ((1 << 64) - 1) for _, data in s.alert_log[first:])
    if alerted != sorted(trio):
        raise ScenarioError("table: X, Y and Z do not all alert")
    s.hold(0)
    status_checks(s, rows=False)

    s.section(3, "table full of marked entries, a seventeenth key dropped, then sent again")
    group = [keys.fresh() for _ in range(17)]
    for key in group:
        send(s, key, dests, range(7))
    s.drain()
    for key in group[:16]:
        s.cycle(1, key, dests.at(7), ready=False)
        for _ in range(12):
            s.cycle(0, ready=False)
    s.cycle(1, group[16], dests.at(7), ready=False)
    for _ in range(60):
        s.cycle(0, ready=False)
    s.hold(0, ready=False)
    s.ring_check(sm.TOP_NODE, sm.A_TDROP, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_REPLACED)
    s.ring_check(sm.TOP_NODE, sm.A_ALERTS)
    for _ in range(40):
        s.cycle(0, ready=True)
    s.drain()
    first = len(s.alert_log)
    s.cycle(1, group[16], dests.at(3))
    s.drain()
    if [data & ((1 << 64) - 1) for _, data in s.alert_log[first:]] != [group[16]]:
        raise ScenarioError("table: the dropped key does not alert when sent again")
    s.hold(0)
    status_checks(s)
    s.end()
    return s


def stall(bitmap_w=32, verbose=False):
    s = Scenario("stall", bitmap_w, verbose)
    rng = random.Random(0x5eed06)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "alert_ready low for 2,000 cycles, 15 sources agree, two interleaved sources")
    # Thresholds differ by row, so the two sources report from one row at a time
    thresholds = [16 + 2 * ((5 * r) % 8) for r in range(sm.ROWS)]
    write_config(s, [(1 + r, sm.A_THRESH, thresholds[r]) for r in range(sm.ROWS)])
    width = s.params.bitmap_w
    sources = [keys.fresh() for _ in range(15)]
    extra = [keys.fresh(), keys.fresh()]
    for key in sources + extra:
        send(s, key, dests, range(15))
    s.drain()
    positions = {key: 15 for key in extra}
    turn = 0
    start = s.sys.engine.t
    for key in sources:
        send(s, key, dests, range(15, width), ready=False)

    def extra_header(ready, ceiling):
        nonlocal turn
        key = extra[turn % 2]
        turn += 1
        pos = positions[key]
        if pos < ceiling:
            positions[key] = pos + 1
        else:
            pos = rng.randrange(ceiling)
        s.cycle(1, key, dests.at(pos), ready=ready)

    # Keep the two sources below the fourth-lowest threshold during the stall.
    # Each then reports from three rows only and never reaches agreement, so
    # the two evict each other whatever order the rows' launches take.
    ceiling = sorted(thresholds)[sm.DEFAULT_AGREE - 1] - 1
    replaced = s.sys.engine.replaced
    while s.sys.engine.t - start < 2000:
        extra_header(False, ceiling)
    if s.sys.engine.replaced - replaced < 100:
        raise ScenarioError("stall: the two sources do not evict each other")
    for _ in range(400):
        extra_header(True, width)
        s.wait(1)
    s.drain()
    alerted = set(data & ((1 << 64) - 1) for _, data in s.alert_log)
    if not set(sources + extra) <= alerted:
        raise ScenarioError("stall: not every source alerts")
    s.hold(0)
    status_checks(s)

    s.section(2, "threshold lowered mid-epoch, then a header that sets no new bit")
    late = [keys.fresh() for _ in range(3)]
    for key in late:
        send(s, key, dests, range(12))
    s.drain()
    write_config(s, all_rows(sm.A_THRESH, 10))
    first = len(s.alert_log)
    for key in late:
        s.cycle(1, key, dests.at(5))
        s.wait(30)
    s.drain()
    if sorted(data & ((1 << 64) - 1) for _, data in s.alert_log[first:]) != sorted(late):
        raise ScenarioError("stall: a lowered threshold does not give the alerts")
    s.hold(0)
    status_checks(s)
    s.end()
    return s


def burst(bitmap_w=32, verbose=False):
    s = Scenario("burst", bitmap_w, verbose)
    rng = random.Random(0x5eed07)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    width = s.params.bitmap_w
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "keys 0 to 15 cross on consecutive headers")
    for key in range(16):
        keys.reserve(key)
        send(s, key, dests, range(15))
    s.drain()
    first = len(s.alert_log)
    for key in range(16):
        s.cycle(1, key, dests.at(15))
    s.drain()
    alerted = sorted(data & ((1 << 64) - 1) for _, data in s.alert_log[first:])
    if alerted != list(range(16)):
        raise ScenarioError("burst: keys 0 to 15 do not alert once each")
    if any(row.dropped for row in s.sys.engine.rows):
        raise ScenarioError("burst: reports dropped")
    s.hold(0)
    status_checks(s)

    s.section(2, "forty sources at total %d set their last bit on consecutive headers" % (width - 1))
    write_config(s, all_rows(sm.A_THRESH, width))
    forty = [keys.fresh() for _ in range(40)]
    for key in forty:
        send(s, key, dests, range(width - 1))
    s.drain()
    first = len(s.alert_log)
    for key in forty:
        s.cycle(1, key, dests.at(width - 1))
    seen = set()
    rounds = 0
    while True:
        seen = set(data & ((1 << 64) - 1) for _, data in s.alert_log[first:])
        if set(forty) <= seen or rounds >= 40:
            break
        rounds += 1
        # Send in a new order each round; launch_lock keeps one fixed order
        order = forty[:]
        rng.shuffle(order)
        for key in order:
            s.cycle(1, key, dests.at(rng.randrange(width)))
            s.wait(rng.randrange(3))
    s.drain()
    if not set(forty) <= seen:
        raise ScenarioError("burst: not every one of the forty sources alerts")
    if not any(row.dropped for row in s.sys.engine.rows):
        raise ScenarioError("burst: the forty sources should overflow a FIFO")
    s.hold(0)
    status_checks(s)
    s.end()
    return s


def launch_lock(bitmap_w=32, verbose=False):
    s = Scenario("launch_lock", bitmap_w, verbose)
    rng = random.Random(0x5eed0a)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    width = s.params.bitmap_w
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "forty sources fill their bitmaps with the threshold at %d" % width)
    write_config(s, all_rows(sm.A_THRESH, width))
    forty = [keys.fresh() for _ in range(40)]
    for key in forty:
        send(s, key, dests, range(width))
    s.drain()
    s.hold(0)
    status_checks(s)

    s.section(2, "200 rounds of the forty in one fixed order, a header every other cycle")
    # The round of 80 cycles is a multiple of the shortest launch gap
    first = len(s.alert_log)
    for _ in range(200):
        for key in forty:
            s.cycle(1, key, dests.at(rng.randrange(width)))
            s.cycle(0)
    s.drain()
    seen = set(data & ((1 << 64) - 1) for _, data in s.alert_log[first:])
    missing = [key for key in forty if key not in seen]
    if missing:
        raise ScenarioError("launch_lock: %d of the forty sources do not alert" % len(missing))
    s.hold(0)
    status_checks(s)
    s.end()
    return s


def free_in_flight(engine):
    """Free cycles already on their way to the row inputs."""
    slots = [engine.hdr_reg[0] and engine.hdr_enable, engine.hash_reg[0], engine.relay_reg[0],
             engine.rows[0].in_reg[0]]
    return sum(1 for valid in slots if not valid)


def request_advance(s, filler, ready=True, settings=()):
    """Advance request in a hold with the filler every cycle, so no scrub op runs."""
    s.hold(1, filler[0], filler[1], ready)
    for node, addr, value in settings:
        s.ring_write(node, addr, value)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x2, 0x2, sample=True)


def cross_before_advance(s, key, dests, filler, last, ready):
    """Key crosses on the last-th valid header before a pending advance.

    The advance waits for the scrub, which needs one op per free cycle. All
    free cycles but one are spent first; the last one, at edge g, lets the
    scrub finish and fixes the edge of the advance.
    """
    engine = s.sys.engine
    row = engine.rows[0]
    if not engine.pending or not row.scrub_active:
        raise ScenarioError("epoch: no advance waiting for a scrub")
    while row.scrub_ptr + free_in_flight(engine) < sm.CELLS - 1:
        s.cycle(0, ready=ready)
    while free_in_flight(engine):
        s.cycle(1, filler[0], filler[1], ready=ready)
    if row.scrub_ptr != sm.CELLS - 1:
        raise ScenarioError("epoch: scrub count off")
    start = engine.t
    gap = start + 10
    advance = gap + 3 + 1 + sm.SCRUB_DONE_LAG + sm.SCRUB_DONE_STAGES + 1
    before = [edge for edge in range(advance - 1, start - 1, -1) if edge != gap]
    crossing = before[last - 1]
    for edge in range(start, advance + 12):
        if edge == gap:
            s.cycle(0, ready=ready)
        elif edge == crossing:
            s.cycle(1, key, dests.at(15), ready=ready)
        else:
            s.cycle(1, filler[0], filler[1], ready=ready)
    if engine.last_change != advance:
        raise ScenarioError("epoch: advance at edge %s, expected %d" % (engine.last_change, advance))


def epoch(bitmap_w=32, verbose=False):
    s = Scenario("epoch", bitmap_w, verbose)
    rng = random.Random(0x5eed03)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "advance with the scrub done: the sketch and the table start again")
    key = keys.fresh()
    send(s, key, dests, range(16))
    s.drain()
    advance_now(s)
    status_checks(s, counters=False)
    keys.clear()
    keys.reserve(key)
    send(s, key, dests, range(16))
    s.drain()

    s.section(2, "a source crosses on each of the last twelve headers before an advance")
    filler = filler_pair(keys, dests)
    s.hold(1, filler[0], filler[1])
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, s.sys.engine.epoch ^ 1, 0x5, sample=True)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x2, 0x2, sample=True)
    number = 0
    for agree, ready in ((4, True), (4, False), (1, True), (1, False)):
        for last in range(1, 13):
            settings = [(sm.TOP_NODE, sm.A_AGREE, agree)] if last == 1 else []
            if number:
                request_advance(s, filler, settings=settings)
            elif settings:
                s.ring_write(*settings[0])
            number += 1
            s.section(10 + number, "crossing on header %d before the advance, agreement %d,"
                      " alert_ready %s" % (last, agree, "high" if ready else "low"))
            keys.clear()
            keys.reserve(filler[0])
            key = keys.fresh()
            send(s, key, dests, range(15), ready=ready)
            s.wait(30, ready=ready)
            cross_before_advance(s, key, dests, filler, last, ready)
            s.wait(40, ready=ready)
            s.drain()
            keys.clear()
            keys.reserve(filler[0])
            keys.reserve(key)
            send(s, key, dests, range(16))
            s.drain()

    s.section(3, "an advance waits during back-to-back input and is applied after the pause")
    request_advance(s, filler, settings=[(sm.TOP_NODE, sm.A_AGREE, sm.DEFAULT_AGREE)])
    epoch_before = s.sys.engine.epoch
    light = [(rng.getrandbits(64), rng.getrandbits(128)) for _ in range(500)]
    for _ in range(3000):
        src, dst = rng.choice(light)
        s.cycle(1, src, dst)
    s.hold(1, filler[0], filler[1])
    s.ring_check(sm.TOP_NODE, sm.A_STATE, epoch_before | 0x2, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS)
    s.idle(300)
    if s.sys.engine.epoch == epoch_before:
        raise ScenarioError("epoch: advance not applied after the pause")
    s.hold(0)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, (epoch_before ^ 1) | 0x4, 0x7, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS)
    s.drain()

    s.section(4, "alerts marked before an advance are carried and taken after it")
    keys.clear()
    carried = [keys.fresh(), keys.fresh()]
    for key in carried:
        send(s, key, dests, range(15))
    s.drain()
    for key in carried:
        s.cycle(1, key, dests.at(15), ready=False)
    s.wait(40, ready=False)
    s.hold(0, ready=False)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, (s.sys.engine.epoch ^ 1) | 0x4, 0x7, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS)
    s.wait(20, ready=False)
    first = len(s.alert_log)
    s.drain()
    for key in carried:
        send(s, key, dests, range(16))
    s.drain()
    alerted = [data & ((1 << 64) - 1) for _, data in s.alert_log[first:]]
    # The first carried alert is already offered before the change
    if alerted != carried[1:] + carried:
        raise ScenarioError("epoch: carried alerts wrong: %r" % alerted)
    s.hold(0)
    status_checks(s, counters=False)
    s.end()
    return s


def scrub_rate(bitmap_w=32, verbose=False):
    s = Scenario("scrub_rate", bitmap_w, verbose)
    rng = random.Random(0x5eed04)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))

    s.section(1, "advance during headers on every cycle, so the scrub waits at index 0")
    filler = filler_pair(keys, dests)
    s.hold(1, filler[0], filler[1])
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x1, 0x5, sample=True)

    s.section(2, "119 headers per 120 cycles until every row is scrubbed")
    s.cycle(1, filler[0], filler[1], mark=1)
    s.scrub_mark(1)
    s.run(sm.CELLS * PERIOD + 3 * PERIOD, filler[0], filler[1], period=PERIOD)
    s.figure_scrub(1)
    s.hold(1, filler[0], filler[1])
    s.ring_check(sm.TOP_NODE, sm.A_STATE, 0x5, sample=True)
    for r in range(sm.ROWS):
        s.ring_check(1 + r, sm.A_STATE, 0x3, sample=True)
    s.end()
    return s


def resets(bitmap_w=32, verbose=False):
    s = Scenario("resets", bitmap_w, verbose)
    rng = random.Random(0x5eed08)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    light = [(rng.getrandbits(64), rng.getrandbits(128)) for _ in range(300)]

    def traffic(count):
        for _ in range(count):
            src, dst = rng.choice(light)
            s.cycle(1, src, dst)

    s.section(1, "both resets from an unknown state with a header on every cycle")
    s.reset_both(length=160, phase=128, valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))
    traffic(200)
    s.drain()

    s.section(2, "rst_n alone in mid-traffic, a header at the first edge after it")
    key = keys.fresh()
    send(s, key, dests, range(15))
    traffic(100)
    s.reset_core(length=160, phase=64, valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))
    s.cycle(1, key, dests.at(15))
    traffic(150)
    s.drain()
    s.hold(0)
    status_checks(s)
    first = len(s.alert_log)
    send(s, key, dests, range(15))
    s.drain()
    if [data & ((1 << 64) - 1) for _, data in s.alert_log[first:]] != [key]:
        raise ScenarioError("resets: the header at the first edge is not counted")

    s.section(3, "ring_rst_n alone in mid-traffic: ring registers to defaults, sketch kept")
    write_config(s, [(sm.TOP_NODE, sm.A_AGREE, 3), (1 + 4, sm.A_THRESH, 12)])
    key = keys.fresh()
    send(s, key, dests, range(13))
    s.drain()
    filler = filler_pair(keys, dests)
    s.hold(1, filler[0], filler[1])
    s.reset_ring(length=8, phase=100)
    s.ring_check(1 + 4, sm.A_THRESH, sm.DEFAULT_THRESHOLD)
    s.ring_check(sm.TOP_NODE, sm.A_AGREE, sm.DEFAULT_AGREE)
    settle_all(s)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, 0)
    s.ring_check(1 + 4, sm.A_STATE, 0)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_ALERTS)
    first = len(s.alert_log)
    send(s, key, dests, range(13, 16))
    s.drain()
    if [data & ((1 << 64) - 1) for _, data in s.alert_log[first:]] != [key]:
        raise ScenarioError("resets: the sketch did not survive ring_rst_n")

    s.section(4, "both resets together in mid-traffic, a header at the first edge after them")
    key = keys.fresh()
    send(s, key, dests, range(15))
    traffic(80)
    s.reset_both(length=160, phase=200, valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))
    keys.clear()
    s.cycle(1, key, dests.at(15))
    traffic(120)
    s.drain()
    s.hold(0)
    status_checks(s)

    s.section(5, "both resets, ring_rst_n released 100 ring cycles after rst_n")
    traffic(50)
    s.reset_both(length=160, phase=40, valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128),
                 ring_delay=100)
    traffic(400)
    s.drain()
    s.hold(0)
    settle_all(s)
    status_checks(s)

    s.section(6, "rst_n in each cycle of a transfer of a row threshold")
    s.hold(0)
    s.ring_write(sm.TOP_NODE, sm.A_AGREE, 1)
    s.sweep(vx.SWEEP_CORE, 1 + 5, sm.A_THRESH, 3, count=40)
    settle_all(s)
    s.ring_check(sm.TOP_NODE, sm.A_AGREE, 1)
    keys.clear()
    key = keys.fresh()
    first = len(s.alert_log)
    send(s, key, dests, range(3))
    s.drain()
    alerted = [(data & ((1 << 64) - 1), (data >> 64) & 0xFF) for _, data in s.alert_log[first:]]
    if alerted != [(key, 1 << 5)]:
        raise ScenarioError("resets: the threshold after the core sweep is not used: %r" % alerted)

    s.section(7, "ring_rst_n in each cycle of a transfer of a row threshold")
    s.hold(0)
    s.sweep(vx.SWEEP_RING, 1 + 6, sm.A_THRESH, 3, count=40)
    settle_all(s)
    s.ring_write(sm.TOP_NODE, sm.A_AGREE, 1)
    key = keys.fresh()
    first = len(s.alert_log)
    send(s, key, dests, range(3))
    s.drain()
    if s.alert_log[first:]:
        raise ScenarioError("resets: a row threshold survived ring_rst_n")
    s.hold(0)
    s.ring_write(sm.TOP_NODE, sm.A_AGREE, sm.DEFAULT_AGREE)
    s.ring_write(1 + 5, sm.A_THRESH, sm.DEFAULT_THRESHOLD)
    status_checks(s)
    s.end()
    return s


def ring(bitmap_w=32, verbose=False):
    s = Scenario("ring", bitmap_w, verbose)
    rng = random.Random(0x5eed09)
    keys = Keys(rng)
    dests = Dests(rng, s.params)
    s.reset_both(valid=1, src=rng.getrandbits(64), dst=rng.getrandbits(128))
    top_addrs = (0x01, 0x02, 0x03, 0x08, 0x10) + tuple(range(0x11, 0x18))
    row_addrs = (0x01, 0x02, 0x08, 0x10) + tuple(range(0x11, 0x16))
    unused = (0x00, 0x04, 0x07, 0x09, 0x0F, 0x18, 0x1F, 0x20, 0x80, 0xFF)

    s.section(1, "defaults after reset; snapshots read zero before the first sample")
    s.hold(0)
    settle_all(s)
    for addr in top_addrs + unused:
        s.ring_check(sm.TOP_NODE, addr, data=0x5A5A)
    for r in range(sm.ROWS):
        for addr in row_addrs + (0x03, 0x16, 0x17) + unused:
            s.ring_check(1 + r, addr, data=0x5A5A)
    for node in range(sm.NODES, 16):
        s.ring_check(node, 0x01, data=0xA5A5)
        s.ring_write(node, 0x01, 0x0003)

    s.section(2, "every writable register written and read back")
    s.hold(0)
    for value in (0xFFFF, 0x0000, 0x5555, 0xAAAA):
        s.ring_write(sm.TOP_NODE, sm.A_AGREE, value)
        s.ring_check(sm.TOP_NODE, sm.A_AGREE)
        s.ring_write(sm.TOP_NODE, sm.A_CTRL, value)
        s.ring_check(sm.TOP_NODE, sm.A_CTRL)
        for r in range(sm.ROWS):
            s.ring_write(1 + r, sm.A_THRESH, value ^ r)
            s.ring_check(1 + r, sm.A_THRESH)
            s.ring_write(1 + r, sm.A_CTRL, value ^ r)
            s.ring_check(1 + r, sm.A_CTRL)
    for node in range(sm.NODES):
        for addr in (0x08, 0x11, 0x12, 0x14) + unused[:3]:
            s.ring_write(node, addr, 0xFFFF, wait=False)
    s.ring_write(sm.TOP_NODE, sm.A_AGREE, 9)
    s.ring_write(sm.TOP_NODE, sm.A_CTRL, 1)
    for r in range(sm.ROWS):
        s.ring_write(1 + r, sm.A_THRESH, 10 + r)
        s.ring_write(1 + r, sm.A_CTRL, 1)
    for node in range(sm.NODES):
        for addr in (0x01, 0x02, 0x08):
            s.ring_check(node, addr)

    s.section(3, "a frame with done already set passes unchanged")
    s.hold(0)
    s.ring_write(1, sm.A_THRESH, 5, preset=True)
    s.ring_check(1, sm.A_THRESH, 0x1234, data=0x1234, preset=True)
    s.ring_check(1, sm.A_THRESH, 10)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1, preset=True)

    s.section(4, "status after headers: counts, state, header enable")
    key = keys.fresh()
    send(s, key, dests, range(20))
    s.drain()
    s.hold(0)
    status_checks(s)
    s.ring_write(sm.TOP_NODE, sm.A_CTRL, 0)
    send(s, key, dests, range(20, 30))
    s.drain()
    s.hold(0)
    status_checks(s)
    s.ring_write(sm.TOP_NODE, sm.A_CTRL, 1)
    s.ring_write(sm.TOP_NODE, sm.A_AGREE, sm.DEFAULT_AGREE)
    for r in range(sm.ROWS):
        s.ring_write(1 + r, sm.A_THRESH, sm.DEFAULT_THRESHOLD)
    s.ring_write(1 + 3, sm.A_CTRL, 0)
    key = keys.fresh()
    send(s, key, dests, range(20))
    s.drain()
    s.hold(0)
    s.ring_write(1 + 3, sm.A_CTRL, 1)
    status_checks(s)

    s.section(5, "one advance, then ring_rst_n alone: the advance is not repeated")
    advance_now(s)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 1)
    s.reset_ring(length=8, phase=30)
    settle_all(s)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x5, 0x7, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 1)
    s.idle(600)
    s.hold(0)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, 0x5, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 1)

    s.section(6, "rst_n alone after the advance: epoch 0 and no advance afterwards")
    s.reset_core(length=160, phase=180, valid=0)
    s.idle(600)
    s.hold(0)
    settle_all(s)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, 0x4, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 0)
    for r in range(sm.ROWS):
        s.ring_check(1 + r, sm.A_STATE, 0x1, sample=True)

    s.section(7, "advance held by the scrub, then rst_n alone: it is dropped")
    filler = filler_pair(keys, dests)
    s.hold(1, filler[0], filler[1])
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x1, 0x5, sample=True)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x3, 0x7, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_LINK, sm.LINK_OUT_OF_RESET, 0x000F)
    s.reset_core(length=160, phase=90, valid=1, src=filler[0], dst=filler[1])
    s.idle(600)
    s.hold(0)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, 0x4, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 0)

    s.section(8, "advance held by the scrub, then ring_rst_n alone: it is applied once")
    s.hold(1, filler[0], filler[1])
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x1, 0x5, sample=True)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x3, 0x7, sample=True)
    s.reset_ring(length=8, phase=220)
    settle_all(s)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, 0x3, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 1)
    s.idle(600)
    if s.sys.engine.epochs != 2:
        raise ScenarioError("ring: the held advance was not applied")
    s.hold(0)
    s.ring_poll(sm.TOP_NODE, sm.A_STATE, 0x4, 0x7, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 2)
    s.idle(600)
    s.hold(0)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, 0x4, sample=True)
    s.ring_check(sm.TOP_NODE, sm.A_EPOCHS, 2)
    s.end()
    return s


SCENARIOS = {
    "workload": workload,
    "same_cell": same_cell,
    "epoch": epoch,
    "scrub_rate": scrub_rate,
    "table": table,
    "stall": stall,
    "burst": burst,
    "launch_lock": launch_lock,
    "resets": resets,
    "ring": ring,
}


def build(name, bitmap_w=32, verbose=False):
    return SCENARIOS[name](bitmap_w, verbose)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if a committed file differs from the generated one")
    parser.add_argument("--out", default=CASES_DIR, help="folder for the files")
    parser.add_argument("--only", nargs="*", help="scenarios to build")
    parser.add_argument("--verbose", action="store_true", help="print alerts as they appear")
    args = parser.parse_args(argv)

    names = args.only or list(SCENARIOS)
    failed = []
    for name in names:
        started = time.time()
        print("building %s" % name, flush=True)
        try:
            scenario = build(name, verbose=args.verbose)
        except ScenarioError as error:
            print("FAIL %s: %s" % (name, error))
            failed.append(name)
            continue
        text = scenario.text()
        path = os.path.join(args.out, name + ".hex")
        figures = " ".join("%s=%s" % item for item in scenario.figures)
        print("  %d records, %d cycles, %d alerts, %.1f s %s"
              % (scenario.records, scenario.cycles, len(scenario.alert_log),
                 time.time() - started, figures), flush=True)
        if args.check:
            try:
                with open(path) as handle:
                    committed = handle.read()
            except OSError:
                committed = None
            if committed != text:
                print("FAIL %s: %s differs from the generator" % (name, path))
                failed.append(name)
            else:
                print("  %s matches" % path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print("  wrote %s (%d bytes)" % (path, len(text)))
    if failed:
        print("FAILED: %s" % " ".join(failed))
        return 1
    print("all %d scenarios %s" % (len(names), "match" if args.check else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
