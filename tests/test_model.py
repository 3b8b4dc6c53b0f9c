"""Tests of the reference model and the vector generator"""

import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import sps_model as sm  # noqa: E402
from model import vectors as vx  # noqa: E402
from model import gen_cases, play  # noqa: E402
from model.scenario import Scenario, ScenarioError  # noqa: E402

MASK64 = (1 << 64) - 1


# Polynomials

def poly_mulmod(a, b, poly):
    degree = poly.bit_length() - 1
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= poly
    return result


def order_of_x(poly):
    """Multiplicative order of x modulo poly, None if x^n never returns to 1."""
    degree = poly.bit_length() - 1
    value = sm.poly_mod(0b10, poly)
    for n in range(1, 1 << degree):
        if value == 1:
            return n
        value = poly_mulmod(value, 0b10, poly)
    return None


def is_primitive(poly):
    degree = poly.bit_length() - 1
    return order_of_x(poly) == (1 << degree) - 1


@pytest.mark.parametrize("poly", sm.ROW_POLYS)
def test_row_polynomial_order_255(poly):
    assert poly.bit_length() - 1 == 8
    assert order_of_x(poly) == 255


@pytest.mark.parametrize("width", sm.BITMAP_WIDTHS)
def test_destination_polynomial_order(width):
    params = sm.Params(width)
    assert params.dest_poly.bit_length() - 1 == params.pos_w
    assert order_of_x(params.dest_poly) == (1 << params.pos_w) - 1


@pytest.mark.parametrize("poly", [0x11B, 0x101, 0x1FF, 0x11, 0x2D, 0x41])
def test_primitivity_check_rejects_wrong_polynomials(poly):
    # 0x11B is irreducible of order 51; the others are reducible or of low order
    assert not is_primitive(poly)


def test_row_polynomials_distinct():
    assert len(set(sm.ROW_POLYS)) == 8


# Hashes

def test_hash_known_answers():
    assert sm.poly_mod(0x100, 0x11D) == 0x1D
    assert sm.poly_mod(0xFF, 0x11D) == 0xFF
    assert sm.poly_mod(0x20, 0x25) == 0x05
    assert sm.poly_mod(0x40, 0x25) == 0x0A
    assert sm.poly_mod(0x1F, 0x25) == 0x1F
    assert sm.poly_mod(0x10, 0x13) == 0x3
    assert sm.poly_mod(0x40, 0x43) == 0x3
    # x^9 mod (x^8+x^4+x^3+x^2+1) = x^5+x^4+x^3+x
    assert sm.poly_mod(1 << 9, 0x11D) == 0x3A


@pytest.mark.parametrize("poly,width", [(p, 64) for p in sm.ROW_POLYS]
                         + [(sm.DEST_POLYS[w], 128) for w in sm.BITMAP_WIDTHS])
def test_hash_division_matches_lfsr(poly, width):
    rng = random.Random(poly)
    for _ in range(300):
        value = rng.getrandbits(width)
        assert sm.poly_mod(value, poly) == sm.lfsr_remainder(value, width, poly)


def test_hash_comparison_fails_on_wrong_polynomial():
    rng = random.Random(3)
    values = [rng.getrandbits(64) for _ in range(50)]
    assert any(sm.poly_mod(v, 0x11D) != sm.lfsr_remainder(v, 64, 0x12B) for v in values)


def test_key_index_per_row():
    key = 0x0123456789ABCDEF
    for r in range(sm.ROWS):
        assert sm.key_index(key, r) == sm.lfsr_remainder(key, 64, sm.ROW_POLYS[r])
    assert all(sm.key_index(k, r) == k for k in range(256) for r in range(sm.ROWS))


# Sizes and cell format

@pytest.mark.parametrize("width,cell,words,update,report,alert", [
    (16, 342, 6, 70, 73, 77), (32, 423, 7, 71, 74, 78), (64, 520, 9, 72, 75, 79)])
def test_derived_sizes(width, cell, words, update, report, alert):
    params = sm.Params(width)
    assert (params.cell_w, params.words, params.macros) == (cell, words, 2 * words)
    assert (params.update_w, params.report_w, params.alert_w) == (update, report, alert)


@pytest.mark.parametrize("width", sm.BITMAP_WIDTHS)
def test_cell_width_holds_every_field(width):
    params = sm.Params(width)
    top_counter_end = params.counter_shift + 64 * params.cnt_w
    assert params.cell_w == top_counter_end
    assert params.cnt_w == (width + 1 - 1).bit_length()
    assert 1 << params.cnt_w > width


def test_bitmap_width_rejected():
    with pytest.raises(ValueError):
        sm.Params(48)


def test_cell_field_positions():
    params = sm.Params(32)
    counters = [0] * 64
    counters[0] = 5
    counters[63] = 7
    cell = sm.make_cell(1 << 31, 33, 1, counters, params)
    assert cell & 0xFFFFFFFF == 1 << 31
    assert (cell >> 32) & 0x3F == 33
    assert (cell >> 38) & 1 == 1
    assert (cell >> 39) & 0x3F == 5
    assert (cell >> (39 + 6 * 63)) & 0x3F == 7
    assert cell.bit_length() <= params.cell_w
    words = sm.cell_words(cell, params)
    assert len(words) == 7 and words[0] & ((1 << 39) - 1) == cell & ((1 << 39) - 1)
    assert sm.cell_fields(cell, params) == (1 << 31, 33, 1, counters)


# Cell update rules, checked against the function given

def check_update_rules(update, params):
    key = 0x8000000000000005
    cell, new = update(0, 0, 3, key, params)
    bitmap, total, tag, counters = sm.cell_fields(cell, params)
    assert new and bitmap == 1 << 3 and total == 1 and tag == 0
    assert counters[0] == 1 and counters[2] == 1 and counters[63] == 1 and sum(counters) == 3
    again, new = update(cell, 0, 3, key, params)
    assert not new and again == cell
    other, new = update(cell, 0, 4, 1, params)
    bitmap, total, tag, counters = sm.cell_fields(other, params)
    assert new and bitmap == 0x18 and total == 2 and counters[0] == 2 and counters[2] == 1
    fresh, new = update(other, 1, 4, 1, params)
    bitmap, total, tag, counters = sm.cell_fields(fresh, params)
    assert new and bitmap == 0x10 and total == 1 and tag == 1 and counters[0] == 1 and sum(counters) == 1
    full = 0
    for pos in range(params.bitmap_w):
        full, _ = update(full, 1, pos, MASK64, params)
    bitmap, total, tag, counters = sm.cell_fields(full, params)
    assert total == params.bitmap_w and all(c == params.bitmap_w for c in counters)


def test_update_rules():
    for width in sm.BITMAP_WIDTHS:
        check_update_rules(sm.update_cell, sm.Params(width))


def mutant_total_on_repeat(cell, epoch, pos, key, params):
    result, new = sm.update_cell(cell, epoch, pos, key, params)
    if not new:
        result += 1 << params.total_shift
    return result, new


def mutant_keeps_stale(cell, epoch, pos, key, params):
    tagged = (cell & ~(1 << params.tag_shift)) | (epoch << params.tag_shift)
    return sm.update_cell(tagged, epoch, pos, key, params)


def mutant_counts_zero_bits(cell, epoch, pos, key, params):
    return sm.update_cell(cell, epoch, pos, key ^ MASK64, params)


@pytest.mark.parametrize("mutant", [mutant_total_on_repeat, mutant_keeps_stale, mutant_counts_zero_bits])
def test_update_rules_fail_on_mutants(mutant):
    with pytest.raises(AssertionError):
        check_update_rules(mutant, sm.Params(32))


def test_scrub_cell():
    params = sm.Params(32)
    cell, _ = sm.update_cell(0, 0, 7, 99, params)
    assert sm.scrub_cell(cell, 0, params) == cell
    assert sm.scrub_cell(cell, 1, params) == 1 << params.tag_shift


# Majority decode

def check_decode(decode, params):
    counters = [0] * 64
    counters[0] = 3
    counters[1] = 2
    counters[2] = 4
    counters[5] = 1
    cell = sm.make_cell(0xF, 4, 0, counters, params)
    # 2 x 3 > 4, 2 x 2 = 4 is not a majority, 2 x 4 > 4, 2 x 1 < 4
    assert decode(cell, params) == 0b101
    counters = [5] * 64
    assert decode(sm.make_cell(0x1F, 5, 0, counters, params), params) == MASK64
    assert decode(sm.make_cell(0x1F, 5, 0, [0] * 64, params), params) == 0


def test_majority_decode():
    for width in sm.BITMAP_WIDTHS:
        check_decode(sm.decode_key, sm.Params(width))


def mutant_decode_at_half(cell, params):
    total = sm.cell_total(cell, params)
    counters = sm.cell_fields(cell, params)[3]
    return sum(1 << i for i, c in enumerate(counters) if 2 * c >= total)


def test_majority_decode_fails_on_mutant():
    with pytest.raises(AssertionError):
        check_decode(mutant_decode_at_half, sm.Params(32))


# Row pipeline against sequential updates

def sequential_cells(ops, row_id, params):
    cells = {}
    for epoch, pos, key in ops:
        index = sm.key_index(key, row_id)
        cells[index], _ = sm.update_cell(cells.get(index, 0), epoch, pos, key, params)
    return cells


def run_row(ops, gaps, row_id=2):
    params = sm.Params(32)
    row = sm.Row(row_id, params)
    t = 0
    idle = (False, 0, 0, 0)
    for (epoch, pos, key), gap in zip(ops, gaps):
        row.edge(t, (True, epoch, pos, key), None)
        t += 1
        for _ in range(gap):
            row.edge(t, idle, None)
            t += 1
    for _ in range(12):
        row.edge(t, idle, None)
        t += 1
    return row


def check_forwarding():
    rng = random.Random(11)
    params = sm.Params(32)
    keys = [rng.getrandbits(64) for _ in range(3)]
    # Two keys with the same cell in row 2
    keys.append(keys[0] ^ (gen_cases.clmul(sm.ROW_POLYS[2], 0x1234567) & MASK64))
    ops = [(0, rng.randrange(32), rng.choice(keys)) for _ in range(400)]
    gaps = [rng.choice((0, 0, 0, 1, 2, 3, 4)) for _ in ops]
    row = run_row(ops, gaps)
    expected = sequential_cells(ops, 2, params)
    for index, cell in expected.items():
        assert row.cells[index] == cell, "cell %d" % index
    assert row.applied == len(ops)


def test_forwarding_matches_sequential_updates():
    check_forwarding()


def test_forwarding_check_fails_without_forwarding(monkeypatch):
    original = sm.Row.edge

    def edge(self, t, relay, upstream):
        self.fwd1 = None
        self.fwd2 = None
        return original(self, t, relay, upstream)

    # Drop the two delayed copies: an op two or three behind reads stale data
    monkeypatch.setattr(sm.Row, "edge", edge)
    with pytest.raises(AssertionError):
        check_forwarding()


# Reports and FIFO

def make_engine(**config):
    engine = sm.Engine(32)
    engine.agree = config.get("agree", sm.DEFAULT_AGREE)
    for row in engine.rows:
        row.threshold = config.get("threshold", sm.DEFAULT_THRESHOLD)
    return engine


def dest_at(pos, rng=random.Random(5)):
    value = rng.getrandbits(128)
    return value ^ sm.poly_mod(value, 0x25) ^ pos


def cross_latency(agree):
    engine = make_engine(agree=agree)
    key = 0x1234_5678_9ABC_DEF0
    for pos in range(15):
        engine.step(1, key, dest_at(pos), 1)
    for _ in range(40):
        engine.step(0, 0, 0, 1)
    start = engine.t
    engine.step(1, key, dest_at(15), 1)
    for _ in range(60):
        valid, data = engine.step(0, 0, 0, 1)
        if valid:
            return engine.t - 1 - start, data
    return None, None


@pytest.mark.parametrize("agree", range(1, 9))
def test_directed_latency(agree):
    latency, data = cross_latency(agree)
    assert latency == 12 + agree
    assert data & MASK64 == 0x1234_5678_9ABC_DEF0
    assert (data >> 72) == 16
    order = [0, 4, 5, 1, 2, 6, 7, 3]
    assert (data >> 64) & 0xFF == sum(1 << r for r in order[:agree])


def test_agreement_above_eight_never_marks():
    assert cross_latency(9) == (None, None)


def test_agreement_zero_acts_as_one():
    assert cross_latency(0)[0] == 13


def test_repeats_enter_only_an_empty_fifo_and_firsts_drop_when_full():
    params = sm.Params(32)
    row = sm.Row(0, params)
    row.threshold = 1
    passing = (7, 1, 1)
    t = 0
    # Passing reports on every cycle block launches: 16 of 40 first reports queue
    for key in range(40):
        row.edge(t, (True, 0, 0, key), passing)
        t += 1
    for _ in range(8):
        row.edge(t, (False, 0, 0, 0), passing)
        t += 1
    assert (row.posted, row.dropped, len(row.fifo)) == (16, 24, 16)
    # A repeat finds the FIFO occupied and is discarded without a count
    row.edge(t, (True, 0, 0, 0), passing)
    t += 1
    for _ in range(8):
        row.edge(t, (False, 0, 0, 0), passing)
        t += 1
    assert (row.posted, row.dropped, len(row.fifo)) == (16, 24, 16)
    # Without passing reports the FIFO drains one report per eight or nine cycles
    for _ in range(16 * 9):
        row.edge(t, (False, 0, 0, 0), None)
        t += 1
    assert not row.fifo
    # A repeat into the empty FIFO is posted
    row.edge(t, (True, 0, 0, 0), passing)
    t += 1
    for _ in range(8):
        row.edge(t, (False, 0, 0, 0), passing)
        t += 1
    assert (row.posted, row.dropped, len(row.fifo)) == (17, 24, 1)


LAUNCH_POLY = 0x171
LAUNCH_TAPS = 0xB8


def expected_gaps(row_id, count):
    """Gaps after each launch from a Fibonacci form of the launch sequence."""
    sequence = 0x80 + row_id
    gaps = []
    for _ in range(count):
        gaps.append(8 + (sequence & 1))
        feedback = bin(sequence & LAUNCH_TAPS).count("1") & 1
        sequence = ((sequence << 1) | feedback) & 0xFF
    return gaps


def launch_edges(row_id, reports=12, cycles=140):
    row = sm.Row(row_id, sm.Params(32))
    row.threshold = 1
    launches = []
    for t in range(cycles):
        relay = (True, 0, 0, t) if t < reports else (False, 0, 0, 0)
        row.edge(t, relay, None)
        if row.chain_reg is not None:
            launches.append(t)
    return launches


def check_launch_gaps():
    for row_id in range(sm.ROWS):
        launches = launch_edges(row_id)
        assert len(launches) == 12
        gaps = [b - a for a, b in zip(launches, launches[1:])]
        assert gaps == expected_gaps(row_id, 11), "row %d" % row_id


def test_launch_sequence_polynomial_is_primitive():
    assert is_primitive(LAUNCH_POLY)
    row = sm.Row(5, sm.Params(32))
    seen = set()
    for t in range(255):
        seen.add(row.launch_sequence)
        row.launch(t)
    assert len(seen) == 255 and row.launch_sequence == 0x85


def test_local_launch_gap_follows_the_launch_sequence():
    check_launch_gaps()


def launch_after_shift(self, t):
    sequence = self.launch_sequence
    feedback = bin(sequence & LAUNCH_TAPS).count("1") & 1
    self.launch_sequence = ((sequence << 1) | feedback) & 0xFF
    self.last_launch = t
    self.launch_gap = 8 + (self.launch_sequence & 1)


def launch_fixed_gap(self, t):
    ORIGINAL_LAUNCH(self, t)
    self.launch_gap = 8


ORIGINAL_LAUNCH = sm.Row.launch


@pytest.mark.parametrize("mutant", [launch_after_shift, launch_fixed_gap])
def test_launch_gap_check_fails_on_mutants(monkeypatch, mutant):
    monkeypatch.setattr(sm.Row, "launch", mutant)
    with pytest.raises(AssertionError):
        check_launch_gaps()


def test_launch_sequence_kept_over_an_epoch_change_and_loaded_by_reset():
    engine = sm.Engine(32)
    row = engine.rows[3]
    row.launch(0)
    row.launch(9)
    sequence = row.launch_sequence
    row.edge(20, (False, 1, 0, 0), None)
    row.edge(21, (False, 1, 0, 0), None)
    assert row.epoch == 1 and row.launch_sequence == sequence
    engine.reset()
    assert [r.launch_sequence for r in engine.rows] == [0x80 + r for r in range(sm.ROWS)]


def test_row_state_holds_the_launch_sequence_and_the_wait():
    params = sm.Params(32)
    first, second = sm.Row(0, params), sm.Row(0, params)
    first.launch(10)
    second.launch(10)
    second.launch_sequence ^= 0x40
    assert first.state(30) != second.state(30)
    second.launch_sequence ^= 0x40
    # Row 1 waits nine cycles after its first launch, row 0 eight
    third = sm.Row(1, params)
    third.launch(10)
    assert first.state(17)[11] == 1 and third.state(17)[11] == 2
    assert first.state(18)[11] == 0 and third.state(19)[11] == 0


def test_passing_report_has_priority():
    params = sm.Params(32)
    row = sm.Row(0, params)
    row.threshold = 1
    row.edge(0, (True, 0, 0, 5), None)
    passing = (3, 9, 77)
    for t in range(1, 20):
        row.edge(t, (False, 0, 0, 0), passing if t in (9, 10) else None)
        if t in (9, 10):
            assert row.chain_reg == passing
    assert row.posted == 1 and not row.fifo


# Candidate table

def table_engine(agree=4):
    engine = sm.Engine(32)
    engine.agree = agree
    return engine


def states(engine):
    return [entry[0] for entry in engine.table]


def check_replacement():
    engine = table_engine(agree=2)
    apply = engine._apply_report
    # Entries 0 to 15 hold keys 100 to 115, one row each, open
    for key in range(100, 116):
        apply((0, 16, key))
    assert states(engine) == [sm.OPEN] * 16
    # Entry 3 marked, entries 5 and 9 taken, 9 matched last
    apply((1, 16, 103))
    for index in (5, 9):
        engine.table[index][0] = sm.TAKEN
    apply((2, 16, 109))
    apply((3, 16, 105))
    apply((2, 16, 109))
    assert states(engine)[3] == sm.MARKED
    # A new key takes the least recently matched taken entry, 5, then 9
    apply((0, 16, 200))
    assert engine.table[5][1] == 200 and engine.table[5][0] == sm.OPEN
    apply((0, 16, 201))
    assert engine.table[9][1] == 201
    # Entry 0 becomes marked; the least recently matched open entry is then 1
    apply((4, 16, 100))
    apply((0, 16, 202))
    assert engine.table[1][1] == 202
    assert engine.replaced == 3
    # With every entry marked or carried, a report is dropped and counted
    for entry in engine.table:
        entry[0] = sm.MARKED
    engine.table[7][0] = sm.CARRIED
    apply((0, 16, 300))
    assert engine.table_drops == 1 and all(entry[1] != 300 for entry in engine.table)
    # A carried entry never matches; the free entry with the lowest index is taken
    engine.table[12][0] = sm.FREE
    engine.table[14][0] = sm.FREE
    apply((0, 16, engine.table[7][1]))
    assert engine.table[12][1] == engine.table[7][1] and engine.table[7][0] == sm.CARRIED


def test_replacement_order():
    check_replacement()


ORIGINAL_CHOOSE = sm.Engine._choose_entry


def choose_open_before_taken(self):
    for index, entry in enumerate(self.table):
        if entry[0] == sm.FREE:
            return index
    for state in (sm.OPEN, sm.TAKEN):
        stamps = [(entry[5], index) for index, entry in enumerate(self.table) if entry[0] == state]
        if stamps:
            return min(stamps)[1]
    return None


def choose_newest(self):
    for index, entry in enumerate(self.table):
        if entry[0] == sm.FREE:
            return index
    for state in (sm.TAKEN, sm.OPEN):
        stamps = [(entry[5], index) for index, entry in enumerate(self.table) if entry[0] == state]
        if stamps:
            return max(stamps)[1]
    return None


def choose_highest_free(self):
    free = [index for index, entry in enumerate(self.table) if entry[0] == sm.FREE]
    if free:
        return free[-1]
    return ORIGINAL_CHOOSE(self)


def choose_marked_too(self):
    choice = ORIGINAL_CHOOSE(self)
    if choice is None:
        return 0
    return choice


@pytest.mark.parametrize("mutant", [choose_open_before_taken, choose_newest, choose_highest_free,
                                    choose_marked_too])
def test_replacement_check_fails_on_mutants(monkeypatch, mutant):
    monkeypatch.setattr(sm.Engine, "_choose_entry", mutant)
    with pytest.raises(AssertionError):
        check_replacement()


def test_same_key_on_consecutive_reports_shares_an_entry():
    engine = table_engine(agree=2)
    engine.compare = (0, 16, 42)
    engine.chain_in = (4, 17, 42)
    engine.step(0, 0, 0, 1)
    engine.step(0, 0, 0, 1)
    assert [entry[1] for entry in engine.table if entry[0] != sm.FREE] == [42]
    assert engine.table[0][0] == sm.MARKED and engine.table[0][2] == 0x11 and engine.table[0][3] == 17


def test_alert_held_until_ready_and_taken_in_table_order():
    engine = table_engine(agree=1)
    engine.compare = (0, 16, 7)
    engine.chain_in = (1, 16, 8)
    outputs = [engine.step(0, 0, 0, 0) for _ in range(6)]
    assert outputs[0] == (False, 0)
    assert all(out == (True, 7 | (1 << 64) | (16 << 72)) for out in outputs[2:])
    valid, data = engine.step(0, 0, 0, 1)
    assert valid and data & MASK64 == 8
    assert engine.table[0][0] == sm.TAKEN
    engine.step(0, 0, 0, 1)
    assert engine.alert is None and engine.alerts_taken == 2


def test_epoch_change_frees_open_and_taken_and_carries_marked():
    engine = table_engine(agree=1)
    engine.table[0] = [sm.MARKED, 1, 1, 16, 1, 1]
    engine.table[1] = [sm.OPEN, 2, 1, 16, 1, 2]
    engine.table[2] = [sm.TAKEN, 3, 1, 16, 1, 3]
    engine.pending = True
    for _ in range(8):
        engine.step(0, 0, 0, 0)
    assert states(engine)[:3] == [sm.CARRIED, sm.FREE, sm.FREE]
    assert engine.epochs == 1 and engine.epoch == 1
    engine.step(0, 0, 0, 1)
    engine.step(0, 0, 0, 1)
    assert states(engine)[0] == sm.FREE


# Status counters

def run_row_edges(rows, t, relays, passing):
    for relay in relays:
        for row in rows:
            row.edge(t, relay, passing)
        t += 1
    return t


ROW_IDLE = (False, 0, 0, 0)


def first_reports(keys):
    return [(True, 0, 0, key) for key in keys] + [ROW_IDLE] * 8


def check_row_counters():
    s = sm.System(32)
    s.write(1, sm.A_THRESH, 1)
    row = s.engine.rows[0]
    twin = sm.Row(0, s.params)
    twin.threshold = 1
    passing = (7, 1, 1)

    # Start three drops short of the top and one count short of a wrap
    row.dropped = 0xFFFD
    row.posted = 0xFFFF
    row.applied = 0xFFFFFFFF
    seen = set()
    t = 0
    for key in range(40):
        t = run_row_edges([row, twin], t, [(True, 0, 0, key)], passing)
        seen.add(row.dropped)
    t = run_row_edges([row, twin], t, [ROW_IDLE] * 8, passing)
    assert twin.dropped == 24
    assert row.dropped == 0xFFFF and seen >= {0xFFFE, 0xFFFF}, "DROPPED holds"
    assert (twin.posted, row.posted) == (16, 15), "POSTED wraps"
    assert row.applied == 39, "APPLIED wraps"

    # Drop forty more with the FIFO full
    t = run_row_edges([row, twin], t, first_reports(range(40, 80)), passing)
    assert twin.dropped == 64
    assert row.dropped == 0xFFFF, "DROPPED holds"

    # Read the snapshot, then reset the ring alone and the core
    s.write(1, sm.A_SAMPLE, 1)
    assert s.read(1, sm.A_DROPPED) == (1, 0xFFFF), "DROPPED holds"
    assert s.read(1, sm.A_POSTED) == (1, 15), "POSTED wraps"
    assert s.read(1, sm.A_APPLIED_LO) == (1, 79), "APPLIED wraps"
    s.ring_reset()
    s.write(1, sm.A_SAMPLE, 1)
    assert s.read(1, sm.A_DROPPED) == (1, 0xFFFF), "DROPPED holds"
    s.core_reset()
    s.write(1, sm.A_SAMPLE, 1)
    assert s.read(1, sm.A_DROPPED) == (1, 0), "DROPPED cleared by reset"

    # Count again from zero
    s.write(1, sm.A_THRESH, 1)
    run_row_edges([row], t, first_reports(range(40)), passing)
    assert (row.posted, row.dropped) == (16, 24), "DROPPED cleared by reset"


def table_drops_logged(engine):
    return sum(1 for _, text in engine.log if text.startswith("table drop"))


def check_top_counters():
    s = sm.System(32)
    s.write(sm.TOP_NODE, sm.A_AGREE, 1)
    engine = s.engine
    engine.log = []

    # Start three drops short of the top and one count short of a wrap
    engine.table_drops = 0xFFFD
    engine.replaced = 0xFFFF
    engine.alerts_taken = 0xFFFF
    engine.epochs = 0xFFFF
    engine.headers = 0xFFFFFFFF

    # Fill the table with marked keys, then drop twelve new ones
    for key in range(16):
        engine._apply_report((0, 16, 100 + key))
    seen = []
    for key in range(12):
        engine._apply_report((0, 16, 200 + key))
        seen.append(engine.table_drops)
    assert table_drops_logged(engine) == 12
    assert seen == [0xFFFE] + [0xFFFF] * 11, "TDROP holds"

    # Take one alert and replace its taken entry
    engine.step(0, 0, 0, 1)
    engine.step(0, 0, 0, 1)
    assert engine.alerts_taken == 0, "ALERTS wraps"
    engine._apply_report((0, 16, 300))
    assert engine.replaced == 0, "REPLACED wraps"

    # Advance the epoch with one header
    s.write(sm.TOP_NODE, sm.A_CMD, 1)
    engine.step(1, 0x55, dest_at(3), 0)
    for _ in range(8):
        engine.step(0, 0, 0, 0)
    assert engine.epochs == 0, "EPOCHS wraps"
    assert engine.headers == 0, "HDR wraps"

    # Drop more with every entry carried
    for key in range(4):
        engine._apply_report((0, 16, 400 + key))
    assert table_drops_logged(engine) == 16
    assert engine.table_drops == 0xFFFF, "TDROP holds"

    # Read the snapshot, then reset the ring alone and the core
    s.write(sm.TOP_NODE, sm.A_SAMPLE, 1)
    assert s.read(sm.TOP_NODE, sm.A_TDROP) == (1, 0xFFFF), "TDROP holds"
    for addr, name in ((sm.A_REPLACED, "REPLACED"), (sm.A_ALERTS, "ALERTS"), (sm.A_EPOCHS, "EPOCHS"),
                       (sm.A_HDR_LO, "HDR"), (sm.A_HDR_HI, "HDR")):
        assert s.read(sm.TOP_NODE, addr) == (1, 0), "%s wraps" % name
    s.ring_reset()
    s.write(sm.TOP_NODE, sm.A_SAMPLE, 1)
    assert s.read(sm.TOP_NODE, sm.A_TDROP) == (1, 0xFFFF), "TDROP holds"
    s.core_reset()
    s.write(sm.TOP_NODE, sm.A_SAMPLE, 1)
    assert s.read(sm.TOP_NODE, sm.A_TDROP) == (1, 0), "TDROP cleared by reset"

    # Count again from zero
    s.write(sm.TOP_NODE, sm.A_AGREE, 1)
    for key in range(17):
        engine._apply_report((0, 16, 500 + key))
    assert engine.table_drops == 1, "TDROP cleared by reset"


def test_row_drop_count_holds_at_top_until_reset():
    check_row_counters()


def test_table_drop_count_holds_at_top_until_reset():
    check_top_counters()


def holding(method, counter, limit):
    """Method with counter held at limit instead of wrapping."""
    def mutant(self, *args):
        before = getattr(self, counter)
        result = method(self, *args)
        if getattr(self, counter) < before:
            setattr(self, counter, limit)
        return result
    return mutant


def keeping(method, counter):
    """Reset that leaves counter as it was."""
    def mutant(self):
        kept = getattr(self, counter, 0)
        method(self)
        setattr(self, counter, kept)
    return mutant


ROW_MUTANTS = {
    "posted_holds": ("edge", holding(sm.Row.edge, "posted", 0xFFFF), "POSTED wraps"),
    "applied_holds": ("edge", holding(sm.Row.edge, "applied", 0xFFFFFFFF), "APPLIED wraps"),
    "reset_keeps_dropped": ("reset", keeping(sm.Row.reset, "dropped"), "DROPPED cleared"),
}

TOP_MUTANTS = {
    "replaced_holds": ("_apply_report", holding(sm.Engine._apply_report, "replaced", 0xFFFF),
                       "REPLACED wraps"),
    "alerts_hold": ("step", holding(sm.Engine.step, "alerts_taken", 0xFFFF), "ALERTS wraps"),
    "epochs_hold": ("step", holding(sm.Engine.step, "epochs", 0xFFFF), "EPOCHS wraps"),
    "headers_hold": ("step", holding(sm.Engine.step, "headers", 0xFFFFFFFF), "HDR wraps"),
    "reset_keeps_table_drops": ("reset", keeping(sm.Engine.reset, "table_drops"), "TDROP cleared"),
}


# Each mutant must be caught by its own assertion, not by an earlier one on a drop counter
@pytest.mark.parametrize("mutant", sorted(ROW_MUTANTS))
def test_row_counter_check_fails_on_mutants(monkeypatch, mutant):
    name, method, message = ROW_MUTANTS[mutant]
    monkeypatch.setattr(sm.Row, name, method)
    with pytest.raises(AssertionError, match=message):
        check_row_counters()


@pytest.mark.parametrize("mutant", sorted(TOP_MUTANTS))
def test_top_counter_check_fails_on_mutants(monkeypatch, mutant):
    name, method, message = TOP_MUTANTS[mutant]
    monkeypatch.setattr(sm.Engine, name, method)
    with pytest.raises(AssertionError, match=message):
        check_top_counters()


# Scenario builder and vector files

def test_record_fields_round_trip():
    word = vx.header(vx.OP_CYCLE, 7, 5, 0, 0x1122334455667788, (1 << 127) | 3, (1 << 77) | 9)
    assert vx.get(word, "op") == vx.OP_CYCLE and vx.get(word, "byte1") == 7
    assert vx.get(word, "src") == 0x1122334455667788
    assert vx.get(word, "dst") == (1 << 127) | 3
    assert vx.get(word, "exp") == (1 << 77) | 9
    assert len(vx.to_hex(word)) == 80
    with pytest.raises(ValueError):
        vx.pack(src=1 << 64)


def test_hold_with_alert_in_flight_is_refused():
    s = Scenario("bad")
    s.reset_both()
    key = 0xABCDEF
    for pos in range(16):
        s.cycle(1, key, dest_at(pos))
    s.hold(0)
    s.ring_check(0, sm.A_AGREE)
    with pytest.raises(ScenarioError):
        s.end()


def test_hold_that_depends_on_timing_is_refused():
    s = Scenario("bad")
    s.reset_both()
    s.hold(0)
    s.ring_write(sm.TOP_NODE, sm.A_CMD, 1)
    s.ring_check(sm.TOP_NODE, sm.A_STATE, sample=True)
    with pytest.raises(ScenarioError):
        s.end()


def test_counter_read_after_header_hold_is_refused():
    s = Scenario("bad")
    s.reset_both()
    s.hold(1, 0x55, dest_at(0))
    s.ring_check(sm.TOP_NODE, sm.A_HDR_LO, sample=True)
    with pytest.raises(ScenarioError):
        s.end()


def test_generated_files_match_the_generator():
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_mode_fails_on_a_changed_file(tmp_path):
    source = os.path.join(ROOT, "tests", "cases", "scrub_rate.hex")
    with open(source) as handle:
        lines = handle.read().splitlines()
    # Change the last digit of the record before END
    lines[-2] = lines[-2][:-1] + ("0" if lines[-2][-1] != "0" else "1")
    (tmp_path / "scrub_rate.hex").write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check",
                             "--out", str(tmp_path), "--only", "scrub_rate"],
                            capture_output=True, text=True)
    assert result.returncode != 0


def test_player_agrees_with_a_file_and_finds_a_change(tmp_path):
    source = os.path.join(ROOT, "tests", "cases", "table.hex")
    s, mismatches = play.play(source, verbose=False)
    assert not mismatches and len(s.alert_log) > 32
    with open(source) as handle:
        lines = handle.read().splitlines()
    # Flip the expected alert_valid flag of the first CYCLE record that expects an alert
    for number, line in enumerate(lines):
        if line.startswith("01") and int(line[4:6], 16) & vx.F_EXP_VALID:
            lines[number] = line[:4] + "%02x" % (int(line[4:6], 16) ^ vx.F_EXP_VALID) + line[6:]
            break
    changed = tmp_path / "table.hex"
    changed.write_text("\n".join(lines) + "\n")
    _, mismatches = play.play(str(changed), verbose=False)
    assert mismatches
