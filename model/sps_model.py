"""Dunedin-SPS reference model"""

import copy

BITMAP_WIDTHS = (16, 32, 64)
DEST_POLYS = {16: 0x13, 32: 0x25, 64: 0x43}
ROW_POLYS = (0x11D, 0x12B, 0x12D, 0x14D, 0x15F, 0x163, 0x165, 0x169)
CHAIN_ORDER = (3, 7, 6, 2, 1, 5, 4, 0)
ROWS = 8
CELLS = 256
TABLE_SIZE = 16
FIFO_DEPTH = 16

# Timing choices that the RTL must match, kept together

# Edges from the top's epoch change (a) to the new epoch in the row input
# registers (C); the flush of reports happens at C + 1.
EPOCH_TO_ROW_INPUT = 3
# A row's scrub_done rises this many edges after the edge at which the
# scrub op for index 255 enters the cell-index register.
SCRUB_DONE_LAG = 0
# The top registers the AND of the eight scrub_done outputs in this many
# stages, and toggles the epoch at the edge after the last stage shows all
# done, when an advance is pending and EPOCH_GUARD edges have passed since
# the last change.
SCRUB_DONE_STAGES = 1
EPOCH_GUARD = 8
# Shortest gap between local launches; bit 0 of the launch sequence adds one
LAUNCH_GAP = 8
# Launch sequence after rst_n, with row_id in the low bits
LAUNCH_SEQUENCE_RESET = 0x80
# FIFO room and emptiness are judged on the occupancy before the edge,
# without the entry that leaves at the same edge.
FIFO_COUNT_BEFORE_POP = True

# Drop counters stop here until a reset
DROP_LIMIT = 0xFFFF

# Configuration defaults
DEFAULT_THRESHOLD = 16
DEFAULT_REPORT_ENABLE = 1
DEFAULT_AGREE = 4
DEFAULT_HDR_ENABLE = 1

# Entry states
FREE, OPEN, MARKED, TAKEN, CARRIED = range(5)
STATE_NAMES = ("free", "open", "marked", "taken", "carried")

# Op kinds in the row pipeline
UPDATE, SCRUB = 1, 2


def clog2(value):
    return (value - 1).bit_length()


def poly_mod(value, poly):
    """Remainder of value by poly, both read as polynomials over GF(2)."""
    degree = poly.bit_length() - 1
    for bit in range(value.bit_length() - 1, degree - 1, -1):
        if (value >> bit) & 1:
            value ^= poly << (bit - degree)
    return value


def lfsr_remainder(value, width, poly):
    """Galois LFSR state after shifting in width bits of value, MSB first."""
    degree = poly.bit_length() - 1
    top = 1 << degree
    state = 0
    for bit in range(width - 1, -1, -1):
        state = (state << 1) | ((value >> bit) & 1)
        if state & top:
            state ^= poly
    return state


class Params:
    """Derived sizes for one BITMAP_W."""

    def __init__(self, bitmap_w=32):
        if bitmap_w not in BITMAP_WIDTHS:
            raise ValueError("BITMAP_W must be 16, 32 or 64, not %r" % bitmap_w)
        self.bitmap_w = bitmap_w
        self.pos_w = bitmap_w.bit_length() - 1
        self.cnt_w = clog2(bitmap_w + 1)
        self.cell_w = bitmap_w + self.cnt_w + 1 + 64 * self.cnt_w
        self.words = -(-self.cell_w // 64)
        self.macros = 2 * self.words
        self.update_w = 1 + 1 + self.pos_w + 64
        self.report_w = 1 + 3 + self.cnt_w + 64
        self.alert_w = 64 + 8 + self.cnt_w
        self.dest_poly = DEST_POLYS[bitmap_w]
        self.total_shift = bitmap_w
        self.tag_shift = bitmap_w + self.cnt_w
        self.counter_shift = bitmap_w + self.cnt_w + 1
        self.cnt_mask = (1 << self.cnt_w) - 1


# Hash results are kept across instances, since they never change
_key_index = {}
_dest_pos = {}
_spread = {}


def key_index(key, row_id):
    found = _key_index.get((key, row_id))
    if found is None:
        found = poly_mod(key, ROW_POLYS[row_id])
        _key_index[(key, row_id)] = found
    return found


def dest_pos(dst, params):
    found = _dest_pos.get((dst, params.bitmap_w))
    if found is None:
        found = poly_mod(dst, params.dest_poly)
        _dest_pos[(dst, params.bitmap_w)] = found
    return found


def spread_key(key, cnt_w):
    """Key bit i moved to bit cnt_w * i, so one add increments its counters."""
    found = _spread.get((key, cnt_w))
    if found is None:
        found = 0
        for bit in range(64):
            if (key >> bit) & 1:
                found |= 1 << (cnt_w * bit)
        _spread[(key, cnt_w)] = found
    return found


# Cells are integers in the cell format of the specification

def cell_fields(cell, params):
    bitmap = cell & ((1 << params.bitmap_w) - 1)
    total = (cell >> params.total_shift) & params.cnt_mask
    tag = (cell >> params.tag_shift) & 1
    counters = [(cell >> (params.counter_shift + params.cnt_w * i)) & params.cnt_mask
                for i in range(64)]
    return bitmap, total, tag, counters


def make_cell(bitmap, total, tag, counters, params):
    cell = bitmap | (total << params.total_shift) | (tag << params.tag_shift)
    for i, count in enumerate(counters):
        cell |= count << (params.counter_shift + params.cnt_w * i)
    return cell


def cell_words(cell, params):
    return [(cell >> (64 * k)) & ((1 << 64) - 1) for k in range(params.words)]


def update_cell(cell, epoch, pos, key, params):
    """Apply one valid update; returns the new cell and whether the bit was new."""
    if ((cell >> params.tag_shift) & 1) != epoch:
        cell = 0
    bit = 1 << pos
    new = not (cell & bit)
    if new:
        cell += bit + (1 << params.total_shift) + (spread_key(key, params.cnt_w) << params.counter_shift)
    cell = (cell & ~(1 << params.tag_shift)) | (epoch << params.tag_shift)
    return cell, new


def scrub_cell(cell, epoch, params):
    if ((cell >> params.tag_shift) & 1) != epoch:
        return epoch << params.tag_shift
    return cell


def decode_key(cell, params):
    """Key bit i is one when 2 x counter i > total."""
    total = (cell >> params.total_shift) & params.cnt_mask
    counters = cell >> params.counter_shift
    key = 0
    for bit in range(64):
        if 2 * ((counters >> (params.cnt_w * bit)) & params.cnt_mask) > total:
            key |= 1 << bit
    return key


def cell_total(cell, params):
    return (cell >> params.total_shift) & params.cnt_mask


class Row:
    """One sps_row: input register to chain register."""

    def __init__(self, row_id, params):
        self.row_id = row_id
        self.params = params
        self.reset()

    def reset(self):
        self.cells = [0] * CELLS
        # Clear registers; each holds its value after the last edge
        self.in_reg = (False, 0, 0, 0)
        self.idx_reg = None
        self.addr_reg = None
        self.data_reg = None
        self.res_reg = None
        self.fwd1 = None
        self.fwd2 = None
        self.report_reg = None
        self.fifo = []
        self.chain_reg = None
        self.last_launch = None
        self.launch_gap = LAUNCH_GAP
        self.launch_sequence = LAUNCH_SEQUENCE_RESET | self.row_id
        self.epoch = 0
        self.scrub_ptr = 0
        self.scrub_active = False
        self.scrub_done = True
        self.scrub_done_at = None
        self.applied = 0
        self.posted = 0
        self.dropped = 0
        self.threshold = DEFAULT_THRESHOLD
        self.report_enable = DEFAULT_REPORT_ENABLE

    def edge(self, t, relay, upstream):
        """Rising edge t; relay and upstream are values before the edge."""
        params = self.params
        in_reg = self.in_reg
        flush = in_reg[1] != self.epoch

        # Write the result of the op at its edge 8, after the read of edge 5
        addr_next = None
        if self.idx_reg is not None:
            op = self.idx_reg
            addr_next = op + (self.cells[op[4]],)
        if self.res_reg is not None:
            self.cells[self.res_reg[2]] = self.res_reg[3]

        # Update with forwarding from the three ops ahead
        res_next = None
        data = self.data_reg
        if data is not None:
            kind, epoch, pos, key, index, cell = data
            for ahead in (self.res_reg, self.fwd1, self.fwd2):
                if ahead is not None and ahead[2] == index:
                    cell = ahead[3]
                    break
            if kind == UPDATE:
                cell, new = update_cell(cell, epoch, pos, key, params)
                self.applied = (self.applied + 1) & 0xFFFFFFFF
            else:
                cell = scrub_cell(cell, epoch, params)
                new = False
            res_next = (kind, epoch, index, cell, new, key)

        # Load the report register: threshold, epoch, majority decode
        report_next = None
        res = self.res_reg
        if (not flush and res is not None and res[0] == UPDATE and self.report_enable
                and res[1] == self.epoch):
            total = cell_total(res[3], params)
            if total >= self.threshold:
                report_next = (res[4], self.row_id, total, decode_key(res[3], params))

        # Load the chain register and the FIFO
        chain_next = None
        if flush:
            self.fifo = []
        else:
            before = len(self.fifo)
            clear = self.last_launch is None or t - self.last_launch >= self.launch_gap
            report = self.report_reg
            if upstream is not None:
                chain_next = upstream
            elif clear and self.fifo:
                chain_next = self.fifo.pop(0)
                self.launch(t)
            elif clear and report is not None:
                chain_next = report[1:]
                self.launch(t)
                self.posted = (self.posted + 1) & 0xFFFF
                report = None
            if report is not None:
                count = before if FIFO_COUNT_BEFORE_POP else len(self.fifo)
                if report[0]:
                    if count < FIFO_DEPTH:
                        self.fifo.append(report[1:])
                        self.posted = (self.posted + 1) & 0xFFFF
                    else:
                        self.dropped = min(self.dropped + 1, DROP_LIMIT)
                elif count == 0:
                    self.fifo.append(report[1:])
                    self.posted = (self.posted + 1) & 0xFFFF

        # Load the cell index: key hash, or a scrub op in a free cycle
        idx_next = None
        if in_reg[0]:
            idx_next = (UPDATE, in_reg[1], in_reg[2], in_reg[3], key_index(in_reg[3], self.row_id))
        elif self.scrub_active and not flush:
            idx_next = (SCRUB, in_reg[1], 0, 0, self.scrub_ptr)
            if self.scrub_ptr == CELLS - 1:
                self.scrub_active = False
                self.scrub_done_at = t + SCRUB_DONE_LAG
            else:
                self.scrub_ptr += 1
        if self.scrub_done_at is not None and t >= self.scrub_done_at:
            self.scrub_done = True
            self.scrub_done_at = None

        # Flush on a new epoch at the row input
        if flush:
            self.epoch = in_reg[1]
            self.scrub_ptr = 0
            self.scrub_active = True
            self.scrub_done = False
            self.scrub_done_at = None
            report_next = None

        self.in_reg = relay
        self.idx_reg = idx_next
        self.data_reg = self.addr_reg
        self.addr_reg = addr_next
        self.fwd2 = self.fwd1
        self.fwd1 = self.res_reg
        self.res_reg = res_next
        self.report_reg = report_next
        self.chain_reg = chain_next

    def launch(self, t):
        """Local launch at edge t: set the next gap, then shift the launch sequence."""
        sequence = self.launch_sequence
        self.last_launch = t
        self.launch_gap = LAUNCH_GAP + (sequence & 1)
        feedback = ((sequence >> 7) ^ (sequence >> 5) ^ (sequence >> 4) ^ (sequence >> 3)) & 1
        self.launch_sequence = ((sequence << 1) | feedback) & 0xFF

    def state(self, t):
        wait = 0 if self.last_launch is None else max(0, self.launch_gap - (t - self.last_launch))
        done_at = None if self.scrub_done_at is None else self.scrub_done_at - t
        return (tuple(self.cells), self.in_reg, self.idx_reg, self.addr_reg, self.data_reg,
                self.res_reg, self.fwd1, self.fwd2, self.report_reg, tuple(self.fifo),
                self.chain_reg, wait, self.launch_sequence, self.epoch, self.scrub_ptr,
                self.scrub_active, self.scrub_done, done_at, self.posted, self.dropped,
                self.threshold, self.report_enable)


class Engine:
    """sps_top with its eight rows, in the clk domain."""

    def __init__(self, bitmap_w=32):
        self.params = Params(bitmap_w)
        self.rows = [Row(r, self.params) for r in range(ROWS)]
        self.t = 0
        self.log = None
        self.reset()

    def reset(self):
        for row in self.rows:
            row.reset()
        self.hdr_reg = (False, 0, 0)
        self.hash_reg = (False, 0, 0, 0)
        self.relay_reg = (False, 0, 0, 0)
        self.epoch = 0
        self.pending = False
        self.last_change = None
        self.done_pipe = [True] * SCRUB_DONE_STAGES
        self.flush_at = None
        self.chain_in = None
        self.compare = None
        self.table = [[FREE, 0, 0, 0, 0, 0] for _ in range(TABLE_SIZE)]
        self.sequence = 0
        self.alert = None
        self.headers = 0
        self.alerts_taken = 0
        self.replaced = 0
        self.table_drops = 0
        self.epochs = 0
        self.agree = DEFAULT_AGREE
        self.hdr_enable = DEFAULT_HDR_ENABLE

    @property
    def done_reg(self):
        return self.done_pipe[-1]

    # Outputs after the last edge

    @property
    def alert_valid(self):
        return self.alert is not None

    @property
    def alert_data(self):
        return 0 if self.alert is None else self.alert[1]

    def alert_word(self, entry):
        return entry[1] | (entry[2] << 64) | (entry[3] << 72)

    def _note(self, text):
        if self.log is not None:
            self.log.append((self.t, text))

    def _choose_entry(self):
        """Entry for a new key: free, then oldest taken, then oldest open."""
        for index, entry in enumerate(self.table):
            if entry[0] == FREE:
                return index
        for state in (TAKEN, OPEN):
            stamps = [(entry[5], index) for index, entry in enumerate(self.table) if entry[0] == state]
            if stamps:
                return min(stamps)[1]
        return None

    def _apply_report(self, report):
        row, total, key = report
        self.sequence += 1
        table = self.table
        bit = 1 << row
        need = max(1, self.agree)
        for entry in table:
            if entry[0] in (OPEN, MARKED, TAKEN) and entry[1] == key:
                if total > entry[3]:
                    entry[3] = total
                if not entry[2] & bit:
                    entry[2] |= bit
                    entry[4] += 1
                entry[5] = self.sequence
                if entry[0] == OPEN and entry[4] >= need:
                    entry[0] = MARKED
                return
        choice = self._choose_entry()
        if choice is None:
            self.table_drops = min(self.table_drops + 1, DROP_LIMIT)
            self._note("table drop key %016x row %d" % (key, row))
            return
        if table[choice][0] != FREE:
            self.replaced = (self.replaced + 1) & 0xFFFF
        table[choice] = [MARKED if need <= 1 else OPEN, key, bit, total, 1, self.sequence]

    def step(self, hdr_valid, src, dst, alert_ready):
        """One rising edge of clk; returns (alert_valid, alert_data) after it."""
        t = self.t
        rows = self.rows
        table = self.table

        # Take the values before the edge
        upstream = {}
        previous = None
        for r in CHAIN_ORDER:
            upstream[r] = previous
            previous = rows[r].chain_reg
        tail = previous
        all_done = all(row.scrub_done for row in rows)
        relay = self.relay_reg
        epoch = self.epoch
        flush = self.flush_at == t

        # Take the alert, then load the lowest marked or carried entry
        alert = self.alert
        taken = alert is not None and bool(alert_ready)
        load = None
        if alert is None or taken:
            held = None if alert is None else alert[0]
            for index, entry in enumerate(table):
                if entry[0] in (MARKED, CARRIED) and index != held:
                    load = (index, self.alert_word(entry))
                    break

        # Apply the report in the compare register
        if self.compare is not None and not flush:
            self._apply_report(self.compare)
        if taken:
            entry = table[alert[0]]
            entry[0] = TAKEN if entry[0] == MARKED else FREE
            self.alerts_taken = (self.alerts_taken + 1) & 0xFFFF
            self._note("alert taken %020x" % alert[1])
        if flush:
            for entry in table:
                if entry[0] in (OPEN, TAKEN):
                    entry[0] = FREE
                elif entry[0] == MARKED:
                    entry[0] = CARRIED
        if alert is None or taken:
            self.alert = load

        if self.log is not None and tail is not None:
            self._note("report row %d total %d key %016x" % tail)

        # Shift the chain input and compare registers
        self.compare = None if flush else self.chain_in
        self.chain_in = None if flush else tail

        # Toggle the epoch for a pending advance
        guard_clear = self.last_change is None or t - self.last_change >= EPOCH_GUARD
        if self.pending and self.done_reg and guard_clear:
            self.epoch ^= 1
            self.pending = False
            self.last_change = t
            self.flush_at = t + EPOCH_TO_ROW_INPUT + 1
            self.epochs = (self.epochs + 1) & 0xFFFF
            self._note("epoch %d" % self.epoch)
        self.done_pipe = [all_done] + self.done_pipe[:-1]

        # Register the header, the destination hash and the relay
        valid, hsrc, hdst = self.hdr_reg
        accepted = valid and self.hdr_enable
        if accepted:
            self.headers = (self.headers + 1) & 0xFFFFFFFF
        self.relay_reg = self.hash_reg
        if accepted:
            self.hash_reg = (True, epoch, dest_pos(hdst, self.params), hsrc)
        else:
            self.hash_reg = (False, epoch, 0, 0)
        self.hdr_reg = (True, src, dst) if hdr_valid else (False, 0, 0)

        # Clock the rows
        for r in range(ROWS):
            rows[r].edge(t, relay, upstream[r])

        self.t = t + 1
        return self.alert_valid, self.alert_data

    def quiet(self):
        """True when nothing is in flight and no alert is waiting."""
        if self.alert is not None or self.chain_in is not None or self.compare is not None:
            return False
        if any(entry[0] in (MARKED, CARRIED) for entry in self.table):
            return False
        if self.hash_reg[0] or self.relay_reg[0] or self.hdr_reg[0]:
            return False
        for row in self.rows:
            if row.in_reg[0] or row.report_reg or row.fifo or row.chain_reg:
                return False
            for op in (row.idx_reg, row.addr_reg, row.data_reg, row.res_reg):
                if op is not None and op[0] == UPDATE:
                    return False
        return True

    def state(self, with_counters=True):
        t = self.t
        guard = EPOCH_GUARD if self.last_change is None else min(EPOCH_GUARD, t - self.last_change)
        flush = None if self.flush_at is None or self.flush_at < t else self.flush_at - t
        rows = []
        for row in self.rows:
            item = row.state(t)
            if with_counters:
                item = item + (row.applied,)
            rows.append(item)
        top = (self.hdr_reg, self.hash_reg, self.relay_reg, self.epoch, self.pending, guard,
               tuple(self.done_pipe), flush, self.chain_in, self.compare,
               tuple(tuple(entry) for entry in self.table), self.sequence, self.alert,
               self.alerts_taken, self.replaced, self.table_drops, self.epochs,
               self.agree, self.hdr_enable)
        if with_counters:
            top = top + (self.headers,)
        return (top, tuple(rows))

    def snapshot(self, node):
        """Status registers of one node as the core would copy them."""
        if node == 0:
            state = self.epoch | (int(self.pending) << 1) | (int(self.done_reg) << 2)
            return {0x11: state, 0x12: self.headers & 0xFFFF, 0x13: self.headers >> 16,
                    0x14: self.alerts_taken, 0x15: self.replaced, 0x16: self.table_drops,
                    0x17: self.epochs}
        row = self.rows[node - 1]
        state = int(row.scrub_done) | (row.epoch << 1)
        return {0x11: state, 0x12: row.applied & 0xFFFF, 0x13: row.applied >> 16,
                0x14: row.posted, 0x15: row.dropped}


# Ring register map
TOP_NODE = 0
NODES = 9
A_AGREE = 0x01
A_THRESH = 0x01
A_CTRL = 0x02
A_CMD = 0x03
A_LINK = 0x08
A_SAMPLE = 0x10
A_STATE = 0x11
A_HDR_LO = 0x12
A_HDR_HI = 0x13
A_ALERTS = 0x14
A_REPLACED = 0x15
A_TDROP = 0x16
A_EPOCHS = 0x17
A_APPLIED_LO = 0x12
A_APPLIED_HI = 0x13
A_POSTED = 0x14
A_DROPPED = 0x15
LINK_OUT_OF_RESET = 0x0008


class System:
    """Engine plus the ring registers and their transfers to the core.

    Ring accesses have no time here: each takes effect at the point where
    it is applied, and the caller checks that the result does not depend on
    where that point falls.
    """

    def __init__(self, bitmap_w=32):
        self.engine = Engine(bitmap_w)
        self.params = self.engine.params
        self.snap = [None] * NODES
        self.ring_defaults()
        self.resend = False

    def ring_defaults(self):
        self.agree = DEFAULT_AGREE
        self.hdr_enable = DEFAULT_HDR_ENABLE
        self.thresholds = [DEFAULT_THRESHOLD] * ROWS
        self.report_enables = [DEFAULT_REPORT_ENABLE] * ROWS

    def ring_is_default(self):
        return (self.agree == DEFAULT_AGREE and self.hdr_enable == DEFAULT_HDR_ENABLE
                and self.thresholds == [DEFAULT_THRESHOLD] * ROWS
                and self.report_enables == [DEFAULT_REPORT_ENABLE] * ROWS)

    def transfer(self):
        """The core takes the ring registers' configuration."""
        engine = self.engine
        engine.agree = self.agree
        engine.hdr_enable = self.hdr_enable
        for r, row in enumerate(engine.rows):
            row.threshold = self.thresholds[r]
            row.report_enable = self.report_enables[r]
        self.resend = False

    def core_reset(self):
        self.engine.reset()
        self.snap = [None] * NODES
        # The node sends its configuration again; until then the core runs on defaults
        self.resend = not self.ring_is_default()

    def ring_reset(self):
        self.ring_defaults()
        self.snap = [None] * NODES
        self.transfer()

    def both_reset(self):
        self.engine.reset()
        self.ring_defaults()
        self.snap = [None] * NODES
        self.resend = False

    def write(self, node, addr, data):
        """Ring write; returns the done bit."""
        if node >= NODES:
            return 0
        if node == TOP_NODE:
            if addr == A_AGREE:
                self.agree = data & 0xF
                self.transfer()
            elif addr == A_CTRL:
                self.hdr_enable = data & 1
                self.transfer()
            elif addr == A_CMD and data & 1:
                self.engine.pending = True
            elif addr == A_SAMPLE:
                self.sample(node)
        else:
            r = node - 1
            if addr == A_THRESH:
                self.thresholds[r] = data & self.params.cnt_mask
                self.transfer()
            elif addr == A_CTRL:
                self.report_enables[r] = data & 1
                self.transfer()
            elif addr == A_SAMPLE:
                self.sample(node)
        return 1

    def sample(self, node):
        self.snap[node] = self.engine.snapshot(node)

    def read(self, node, addr, data=0):
        """Ring read; returns (done, data word)."""
        if node >= NODES:
            return 0, data
        if addr == A_LINK:
            return 1, LINK_OUT_OF_RESET
        if node == TOP_NODE:
            if addr == A_AGREE:
                return 1, self.agree
            if addr == A_CTRL:
                return 1, self.hdr_enable
        else:
            if addr == A_THRESH:
                return 1, self.thresholds[node - 1]
            if addr == A_CTRL:
                return 1, self.report_enables[node - 1]
        snap = self.snap[node]
        if snap is not None and addr in snap:
            return 1, snap[addr]
        return 1, 0

    def step(self, hdr_valid, src, dst, alert_ready):
        return self.engine.step(hdr_valid, src, dst, alert_ready)

    def state(self, with_counters=True):
        ring = (self.agree, self.hdr_enable, tuple(self.thresholds), tuple(self.report_enables),
                self.resend, tuple(s is None for s in self.snap))
        return (self.engine.state(with_counters), ring)

    def clone(self):
        log = self.engine.log
        self.engine.log = None
        other = copy.deepcopy(self)
        self.engine.log = log
        return other
