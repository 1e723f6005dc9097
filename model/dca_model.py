import collections

# FIXED NUMBERS

LAGS_DEFAULT = 5
LAGS_ALLOWED = (5, 7, 9, 11, 13, 15)

CLK_PERIOD_NS = 7.142
CFG_CLK_PERIOD_NS = 20.0
RESET_MIN_NS = 40.0
RESET_MIN_CYCLES = 2
RST_N_MIN_CYCLES = 6              # clk cycles, from 40 ns
CFG_RST_N_MIN_CYCLES = 2          # cfg_clk cycles
SWEEP_CYCLES = 256

PIXEL_FIFO_DEPTH = 4
MAP_FIFO_DEPTH = 4
CANDIDATE_FIFO_DEPTH = 8
CANDIDATE_ROOM = 4
RECORD_LATENCY_MAX = 64
CONTACT_END_SPACING = 32
CONTACT_PIXELS_MAX = 4095
SLOTS = 256
CLASSES = 16
CLASS_WORDS = 64

SAMPLE_MAX = 1023
WIDTH_MIN = 16
WIDTH_MAX = 256
HEIGHT_MIN = 4
HEIGHT_MAX = 65535
FIT_HEIGHT_MIN = 5
VERTICAL_REACH = 2
CORRELATOR_BITS = 32
MEAN_FRACTION_BITS = 8
MOMENT_FRACTION_BITS = 22

# register addresses
REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_GEOMETRY = 0x0C
REG_OFFSET = 0x10
REG_FORGET = 0x14
REG_CLASS_INDEX = 0x18
REG_CLASS_LO = 0x1C
REG_CLASS_HI = 0x20
REG_CONTACTS = 0x24
REG_CANDIDATES = 0x28
REG_UNSCORED = 0x2C
REG_FRAMES = 0x30
REG_MIN_COUNT = 0x34

REGISTER_NAMES = {
    REG_ID: 'ID',
    REG_CTRL: 'CTRL',
    REG_STATUS: 'STATUS',
    REG_GEOMETRY: 'GEOMETRY',
    REG_OFFSET: 'OFFSET',
    REG_FORGET: 'FORGET',
    REG_CLASS_INDEX: 'CLASS_INDEX',
    REG_CLASS_LO: 'CLASS_LO',
    REG_CLASS_HI: 'CLASS_HI',
    REG_CONTACTS: 'CONTACTS',
    REG_CANDIDATES: 'CANDIDATES',
    REG_UNSCORED: 'UNSCORED',
    REG_FRAMES: 'FRAMES',
    REG_MIN_COUNT: 'MIN_COUNT',
}

ID_BASE = 0x0DCA0100
CTRL_FLUSH = 0x1
STATUS_MARKER = 0x1
STATUS_OVERRUN = 0x2
STATUS_SWEEP = 0x4
STATUS_IDLE = 0x8
GEOMETRY_RESET = (256 << 16) | 256
FORGET_RESET = 4
MIN_COUNT_RESET = 0

# record fields, as (lsb, width)
RECORD_N = (0, 12)
RECORD_MEAN_A = (12, 18)
RECORD_MEAN_B = (30, 18)
RECORD_SLOT = (48, 8)
RECORD_CLASS = (56, 4)
RECORD_CANDIDATE = (60, 1)
RECORD_UNSCORED = (61, 1)
RECORD_FRAME_ERROR = (62, 1)

# stream fields
PIX_SE = (0, 10)
PIX_BSE = (16, 10)
TUSER_SOL = 0x1
TUSER_SOF = 0x2
MAP_SLOT = (0, 8)
MAP_CLASS = (8, 4)
MAP_IN_CONTACT = (12, 1)
MAP_LAST = (13, 1)

# class word fields, as (word, lsb, width)
CLASS_MEAN_A = (0, 0, 18)
CLASS_MEAN_B = (0, 32, 18)
CLASS_VAR_A = (1, 0, 26)
CLASS_VAR_B = (1, 32, 26)
CLASS_COV = (2, 0, 27)
CLASS_THRESHOLD = (3, 0, 12)

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def reset_values(lags=LAGS_DEFAULT):
    return {
        REG_ID: id_value(lags),
        REG_CTRL: 0,
        REG_STATUS: STATUS_IDLE,
        REG_GEOMETRY: GEOMETRY_RESET,
        REG_OFFSET: 0,
        REG_FORGET: FORGET_RESET,
        REG_CLASS_INDEX: 0,
        REG_CLASS_LO: 0,
        REG_CLASS_HI: 0,
        REG_CONTACTS: 0,
        REG_CANDIDATES: 0,
        REG_UNSCORED: 0,
        REG_FRAMES: 0,
        REG_MIN_COUNT: MIN_COUNT_RESET,
    }


def id_value(lags=LAGS_DEFAULT):
    return ID_BASE | lags


def reach_of(lags):
    return (lags - 1) // 2


def delay_steps(width, lags=LAGS_DEFAULT):
    return 2 * width + reach_of(lags) + 1


def offset_limits(lags=LAGS_DEFAULT):
    return 16 * reach_of(lags), 16 * VERTICAL_REACH


class ModelError(Exception):
    pass


# FIELD HELPERS

def field(word, position):
    lsb, width = position
    return (word >> lsb) & ((1 << width) - 1)


def put(value, position):
    lsb, width = position
    return (value & ((1 << width) - 1)) << lsb


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_pixel(se, bse, junk=0):
    ignored = (0x3F << 10) | (0x3F << 26)
    return put(se, PIX_SE) | put(bse, PIX_BSE) | (junk & ignored)


def pack_entry(slot, class_id, in_contact, last, junk=0):
    return (put(slot, MAP_SLOT) | put(class_id, MAP_CLASS) | put(in_contact, MAP_IN_CONTACT)
            | put(last, MAP_LAST) | ((junk & 0x3) << 14))


def pack_record(n, mean_a, mean_b, slot, class_id, candidate, unscored, frame_error):
    return (put(n, RECORD_N) | put(mean_a, RECORD_MEAN_A) | put(mean_b, RECORD_MEAN_B)
            | put(slot, RECORD_SLOT) | put(class_id, RECORD_CLASS) | put(candidate, RECORD_CANDIDATE)
            | put(unscored, RECORD_UNSCORED) | put(frame_error, RECORD_FRAME_ERROR))


def unpack_record(word):
    return {
        'n': field(word, RECORD_N),
        'mean_a': field(word, RECORD_MEAN_A),
        'mean_b': field(word, RECORD_MEAN_B),
        'slot': field(word, RECORD_SLOT),
        'class': field(word, RECORD_CLASS),
        'candidate': field(word, RECORD_CANDIDATE),
        'unscored': field(word, RECORD_UNSCORED),
        'frame_error': field(word, RECORD_FRAME_ERROR),
    }


def pack_class(mean_a, mean_b, var_a, var_b, cov, threshold):
    words = [0, 0, 0, 0]
    for spec, value in ((CLASS_MEAN_A, mean_a), (CLASS_MEAN_B, mean_b), (CLASS_VAR_A, var_a),
                        (CLASS_VAR_B, var_b), (CLASS_COV, cov), (CLASS_THRESHOLD, threshold)):
        word, lsb, width = spec
        words[word] |= put(value, (lsb, width))
    return words


def class_fields(words):
    values = []
    for word, lsb, width in (CLASS_MEAN_A, CLASS_MEAN_B, CLASS_VAR_A, CLASS_VAR_B, CLASS_COV,
                             CLASS_THRESHOLD):
        values.append(field(words[word], (lsb, width)))
    values[4] = signed(values[4], CLASS_COV[2])
    return ClassEntry(*values)


ClassEntry = collections.namedtuple('ClassEntry', 'mean_a mean_b var_a var_b cov threshold')
Moments = collections.namedtuple('Moments', 'mean_a mean_b caa cbb cab')


# STATISTICS

def reciprocal(n):
    shift = 40 + (n - 1).bit_length()
    return -(-(1 << shift) // n), shift


def contact_moments(n, sum_a, sum_b, sum_aa, sum_bb, sum_ab):
    if not 1 <= n <= CONTACT_PIXELS_MAX:
        raise ModelError('contact of %d pixels' % n)
    r, k = reciprocal(n)
    shift = k - MOMENT_FRACTION_BITS
    ma = (sum_a * r) >> shift
    mb = (sum_b * r) >> shift
    eaa = (sum_aa * r) >> shift
    ebb = (sum_bb * r) >> shift
    eab = (sum_ab * r) >> shift
    drop = MOMENT_FRACTION_BITS - MEAN_FRACTION_BITS
    caa = (eaa - ((ma * ma) >> MOMENT_FRACTION_BITS)) >> drop
    cbb = (ebb - ((mb * mb) >> MOMENT_FRACTION_BITS)) >> drop
    cab = (eab - ((ma * mb) >> MOMENT_FRACTION_BITS)) >> drop
    return Moments(ma >> drop, mb >> drop, caa, cbb, cab)


def moments_of(samples_a, samples_b):
    n = len(samples_a)
    return contact_moments(n, sum(samples_a), sum(samples_b), sum(a * a for a in samples_a),
                           sum(b * b for b in samples_b),
                           sum(a * b for a, b in zip(samples_a, samples_b)))


# SCORING AND CLASS UPDATE

def score(moments, entry):
    dx = moments.mean_a - entry.mean_a
    dy = moments.mean_b - entry.mean_b
    a = entry.var_a + 1
    b = entry.var_b + 1
    c = entry.cov
    det = a * b - c * c
    if det < 0:
        return False, False
    q = dx * dx * b - 2 * dx * dy * c + dy * dy * a
    return True, q > 16 * entry.threshold * det


def blend(old, new, k):
    if k == 0:
        return new
    return old + ((new - old + (1 << (k - 1))) >> k)


def update_class(words, moments, k):
    entry = class_fields(words)
    mean_a = blend(entry.mean_a, moments.mean_a, k)
    mean_b = blend(entry.mean_b, moments.mean_b, k)
    var_a = blend(entry.var_a, moments.caa, k)
    var_b = blend(entry.var_b, moments.cbb, k)
    cov = blend(entry.cov, moments.cab, k)
    updated = pack_class(mean_a, mean_b, var_a, var_b, cov, 0)
    updated[3] = words[3]
    return updated


# REGISTRATION ARITHMETIC

def resample(plane, width, height, x, row, dx, dy):
    ix, fx = dx >> 4, dx & 15
    iy, fy = dy >> 4, dy & 15
    c0 = min(max(x + ix, 0), width - 1)
    c1 = min(max(x + ix + 1, 0), width - 1)
    r0 = min(max(row + iy, 0), height - 1)
    r1 = min(max(row + iy + 1, 0), height - 1)
    total = 0

    # Zero-weight taps are skipped, so a tap that has not arrived yet raises.
    for weight, column, line in (((16 - fx) * (16 - fy), c0, r0), (fx * (16 - fy), c1, r0),
                                 ((16 - fx) * fy, c0, r1), (fx * fy, c1, r1)):
        if weight:
            total += weight * plane[line * width + column]
    return (total + 128) >> 8


def region_columns(width, lags=LAGS_DEFAULT):
    return width - 2 * reach_of(lags)


# Sums are indexed [j + VERTICAL_REACH][k + reach]. Every lag pair takes
# every pixel of R, with SE moved by the brightness offset.
def correlate(se, bse, width, height, lags=LAGS_DEFAULT, brightness=0):
    reach = reach_of(lags)
    end = reach + region_columns(width, lags)
    se8 = [min(max((value >> 2) + brightness, 0), 255) for value in se]
    bse8 = [value >> 2 for value in bse]
    sums = [[0] * (2 * reach + 1) for _ in range(2 * VERTICAL_REACH + 1)]
    for y in range(2, height - 2):
        base = y * width
        sources = se8[base + reach:base + end]
        for j in range(-VERTICAL_REACH, VERTICAL_REACH + 1):
            row = sums[j + VERTICAL_REACH]
            partner = base + j * width
            for k in range(-reach, reach + 1):
                partners = bse8[partner + reach + k:partner + end + k]
                row[k + reach] += sum(abs(source - other)
                                      for source, other in zip(sources, partners))
    return sums


# Mean of BSE less SE over the first P columns of the first Q rows of a
# frame, P and Q the largest powers of two not above W and min(H / 2, 64),
# rounded to the nearest integer with halves up.
def brightness_span(width, height):
    return 1 << (width.bit_length() - 1), 1 << (min(height // 2, 64).bit_length() - 1)


def brightness_of(se, bse, width, height):
    columns, rows = brightness_span(width, height)
    total = sum((bse[row * width + x] >> 2) - (se[row * width + x] >> 2)
                for row in range(rows) for x in range(columns))
    count = columns * rows
    return (2 * total + count) // (2 * count)


def minimum_of(sums):
    reach = len(sums[0]) // 2
    lags = [(k, j) for j in range(-VERTICAL_REACH, VERTICAL_REACH + 1)
            for k in range(-reach, reach + 1)]
    return min(lags, key=lambda lag: (sums[lag[1] + VERTICAL_REACH][lag[0] + reach],
                                      abs(lag[0]), lag[0], abs(lag[1]), lag[1]))


# None where the minimum is not distinct on the axis: both neighbours equal
# it, a neighbour outside the range counting as equal.
def fit_line(line, centre):
    reach = len(line) // 2
    middle = line[centre + reach]
    low = line[centre - 1 + reach] if centre > -reach else middle
    high = line[centre + 1 + reach] if centre < reach else middle
    num = low - high
    den = 2 * (low + high - 2 * middle)
    if den == 0:
        return None
    if abs(centre) == reach or middle == 0:
        return 16 * centre
    fraction = 16 * abs(num) // den
    return 16 * centre + (fraction if num >= 0 else -fraction)


# An axis whose minimum is not distinct keeps the previous offset.
def fit_sums(sums, previous=(0, 0)):
    reach = len(sums[0]) // 2
    k, j = minimum_of(sums)
    column = [row[k + reach] for row in sums]
    fitted = (fit_line(sums[j + VERTICAL_REACH], k), fit_line(column, j))
    return tuple(old if new is None else new for new, old in zip(fitted, previous))


def fit_offset(se, bse, width, height, lags=LAGS_DEFAULT, brightness=0, previous=(0, 0)):
    return fit_sums(correlate(se, bse, width, height, lags, brightness), previous)


# BLOCK

class Frame:
    __slots__ = ('se', 'bse', 'broken', 'error_step', 'offset')

    def __init__(self, size):
        self.se = [None] * size
        self.bse = [None] * size
        self.broken = False
        self.error_step = None
        self.offset = None


class Block:

    def __init__(self, lags=LAGS_DEFAULT):
        if lags not in LAGS_ALLOWED:
            raise ValueError('LAGS must be odd, 5 to 15')
        self.lags = lags
        self.reach = reach_of(lags)
        self.class_memory = [0] * CLASS_WORDS
        self.reset()

    # RESET

    def reset(self):
        self.width = 256
        self.height = 256
        self.offset = (0, 0)
        self.brightness = 0
        self.next_brightness = 0
        self.forget = FORGET_RESET
        self.min_count = MIN_COUNT_RESET
        self.class_index = 0
        self.class_low = 0
        self.class_high = 0
        self.contacts = 0
        self.candidates = 0
        self.unscored = 0
        self.frames = 0
        self.marker = False
        self.overrun = False
        self.slots = [[0] * 7 for _ in range(SLOTS)]
        self.pixels = collections.deque()
        self.entries = collections.deque()
        self.records = []
        self.taken = 0
        self.blocked_on_map = False
        self._end_scan()

    def _end_scan(self):
        self.active = False
        self.flush_pending = False
        self.tail = None
        self.fill = False
        self.step = 0
        self.x = 0
        self.y = 0
        self.frame = 0
        self.store = {}
        self.last_end = None

    # STREAMS

    def push_pixel(self, tdata, tuser):
        self.pixels.append((tuser & 3, field(tdata, PIX_SE), field(tdata, PIX_BSE)))
        self._advance()

    def push_entry(self, entry):
        self.entries.append(entry & 0xFFFF)
        self._advance()

    def flush(self):
        if self.active:
            self.flush_pending = True
        self._advance()

    # Pairs dropped ahead of the first frame start the scan and fix its
    # geometry, but registration stays idle until the first step.
    @property
    def idle(self):
        return self.step == 0

    def take_records(self):
        fresh = self.records[self.taken:]
        self.taken = len(self.records)
        return fresh

    # REGISTRATION

    def _start_scan(self):
        self.active = True
        self.scan_width = self.width
        self.scan_height = self.height
        self.frame_size = self.width * self.height
        self.delay = delay_steps(self.width, self.lags)

    def _input_frame(self):
        frame = self.store.get(self.frame)
        if frame is None:
            frame = Frame(self.frame_size)
            self.store[self.frame] = frame
        return frame

    def _break_frame(self, marker):
        frame = self._input_frame()
        frame.broken = True
        frame.error_step = self.step
        self.fill = True
        if marker:
            self.marker = True

    def _advance(self):
        self.blocked_on_map = False
        while True:
            if not self.active:
                self.flush_pending = False
                if not self.pixels:
                    return
                self._start_scan()
            if self.tail == 0:
                self._end_scan()
                continue

            # marker checks on the head pair
            if not self.fill and self.tail is None:
                at_origin = self.x == 0 and self.y == 0
                if self.pixels:
                    tuser = self.pixels[0][0]
                    sof = bool(tuser & TUSER_SOF)
                    sol = bool(tuser & TUSER_SOL)
                    if sof and not at_origin:
                        self._break_frame(marker=True)
                    elif not sof and at_origin:
                        self.pixels.popleft()
                        self.marker = True
                        continue
                    elif not sof and sol != (self.x == 0):
                        self.pixels.popleft()
                        self._break_frame(marker=True)
                elif self.flush_pending:
                    if at_origin:
                        self.tail = self.delay if self.step else 0
                        continue
                    self._break_frame(marker=False)
                else:
                    return

            # hold while an output pixel has no map entry
            if self.step >= self.delay and not self.entries:
                self.blocked_on_map = True
                return
            if self.fill or self.tail is not None:
                self._take_step(0, 0)
            else:
                _, se, bse = self.pixels.popleft()
                self._take_step(se, bse)

    def _take_step(self, se, bse):
        if self.tail is None:
            frame = self._input_frame()
            index = self.y * self.scan_width + self.x
            frame.se[index] = se
            frame.bse[index] = bse

        output = self.step - self.delay
        if output >= 0:
            self._output(output)
        self.step += 1

        if self.tail is not None:
            self.tail -= 1
            return
        # the brightness offset of the frame, from its first rows, for the
        # frames after it
        frame = self._input_frame()
        _, rows = brightness_span(self.scan_width, self.scan_height)
        if self.y == rows - 1 and self.x == self.scan_width - 1 and not frame.broken:
            self.next_brightness = brightness_of(frame.se, frame.bse, self.scan_width,
                                                 self.scan_height)
        if self.y == 1 and self.x == 0:
            self.brightness = self.next_brightness

        self.x += 1
        if self.x == self.scan_width:
            self.x = 0
            self.y += 1
            if self.y == self.scan_height:
                self.y = 0
                self._close_frame()

    def _close_frame(self):
        frame = self.store[self.frame]
        self.frames = (self.frames + 1) & MASK32
        if self.scan_height >= FIT_HEIGHT_MIN and not frame.broken:
            sums = correlate(frame.se, frame.bse, self.scan_width, self.scan_height, self.lags,
                             self.brightness)
            self.offset = fit_sums(sums, self.offset)
        self.fill = False
        self.frame += 1

    def _output(self, output):
        number, index = divmod(output, self.frame_size)
        frame = self.store[number]
        if index == 0:
            frame.offset = self.offset
        row, x = divmod(index, self.scan_width)
        a = frame.se[index]
        b = resample(frame.bse, self.scan_width, self.scan_height, x, row, *frame.offset)
        taint = frame.broken and self.step >= frame.error_step
        entry = self.entries.popleft()
        if index == self.frame_size - 1:
            del self.store[number]
        if field(entry, MAP_IN_CONTACT):
            self._accumulate(entry, a, b, taint, output)

    # MOMENT BANK

    def _accumulate(self, entry, a, b, taint, output):
        slot = field(entry, MAP_SLOT)
        sums = self.slots[slot]
        sums[0] += 1
        sums[1] += a
        sums[2] += b
        sums[3] += a * a
        sums[4] += b * b
        sums[5] += a * b
        sums[6] |= taint
        if sums[0] > CONTACT_PIXELS_MAX:
            raise ModelError('slot %d passed %d pixels' % (slot, CONTACT_PIXELS_MAX))
        if not field(entry, MAP_LAST):
            return

        if self.last_end is not None and output - self.last_end < CONTACT_END_SPACING:
            raise ModelError('contact ends %d pixels apart at output %d'
                             % (output - self.last_end, output))
        self.last_end = output
        self.slots[slot] = [0] * 7
        self._score(slot, field(entry, MAP_CLASS), sums)

    # SCORER

    def _score(self, slot, class_id, sums):
        moments = contact_moments(*sums[:6])
        base = 4 * class_id
        words = self.class_memory[base:base + 4]
        scored, candidate = score(moments, class_fields(words))
        if scored and sums[0] >= self.min_count:
            self.class_memory[base:base + 4] = update_class(words, moments, self.forget)
        record = pack_record(sums[0], moments.mean_a, moments.mean_b, slot, class_id, candidate,
                             not scored, sums[6])
        self.records.append(record)
        self.contacts = (self.contacts + 1) & MASK32
        self.candidates = (self.candidates + candidate) & MASK32
        self.unscored = (self.unscored + (not scored)) & MASK32

    # REGISTERS

    def reg_read(self, address):
        address &= 0xFC
        if address == REG_ID:
            return id_value(self.lags)
        if address == REG_CTRL:
            return int(self.flush_pending or self.tail is not None)
        if address == REG_STATUS:
            return (self.marker * STATUS_MARKER) | (self.overrun * STATUS_OVERRUN) | (
                self.idle * STATUS_IDLE)
        if address == REG_GEOMETRY:
            return (self.height << 16) | self.width
        if address == REG_OFFSET:
            return ((self.offset[1] & 0xFF) << 16) | (self.offset[0] & 0xFF)
        if address == REG_FORGET:
            return self.forget
        if address == REG_CLASS_INDEX:
            return self.class_index
        if address == REG_CLASS_LO:
            word = self.class_memory[self.class_index]
            self.class_high = word >> 32
            return word & MASK32
        if address == REG_CLASS_HI:
            return self.class_high
        if address == REG_CONTACTS:
            return self.contacts
        if address == REG_CANDIDATES:
            return self.candidates
        if address == REG_UNSCORED:
            return self.unscored
        if address == REG_FRAMES:
            return self.frames
        if address == REG_MIN_COUNT:
            return self.min_count
        return 0

    def reg_write(self, address, data):
        address &= 0xFC
        data &= MASK32
        if address == REG_CTRL:
            if data & CTRL_FLUSH:
                self.flush()
        elif address == REG_STATUS:
            if data & STATUS_MARKER:
                self.marker = False
            if data & STATUS_OVERRUN:
                self.overrun = False
        elif address == REG_GEOMETRY:
            width = data & 0x1FF
            height = data >> 16
            if WIDTH_MIN <= width <= WIDTH_MAX and height >= HEIGHT_MIN:
                self.width = width
                self.height = height
        elif address == REG_OFFSET:
            dx = signed(data & 0xFF, 8)
            dy = signed((data >> 16) & 0xFF, 8)
            dx_limit, dy_limit = offset_limits(self.lags)
            if abs(dx) <= dx_limit and abs(dy) <= dy_limit:
                self.offset = (dx, dy)
        elif address == REG_FORGET:
            self.forget = data & 0xF
        elif address == REG_MIN_COUNT:
            self.min_count = data & 0xFFF
        elif address == REG_CLASS_INDEX:
            self.class_index = data & 0x3F
        elif address == REG_CLASS_LO:
            self.class_low = data
        elif address == REG_CLASS_HI:
            self.class_memory[self.class_index] = (data << 32) | self.class_low
