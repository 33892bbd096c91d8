# ==========================================================================
# doorway_model.py : bit-exact reference model of doorway-pa
# ==========================================================================

import math
from collections import deque


# --------------------------------------------------------------------------
# Sizes and constants
# --------------------------------------------------------------------------

DIRECTIONS     = 12
LABELS         = 256
FREE_LOW       = 32
FIFO_DEPTH     = 32
MAX_WIDTH      = 1024
MAX_LINES      = 4096
COPY_BLANKING  = 32
CORE_PERIOD_PS = 8695

# A READ is issued only once the record buffer is free, so consecutive
# records stand this far apart even under backlog. The workload run showed
# 10 to 12 core cycles at 12 and at 16 directions, and the larger is taken.
READ_CYCLES    = 12

ADDR_ID              = 0x00
ADDR_CONTROL         = 0x01
ADDR_CAPTURE         = 0x02
ADDR_BINNING         = 0x03
ADDR_STATUS          = 0x04
ADDR_IRQ_ENABLE      = 0x05
ADDR_FRAMES          = 0x06
ADDR_PARTICLES       = 0x07
ADDR_RECORDS_SENT    = 0x08
ADDR_RECORDS_DROPPED = 0x09
ADDR_HIST_ADDR       = 0x0A
ADDR_HIST_DATA       = 0x0B

CONTROL_ENABLE     = 0x1
CONTROL_CAM_RESET  = 0x2
CONTROL_SOFT_RESET = 0x4
CONTROL_HIST_CLEAR = 0x8

STATUS_FRAME_DONE     = 0x01
STATUS_FIFO_OVERFLOW  = 0x02
STATUS_LABEL_OVERFLOW = 0x04
STATUS_LINE_OVERFLOW  = 0x08
STATUS_RECORD_DROPPED = 0x10

RESET_CAPTURE = 0x200
RESET_BINNING = 0x822
IDCODE_PART   = 0xD0A0

ENTRY_RUN         = 0
ENTRY_LINE_END    = 1
ENTRY_FRAME_START = 2
ENTRY_FRAME_END   = 3


def round_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def projection_constants(directions):
    cosines = []
    sines   = []
    heights = []
    for d in range(directions):
        theta = math.pi * d / directions
        cosines.append(round_away(16384 * math.cos(theta)))
        sines.append(round_away(16384 * math.sin(theta)))
        heights.append(round_away(4 * math.sin(theta)))
    return cosines, sines, heights


# Sizes that follow DIRECTIONS, set again for the cases of another build
def configure(directions):
    global DIRECTIONS, RECORD_CYCLES, ID_VALUE, IDCODE, COS_TABLE, SIN_TABLE, HEIGHT_TABLE
    assert directions % 2 == 0 and 12 <= directions <= 18, "DIRECTIONS must be even, 12 to 18"
    DIRECTIONS    = directions
    RECORD_CYCLES = 2 * 4 * (directions // 2 + 1) + READ_CYCLES
    ID_VALUE      = 0xD0A50100 | directions
    IDCODE        = (0x1 << 28) | ((IDCODE_PART + directions - 12) << 12) | 0x001
    COS_TABLE, SIN_TABLE, HEIGHT_TABLE = projection_constants(directions)


configure(DIRECTIONS)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def projection(xq, yq, d):
    return to_signed16((xq * COS_TABLE[d] + yq * SIN_TABLE[d] + 8192) >> 14)


# --------------------------------------------------------------------------
# Capture: threshold and quarter-pixel run ends
# --------------------------------------------------------------------------

def quarter_step(a, b):
    return int(4 * a >= b) + int(4 * a >= 2 * b) + int(4 * a >= 3 * b)


def line_runs(pixels, threshold, polarity):
    width  = len(pixels)
    values = [(1023 - g) if polarity else g for g in pixels]
    runs   = []
    x = 0
    while x < width:
        if values[x] >= threshold:
            x += 1
            continue
        xs = x
        while x + 1 < width and values[x + 1] < threshold:
            x += 1
        xe = x
        if xs == 0:
            ql = 0
        else:
            a  = values[xs - 1] - threshold
            b  = values[xs - 1] - values[xs]
            ql = 4 * xs - 2 + quarter_step(a, b)
        if xe == width - 1:
            qr = 4 * width
        else:
            a  = threshold - values[xe]
            b  = values[xe + 1] - values[xe]
            qr = 4 * xe + 2 + quarter_step(a, b)
        runs.append((xs, xe, ql, qr))
        x += 1
    return runs


# --------------------------------------------------------------------------
# Particle record
# --------------------------------------------------------------------------

class Record:
    __slots__ = ("pmin", "pmax", "area", "runs", "top")

    def __init__(self, ql, qr, y, top):
        yq = 4 * y + 2
        self.pmin = []
        self.pmax = []
        for d in range(DIRECTIONS):
            left  = projection(ql, yq, d)
            right = projection(qr, yq, d)
            self.pmin.append(min(left, right))
            self.pmax.append(max(left, right))
        self.area = qr - ql
        self.runs = 1
        self.top  = top

    def combine(self, other):
        for d in range(DIRECTIONS):
            self.pmin[d] = min(self.pmin[d], other.pmin[d])
            self.pmax[d] = max(self.pmax[d], other.pmax[d])
        self.area = min(self.area + other.area, (1 << 24) - 1)
        self.runs = min(self.runs + other.runs, (1 << 20) - 1)
        self.top  = min(self.top + other.top, (1 << 20) - 1)

    def words(self):
        result = []
        for bank in range(DIRECTIONS // 2):
            word = 0
            word |= (self.pmin[2 * bank] & 0xFFFF)
            word |= (self.pmax[2 * bank] & 0xFFFF) << 16
            word |= (self.pmin[2 * bank + 1] & 0xFFFF) << 32
            word |= (self.pmax[2 * bank + 1] & 0xFFFF) << 48
            result.append(word)
        result.append((self.top << 44) | (self.runs << 24) | self.area)
        return result

    def transfers(self):
        result = []
        for word in self.words():
            for half in range(4):
                result.append((word >> (16 * half)) & 0xFFFF)
        return result

    def shape(self):
        extents = [self.pmax[d] - self.pmin[d] + HEIGHT_TABLE[d] for d in range(DIRECTIONS)]
        feret = max(extents)
        width = min(extents)
        perimeter = 2 * (self.runs + self.top)
        sphere = min(127, (652 * self.area) // (perimeter * perimeter))
        return feret, width, sphere


# --------------------------------------------------------------------------
# Labeler with its equivalence table and line lists
# --------------------------------------------------------------------------

FORM_FREE   = 0
FORM_ROOT   = 1
FORM_MEMBER = 2
FORM_CLOSED = 3


class LineRun:
    __slots__ = ("xs", "xe", "label", "matched")

    def __init__(self, xs, xe, label):
        self.xs      = xs
        self.xe      = xe
        self.label   = label
        self.matched = False


# A closed label is freed here at its close. The chip frees it when
# statistics takes the particle, which is prompt only while fewer than 32
# labels are free, so a LABEL_OVERFLOW that depends on timing can come
# earlier in the chip than here. Cases keep a wide margin on either side.
class Labeler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.form     = [FORM_FREE] * LABELS
        self.link     = [0] * LABELS
        self.tag      = [0] * LABELS
        self.end      = [0] * LABELS
        self.fresh    = 0
        self.free     = []
        self.records  = {}
        self.held     = []
        self.prev     = []
        self.cur      = []
        self.pointer  = 0
        self.line     = 0
        self.in_frame = False
        self.dropping = False
        self.in_use   = 0
        self.peak_use = 0
        self.merges   = 0

    # labels
    def allocate(self):
        if self.fresh < LABELS:
            label = self.fresh
            self.fresh += 1
        elif self.free:
            label = self.free.pop()
        else:
            return None
        self.in_use += 1
        self.peak_use = max(self.peak_use, self.in_use)
        return label

    def release(self, label):
        self.form[label] = FORM_FREE
        self.free.append(label)
        self.in_use -= 1

    def find(self, label):
        while self.form[label] == FORM_MEMBER:
            label = self.link[label]
        assert self.form[label] == FORM_ROOT, "line list names a label that is not open"
        return label

    def clear_labels(self):
        self.form    = [FORM_FREE] * LABELS
        self.fresh   = 0
        self.free    = []
        self.records = {}
        self.held    = []
        self.in_use  = 0

    # frame framing
    def frame_start(self):
        self.in_frame = True
        self.dropping = False
        self.prev     = []
        self.cur      = []
        self.pointer  = 0
        self.line     = 0

    # retire one previous-line run, cost in core cycles
    def retire(self, run, closes):
        if run.matched:
            return 0
        root = self.find(run.label)
        if self.tag[root] == ((self.line - 1) & 1) and self.end[root] == (run.xe >> 1):
            self.form[root] = FORM_CLOSED
            closes.append(self.records.pop(root))
            self.release(root)
            return 2
        return 1

    # one run, returns its cost and None, "label" or "line"
    def run(self, ql, qr, closes):
        if self.line >= MAX_LINES:
            return 0, "line"
        xs = (ql + 2) >> 2
        xe = (qr - 2) >> 2
        cost = 2

        while self.pointer < len(self.prev) and self.prev[self.pointer].xe + 1 < xs:
            cost += self.retire(self.prev[self.pointer], closes)
            self.pointer += 1

        root    = None
        merged  = []
        covered = 0
        index   = self.pointer
        while index < len(self.prev) and self.prev[index].xs <= xe + 1:
            previous = self.prev[index]
            covered += max(0, min(xe, previous.xe) - max(xs, previous.xs) + 1)
            found = self.find(previous.label)
            if root is None:
                root = found
            elif found != root:
                self.form[found] = FORM_MEMBER
                self.link[found] = root
                self.held.append((found, self.line))
                self.merges += 1
                merged.append(found)
            previous.matched = True
            if previous.xe <= xe:
                index += 1
                self.pointer = index
            else:
                break

        first = root is None
        if first:
            root = self.allocate()
            if root is None:
                return cost, "label"
        self.form[root] = FORM_ROOT
        self.tag[root]  = self.line & 1
        self.end[root]  = xe >> 1
        self.cur.append(LineRun(xs, xe, root))

        increment = Record(ql, qr, self.line, (xe - xs + 1) - covered)
        if first:
            self.records[root] = increment
        else:
            # The last merge carries the run, and the accumulator sums its
            # source with the run before the stored record
            record = self.records[root]
            sources = [self.records.pop(source) for source in merged]
            operand = increment
            if sources:
                operand = sources.pop()
                operand.combine(increment)
            for source in sources:
                record.combine(source)
            record.combine(operand)
        return cost + len(merged), None

    def line_end(self, closes):
        cost = 0
        while self.pointer < len(self.prev):
            cost += self.retire(self.prev[self.pointer], closes)
            self.pointer += 1
        keep = []
        for label, merge_line in self.held:
            if merge_line <= self.line - 1:
                self.release(label)
            else:
                keep.append((label, merge_line))
        self.held    = keep
        self.prev    = self.cur
        self.cur     = []
        self.pointer = 0
        self.line   += 1
        return cost

    def frame_end(self, closes):
        cost = self.line_end(closes)
        cost += self.line_end(closes)
        for label, merge_line in self.held:
            self.release(label)
        self.held     = []
        self.prev     = []
        self.in_frame = False
        return cost

    def discard(self):
        self.clear_labels()
        self.prev     = []
        self.cur      = []
        self.pointer  = 0
        self.dropping = True

    def open_count(self):
        return self.in_use


# --------------------------------------------------------------------------
# Core timing estimate
# --------------------------------------------------------------------------

# FIFO overflow, record drops and the label margin depend on timing, so
# they come from this estimate of the labeler's service time (per-line cost
# rule) and of the record buffer. Nothing else in the model reads it.
class CoreTiming:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pending      = deque()
        self.finish       = 0.0
        self.peak         = 0
        self.buffer_free  = 0.0
        self.queue        = deque()
        self.min_free     = LABELS
        self.drop_risk    = False
        self.record_times = []
        self.flag_times   = []

    def admit(self, time):
        while self.pending and self.pending[0] <= time:
            self.pending.popleft()
        if len(self.pending) >= FIFO_DEPTH:
            return False
        self.peak = max(self.peak, len(self.pending) + 1)
        return True

    def serve(self, time, cost):
        start = max(time, self.finish)
        self.finish = start + cost
        self.pending.append(start)
        return self.finish

    def closes(self, time, count):
        for _ in range(count):
            self.queue.append(time)

    def drain(self, time, res_ready=True):
        while self.queue and res_ready:
            take = max(self.queue[0], self.buffer_free)
            if take > time:
                break
            self.queue.popleft()
            self.buffer_free = take + RECORD_CYCLES
            self.record_times.append(take)

    # records can drop only while few labels are free and a record waits
    def note_free(self, in_use, time):
        free = LABELS - in_use - len(self.queue)
        self.min_free = min(self.min_free, free)
        if free < FREE_LOW + 16 and (self.queue or self.buffer_free > time):
            self.drop_risk = True


# --------------------------------------------------------------------------
# Chip: registers, capture, labeler, statistics
# --------------------------------------------------------------------------

class Chip:
    def __init__(self):
        self.labeler = Labeler()
        self.timing  = CoreTiming()
        self.records = []
        self.notes   = []
        self.reset_pin()

    # resets
    def reset_pin(self):
        self.control    = 0
        self.capture    = RESET_CAPTURE
        self.binning    = RESET_BINNING
        self.irq_enable = 0
        self.status     = 0
        self.hist_addr  = 0
        self.core_reset()
        self.capture_reset()

    def pin_reset_assert(self):
        self.reset_pin()
        self.capture_held = True

    def pin_reset_release(self):
        self.capture_held = False
        self.blank_count  = 0

    def core_reset(self):
        self.frames          = 0
        self.particles       = 0
        self.records_sent    = 0
        self.records_dropped = 0
        self.hist            = [0] * 512
        self.labeler.reset()
        self.timing.reset()
        self.fifo_wait_frame = True

    def capture_reset(self):
        self.shadow_valid     = False
        self.shadow           = (0, 0, 0)
        self.blank_count      = 0
        self.prev_fval        = 0
        self.prev_lval        = 0
        self.capture_frame    = None
        self.line_pixels      = []
        self.line_start_index = 0
        self.capture_held     = False
        self.fifo_wait_frame  = True
        if self.labeler.in_frame:
            self.labeler.discard()
            self.labeler.in_frame = False

    # register access
    def settings(self):
        return (self.capture & 0x3FF, (self.capture >> 16) & 1, self.control & CONTROL_ENABLE)

    def spi_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            old_settings = self.settings()
            self.control = data & (CONTROL_ENABLE | CONTROL_CAM_RESET)
            if data & CONTROL_CAM_RESET:
                self.capture_reset()
                self.capture_held = True
            else:
                if self.capture_held:
                    self.capture_held = False
                    self.blank_count  = 0
            if data & CONTROL_SOFT_RESET:
                self.core_reset()
            if data & CONTROL_HIST_CLEAR:
                self.hist = [0] * 512
            if self.settings() != old_settings:
                self.blank_count = 0
        elif address == ADDR_CAPTURE:
            self.capture = data & 0x103FF
            self.blank_count = 0
        elif address == ADDR_BINNING:
            self.binning = data & 0x1FFF
        elif address == ADDR_STATUS:
            self.status &= ~(data & 0x1F)
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        elif address == ADDR_HIST_ADDR:
            self.hist_addr = data & 0x1FF

    def spi_read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_CAPTURE:
            return self.capture
        if address == ADDR_BINNING:
            return self.binning
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_FRAMES:
            return self.frames
        if address == ADDR_PARTICLES:
            return self.particles
        if address == ADDR_RECORDS_SENT:
            return self.records_sent
        if address == ADDR_RECORDS_DROPPED:
            return self.records_dropped
        if address == ADDR_HIST_ADDR:
            return self.hist_addr
        if address == ADDR_HIST_DATA:
            value = self.hist[self.hist_addr]
            self.hist_addr = (self.hist_addr + 1) & 0x1FF
            return value
        return 0

    def irq(self):
        return int((self.status & self.irq_enable & 0x1F) != 0)

    # statistics
    def bin_particle(self, record):
        feret, width, sphere = record.shape()
        feret_shift = self.binning & 0xF
        width_shift = (self.binning >> 4) & 0xF
        area_shift  = (self.binning >> 8) & 0x1F
        bins = (min(127, feret >> feret_shift),
                128 + min(127, width >> width_shift),
                256 + sphere,
                384 + min(127, record.area >> area_shift))
        for address in bins:
            self.hist[address] = min(self.hist[address] + 1, 0xFFFFFFFF)
        self.particles   += 1
        self.records_sent += 1
        self.records.append(record.transfers())

    def take_closes(self, closes, time):
        for record in closes:
            self.bin_particle(record)
        self.timing.closes(time, len(closes))

    # labeler front end
    def labeler_entry(self, kind, payload, time):
        status  = self.status
        labeler = self.labeler
        closes  = []
        cost    = 0
        if kind == ENTRY_FRAME_START:
            labeler.frame_start()
        elif kind == ENTRY_FRAME_END:
            if not labeler.in_frame:
                return
            if labeler.dropping or payload:
                if payload and not labeler.dropping:
                    labeler.discard()
                    self.status |= STATUS_FIFO_OVERFLOW
                labeler.in_frame = False
                labeler.dropping = False
            else:
                cost = labeler.frame_end(closes)
            self.frames += 1
            self.status |= STATUS_FRAME_DONE
        elif not labeler.in_frame or labeler.dropping:
            return
        elif kind == ENTRY_LINE_END:
            cost = labeler.line_end(closes)
        else:
            cost, overflow = labeler.run(payload[0], payload[1], closes)
            if overflow == "label":
                self.status |= STATUS_LABEL_OVERFLOW
                labeler.discard()
            elif overflow == "line":
                self.status |= STATUS_LINE_OVERFLOW
                labeler.discard()
            if overflow and self.timing.queue:
                self.notes.append("discard with %d closes queued" % len(self.timing.queue))
        finish = self.timing.serve(time, cost)
        if self.status != status:
            self.timing.flag_times.append((finish, self.status & ~status))
        self.timing.drain(finish, self.res_ready)
        self.take_closes(closes, finish)
        self.timing.note_free(labeler.open_count(), finish)

    def fifo_write(self, kind, payload, time):
        if self.fifo_wait_frame:
            if kind != ENTRY_FRAME_START:
                return
            self.fifo_wait_frame = False
        if self.capture_frame == "dropping":
            if kind != ENTRY_FRAME_END:
                return
            self.timing.admit(time)
            self.labeler_entry(ENTRY_FRAME_END, 1, time)
            return
        if not self.timing.admit(time):
            self.capture_frame = "dropping"
            self.notes.append("FIFO overflow at %.0f core cycles" % time)
            return
        self.labeler_entry(kind, payload, time)

    # camera stream
    # events maps a word index to actions taken before that word
    def stream(self, words, period_ps=20000, events=None, res_ready=True):
        events = events or {}
        self.res_ready = res_ready
        self.timing.reset()
        scale = period_ps / CORE_PERIOD_PS
        for index, word in enumerate(words):
            for action in events.get(index, ()):
                action()
            time = index * scale
            fval = (word >> 31) & 1
            lval = (word >> 30) & 1
            if self.capture_held:
                self.prev_fval = fval
                self.prev_lval = lval
                continue
            self.capture_word(index, time, fval, lval, (word >> 16) & 0x3FF, word & 0x3FF, scale)
        self.timing.drain(float("inf"), True)
        return self.timing

    def capture_word(self, index, time, fval, lval, even, odd, scale):
        if not fval:
            if self.prev_fval and self.capture_frame is not None:
                if self.capture_frame in ("accepted", "dropping") and self.prev_lval:
                    self.end_line(index, scale)
                if self.capture_frame in ("accepted", "dropping"):
                    self.fifo_write(ENTRY_FRAME_END, 0, time + scale)
                self.capture_frame = None
            self.blank_count += 1
            if self.blank_count >= COPY_BLANKING:
                self.shadow       = self.settings()
                self.shadow_valid = True
            self.prev_fval = 0
            self.prev_lval = 0
            return

        if not self.prev_fval:
            if self.shadow_valid and self.shadow[2]:
                self.capture_frame = "accepted"
                self.fifo_write(ENTRY_FRAME_START, None, time + scale)
            else:
                self.capture_frame = "ignored"
            self.blank_count = 0
            self.line_pixels = []
        elif self.capture_frame is None:
            self.capture_frame = "ignored"

        if self.capture_frame in ("accepted", "dropping"):
            if lval:
                if not self.prev_lval:
                    self.line_pixels = []
                    self.line_start_index = index
                if len(self.line_pixels) < MAX_WIDTH:
                    self.line_pixels.extend((even, odd))
            elif self.prev_lval:
                self.end_line(index, scale)
        self.prev_fval = 1
        self.prev_lval = lval

    def end_line(self, index, scale):
        threshold, polarity, _ = self.shadow
        for xs, xe, ql, qr in line_runs(self.line_pixels, threshold, polarity):
            pixel_after = min(xe + 1, len(self.line_pixels))
            arrival = self.line_start_index + pixel_after // 2 + 1
            arrival = min(arrival, index)
            self.fifo_write(ENTRY_RUN, (ql, qr), arrival * scale)
        self.fifo_write(ENTRY_LINE_END, None, (index + 1) * scale)
        self.line_pixels = []
