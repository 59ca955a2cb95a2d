import operator

# MODEL DECISIONS
# Points the interface specification leaves open. Every case and check
# goes through these, so a change of the specification lands here.
#
# STAT_PASSES_UNPROCESSED: STAT_PASSES[7:0] of a field without processed
#   blocks (k < 2) reads 0, because no pass was counted.
# A field ends at the first good TRS with V = 1 after its start, or at the
#   next field start. A stream that stops inside a field leaves it open,
#   and the model refuses to use it.
# The four words of a bad TRS are dropped, and an active line goes on
#   after them.
# An SAV with V = 0 before any field has started after the enable starts
#   no field unless a TRS with V = 1 came first.
# A short line is flagged only when it falls below line 8H.
# A field that leaves any pixel of lines 0 to 8H-1 unwritten (fewer than
#   8H lines, or a line without EAV that was short) is refused, because
#   the field store then holds data that the specification does not give.
STAT_PASSES_UNPROCESSED = 0

BLACK = 0x040 | (0x200 << 10)
FIELD_LINES = 540
VX_LIMIT = 80
VY_LIMIT = 1
PAD = VX_LIMIT + 16


# TIMING REFERENCES

def trs_xyz(f, v, h):
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    return 0x200 | f << 8 | v << 7 | h << 6 | p3 << 5 | p2 << 4 | p1 << 3 | p0 << 2


def decode_xyz(word):
    word &= 0x3FF
    f = word >> 8 & 1
    v = word >> 7 & 1
    h = word >> 6 & 1
    if word != trs_xyz(f, v, h):
        return None
    return f, v, h


def trs_words(f, v, h, xyz=None):
    if xyz is None:
        xyz = trs_xyz(f, v, h)
    return [word | word << 10 for word in (0x3FF, 0x000, 0x000, xyz)]


# LANE RECEIVER

class Field:
    def __init__(self, number, parity, height):
        self.number = number
        self.parity = parity
        self.lines = [None] * height
        self.received = 0
        self.closed = False

    def aborted(self):
        return self.received < len(self.lines)

    def store(self):
        if not self.closed:
            raise ValueError("field %d never ended" % self.number)
        for number, line in enumerate(self.lines):
            if line is None or None in line:
                raise ValueError("field %d line %d is not fully written" % (self.number, number))
        return self.lines


class LaneReceiver:
    def __init__(self, width_blocks, height_rows):
        self.pixels = 16 * width_blocks
        self.height = min(8 * height_rows, FIELD_LINES)
        self.fields = []
        self.bad_trs = 0
        self.short_lines = 0
        self.current = None
        self.saw_vertical = False
        self.line = None
        self.line_open = False
        self.column = 0

    def run(self, words):
        index = 0
        count = len(words)
        while index < count:
            luma = [words[index + j] & 0x3FF if index + j < count else -1 for j in range(4)]
            if luma[0] == 0x3FF and luma[1] == 0 and luma[2] == 0 and luma[3] >= 0:
                decoded = decode_xyz(luma[3])
                if decoded is None:
                    self.bad_trs += 1
                    index += 4
                    continue
                else:
                    self.timing_reference(*decoded)
                    index += 4
                    continue
            self.data(words[index])
            index += 1
        return self.fields

    def end_line(self):
        if self.line is not None and self.column < self.pixels:
            self.short_lines += 1
            for x in range(self.column, self.pixels):
                self.line[x] = BLACK

    def close_field(self):
        if self.current is not None:
            self.current.closed = True
        self.current = None

    def timing_reference(self, f, v, h):
        if self.line_open:
            self.end_line()
        self.line_open = False
        self.line = None
        if not h and v == 0:
            self.start_line(f)
        if v:
            self.saw_vertical = True
            self.close_field()

    def start_line(self, f):
        new_field = self.saw_vertical or (self.current is not None and f != self.current.parity)
        if new_field:
            self.close_field()
            self.current = Field(len(self.fields), f, self.height)
            self.fields.append(self.current)
            self.saw_vertical = False
        if self.current is None:
            return
        number = self.current.received
        self.current.received += 1
        self.line_open = True
        self.column = 0
        if number < self.height:
            self.line = [None] * self.pixels
            self.current.lines[number] = self.line
        else:
            self.line = None

    def data(self, word):
        if not self.line_open:
            return
        if self.line is not None and self.column < self.pixels:
            self.line[self.column] = word
        self.column += 1


def receive(words, width_blocks, height_rows):
    receiver = LaneReceiver(width_blocks, height_rows)
    fields = receiver.run(words)
    return fields, receiver


# VECTORS

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def encode_vector(vx, vy, mode, source):
    return (vx & 0xFF) | (vy & 3) << 8 | mode << 10 | source << 11


def decode_vector(word):
    vx = word & 0xFF
    vy = word >> 8 & 3
    if vx >= 128:
        vx -= 256
    if vy >= 2:
        vy -= 4
    return vx, vy


def candidates(r, b, width, height, n, current, previous):
    zero = (0, 0)
    left = current[r][b - 1] if b > 0 else zero
    upper = current[r - 1][b] if r > 0 else zero
    if previous is None:
        temporal = below = right = zero
    else:
        temporal = previous[r][b]
        below = previous[r + 1][b] if r < height - 1 else zero
        right = previous[r][b + 1] if b < width - 1 else zero
    even = (r + b) % 2 == 0
    left_update = (clamp(left[0] + (n if even else -n), -VX_LIMIT, VX_LIMIT), left[1])
    upper_update = (upper[0], clamp(upper[1] + (1 if even else -1), -VY_LIMIT, VY_LIMIT))
    return [(zero, "zero"), (left, "spatial"), (upper, "spatial"),
            (temporal, "temporal"), (below, "temporal"), (right, "temporal"),
            (left_update, "update"), (upper_update, "update")]


def pass_positions(vx, n):
    m = vx % 8
    start = vx - m + min(m, 9 - n)
    return [h for h in range(start, start + n) if -VX_LIMIT <= h <= VX_LIMIT]


def penalties(penalty_a, penalty_b):
    return {"zero": penalty_a & 0xFFF, "spatial": penalty_a >> 16 & 0xFFF,
            "temporal": penalty_b & 0xFFF, "update": penalty_b >> 16 & 0xFFF}


# FRAME PROCESSING

def luma_plane(lines):
    return [[(word & 0x3FF) >> 2 for word in line] for line in lines]


def padded(luma):
    return [[row[0]] * PAD + row + [row[-1]] * PAD for row in luma]


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


class BlockSearch:
    def __init__(self, current_luma, reference_luma, line_offset, r, b, height):
        self.rows = [current_luma[min(8 * r + l, height - 1)][16 * b:16 * b + 16] for l in range(8)]
        self.reference = reference_luma
        self.offset = line_offset
        self.r = r
        self.b = b
        self.height = height
        self.cache = {}
        self.best = None

    def sad(self, h, vy):
        key = (h, vy)
        if key in self.cache:
            return self.cache[key]
        total = 0
        start = 16 * self.b + h + PAD
        for l in range(8):
            line = clamp(8 * self.r + l + vy + self.offset, 0, self.height - 1)
            window = self.reference[line][start:start + 16]
            total += sum(map(abs, map(operator.sub, self.rows[l], window)))
        self.cache[key] = total
        return total

    def run_pass(self, vector, penalty, n):
        vx, vy = vector
        for h in pass_positions(vx, n):
            cost = self.sad(h, vy) + penalty
            if self.best is None or cost < self.best[0]:
                self.best = (cost, h, vy)


def interpolate(frame, current, previous, parity, r, b, vector, weave, width):
    lines = len(current)
    last = width - 1
    for j in range(8):
        line = 8 * r + j
        source_line = clamp(line, 0, lines - 1)
        frame[16 * r + 2 * j + parity][16 * b:16 * b + 16] = current[source_line][16 * b:16 * b + 16]
        missing = 16 * r + 2 * j + 1 - parity
        if weave:
            frame[missing][16 * b:16 * b + 16] = previous[source_line][16 * b:16 * b + 16]
            continue
        vx, vy = vector
        chroma_vx = vx & ~1
        source = previous[clamp(line + vy, 0, lines - 1)]
        if parity == 0:
            above = current[source_line]
            below = current[clamp(line + 1, 0, lines - 1)]
        else:
            above = current[clamp(line - 1, 0, lines - 1)]
            below = current[source_line]
        for x in range(16 * b, 16 * b + 16):
            # chroma stays on its own sample type at the edges: Cb on even, Cr on odd pixels
            chroma_x = clamp(x + chroma_vx, x & 1, last - 1 + (x & 1))
            luma = median(source[clamp(x + vx, 0, last)] & 0x3FF, above[x] & 0x3FF, below[x] & 0x3FF)
            chroma = median(source[chroma_x] >> 10, above[x] >> 10, below[x] >> 10)
            frame[missing][x] = luma | chroma << 10


def stat_field(number, parity, aborted, processed):
    return (number & 0xFFFF) | parity << 16 | aborted << 17 | processed << 18 | 1 << 31


# INTERRUPTS

FIELD_DONE = 0
FIELD_ABORTED = 12
IRQ_BITS = 0xFFFF


def report_bits(channel, stat):
    # IRQ_STATUS bits that the report of a finished field sets
    bits = 1 << FIELD_DONE + channel
    if stat >> 17 & 1:
        bits |= 1 << FIELD_ABORTED + channel
    return bits


def irq_next(status, set_bits, clear_bits):
    # a bit that a report sets in the cycle of its W1C ends set
    return (status & ~clear_bits | set_bits) & IRQ_BITS


def report_held(status, enable, channel):
    pending = status & enable
    return bool(pending >> FIELD_DONE + channel & 1 or pending >> FIELD_ABORTED + channel & 1)


def process_field(number, fields, previous_vectors, width_blocks, height_rows, n, penalty_a, penalty_b):
    field = fields[number]
    parity = field.parity
    current = field.store()
    previous = fields[number - 1].store()
    two_back = fields[number - 2].store()
    current_luma = luma_plane(current)
    previous_luma = padded(luma_plane(previous))
    two_back_luma = padded(luma_plane(two_back))
    table = penalties(penalty_a, penalty_b)
    width = 16 * width_blocks
    height = 8 * height_rows
    frame = [[None] * width for _ in range(2 * height)]
    chosen = [[None] * width_blocks for _ in range(height_rows)]
    words = [[0] * width_blocks for _ in range(height_rows)]
    weave_blocks = paired_blocks = cost_total = 0
    tested = []

    for r in range(height_rows):
        for b in range(width_blocks):
            previous_search = BlockSearch(current_luma, previous_luma, parity, r, b, len(current))
            two_back_search = BlockSearch(current_luma, two_back_luma, 0, r, b, len(current))
            for vector, kind in candidates(r, b, width_blocks, height_rows, n, chosen, previous_vectors):
                tested.append(vector)
                previous_search.run_pass(vector, table[kind], n)
                two_back_search.run_pass(vector, table[kind], n)

            # decision, ties to the previous field; weave when the previous
            # field matches best at zero motion, half a line up or down
            cost_p, h_p, vy_p = previous_search.best
            cost_t, h_t, vy_t = two_back_search.best
            weave = h_p == 0 and vy_p in (-1, 0)
            if cost_p <= cost_t:
                vector = (h_p, vy_p)
                cost = cost_p
                source = 0
                used = vector
            else:
                vector = (h_t, vy_t)
                cost = cost_t
                source = 1
                used = (h_t >> 1, vy_t)
            chosen[r][b] = vector
            words[r][b] = encode_vector(vector[0], vector[1], 0 if weave else 1, source)
            if weave:
                weave_blocks += 1
            else:
                paired_blocks += 1
            cost_total = min(cost_total + cost, 0xFFFFFFFF)

            interpolate(frame, current, previous, parity, r, b, used, weave, width)

    stats = [stat_field(number, parity, 0, 1), weave_blocks, paired_blocks, cost_total, 8]
    return frame, words, chosen, stats, tested


def run_channel(fields, count, width_blocks, height_rows, n, penalty_a, penalty_b):
    if len(fields) < count:
        raise ValueError("only %d of %d fields were received" % (len(fields), count))
    results = []
    previous_vectors = None
    for number in range(count):
        field = fields[number]
        field.store()
        if field.aborted():
            raise NotImplementedError("field %d is aborted" % number)
        if number < 2:
            stats = [stat_field(number, field.parity, 0, 0), 0, 0, 0, STAT_PASSES_UNPROCESSED]
            results.append({"stats": stats, "frame": None, "vectors": None, "tested": []})
            continue
        frame, words, chosen, stats, tested = process_field(
            number, fields, previous_vectors, width_blocks, height_rows, n, penalty_a, penalty_b)
        previous_vectors = chosen
        results.append({"stats": stats, "frame": frame, "vectors": words, "tested": tested})
    return results
