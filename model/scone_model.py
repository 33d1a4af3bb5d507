# SCONE-SDM reference model

SEGMENT = 1
REGION = 2
PRIOR = 3
METRIC = 4
CONTROL = 5

PAYLOAD_LENGTH = {SEGMENT: 512, REGION: 32, PRIOR: 8, METRIC: 512, CONTROL: 1}

CELLS = 2048
BEATS = 1024
STATES = 16
CLASSES = 4
NUM_CLASSES = 3
REGIONS = 64
LLR_LIMIT = 15
MASK64 = (1 << 64) - 1


# Arithmetic

def gray_decode(code):
    s3 = (code >> 3) & 1
    s2 = s3 ^ ((code >> 2) & 1)
    s1 = s2 ^ ((code >> 1) & 1)
    s0 = s1 ^ (code & 1)
    return 8 * s3 + 4 * s2 + 2 * s1 + s0


def gray_encode(state):
    return state ^ (state >> 1)


def trailing_zeros(value):
    count = 0
    while value & 1 == 0:
        value >>= 1
        count += 1
    return count


def lower_page(state):
    return 0 if state == 0 else trailing_zeros(state)


def upper_page(state):
    return 0 if state == 15 else trailing_zeros(state + 1)


def region_index(state, soft_upper, soft_lower):
    return 16 * state + 4 * soft_upper + soft_lower


def correction(distance):
    if distance == 0:
        return 3
    if distance <= 3:
        return 2
    if distance <= 8:
        return 1
    return 0


def max_star(u, v):
    return max(u, v) + correction(abs(u - v))


def scale_llr(difference, shift):
    value = difference >> shift
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def cell_index(cell):
    """Region table index and neighbour state of a 16-plane cell code."""
    state = gray_decode(cell & 0xF)
    neighbour = gray_decode((cell >> 12) & 0xF)
    soft_a = (cell >> 4) & 0xF
    soft_b = (cell >> 8) & 0xF
    soft = [2 * ((soft_b >> p) & 1) + ((soft_a >> p) & 1) for p in range(4)]
    return region_index(state, soft[upper_page(state)], soft[lower_page(state)]), neighbour


# State sets per page, increasing state order
STATES_BIT0 = [[s for s in range(STATES) if not (gray_encode(s) >> p) & 1] for p in range(4)]
STATES_BIT1 = [[s for s in range(STATES) if (gray_encode(s) >> p) & 1] for p in range(4)]


def tree(leaves, combine):
    """max* over (states, value) leaves, in pairs of neighbours, to one value."""
    while len(leaves) > 1:
        leaves = [(left[0] + right[0], combine(("state", left[0], right[0]), left[1], right[1]))
                  for left, right in zip(leaves[0::2], leaves[1::2])]
    return leaves[0][1]


class Tables:
    """Live tables as the stream has loaded them; None until loaded."""

    def __init__(self):
        self.region = None
        self.prior = None
        self.metric = None
        self.shift = None

    def copy(self):
        other = Tables()
        other.region = self.region
        other.prior = self.prior
        other.metric = self.metric
        other.shift = self.shift
        return other

    def complete(self):
        return None not in (self.region, self.prior, self.metric, self.shift)


class Demapper:
    """Per-cell LLRs for one set of tables."""

    def __init__(self, tables, num_classes=NUM_CLASSES):
        if not tables.complete():
            raise ValueError("segment decoded before all four tables were loaded")
        if num_classes not in (3, 4):
            raise ValueError("NUM_CLASSES must be 3 or 4")
        self.tables = tables
        self.num_classes = num_classes
        self.cache = {}

    def state_metric(self, scores, combine=None, state=None):
        combine = combine or (lambda position, u, v: max_star(u, v))
        pair = combine(("class", state, 0), scores[0], scores[1])
        if self.num_classes == 4:
            return combine(("class", state, 2), pair, combine(("class", state, 1), scores[2], scores[3]))
        return combine(("class", state, 2), pair, scores[2])

    def evaluate(self, region, neighbour, record=None):
        """A - B per page. record, if given, collects (position, u - v) of every max*."""
        def combine(position, u, v):
            if record is not None:
                record.append((position, u - v))
            return max_star(u, v)

        prior = self.tables.prior[neighbour]
        rows = self.tables.metric[region]
        metrics = []
        for s in range(STATES):
            scores = [rows[s][c] + prior[c] for c in range(CLASSES)]
            metrics.append(self.state_metric(scores, combine, s))
        result = []
        for p in range(4):
            a = tree([((s,), metrics[s]) for s in STATES_BIT0[p]], combine)
            b = tree([((s,), metrics[s]) for s in STATES_BIT1[p]], combine)
            result.append(a - b)
        return result

    def differences(self, region, neighbour):
        key = (region, neighbour)
        if key not in self.cache:
            self.cache[key] = self.evaluate(region, neighbour)
        return self.cache[key]

    def operands(self, region, neighbour):
        """Every max* of the class and state levels as (position, u - v)."""
        record = []
        self.evaluate(region, neighbour, record)
        return record

    def lookup(self, cell):
        index, neighbour = cell_index(cell)
        return self.tables.region[index], neighbour

    def cell_llrs(self, cell):
        region, neighbour = self.lookup(cell)
        return [scale_llr(d, self.tables.shift) for d in self.differences(region, neighbour)]

    def cell_field(self, cell):
        field = 0
        for p, llr in enumerate(self.cell_llrs(cell)):
            field |= (llr & 0x1F) << (5 * p)
        return field

    def segment_beats(self, cells):
        beats = []
        for m in range(BEATS):
            data = self.cell_field(cells[2 * m]) | (self.cell_field(cells[2 * m + 1]) << 20)
            last = 1 if m == BEATS - 1 else 0
            beats.append((last << 40) | data)
        return beats


# Packet builders. A stream word is a (data, last) tuple.

def header(packet_type, length, reserved=0):
    return ((packet_type & 0xF) << 60) | ((reserved & ((1 << 44) - 1)) << 16) | (length & 0xFFFF)


def packet(packet_type, payload, reserved=0):
    words = [(header(packet_type, len(payload), reserved), 0)]
    words += [(word, 0) for word in payload]
    words[-1] = (words[-1][0], 1)
    return words


def segment_payload(cells):
    payload = []
    for plane in range(16):
        for w in range(32):
            word = 0
            for i in range(64):
                word |= ((cells[64 * w + i] >> plane) & 1) << i
            payload.append(word)
    return payload


def segment_cells(payload):
    cells = [0] * CELLS
    for k, word in enumerate(payload):
        plane, w = divmod(k, 32)
        for i in range(64):
            cells[64 * w + i] |= ((word >> i) & 1) << plane
    return cells


def region_payload(region, pad=None):
    """pad: optional list of 256 two-bit values for the ignored bits 7:6."""
    payload = []
    for w in range(32):
        word = 0
        for j in range(8):
            entry = region[8 * w + j] & 0x3F
            if pad is not None:
                entry |= (pad[8 * w + j] & 3) << 6
            word |= entry << (8 * j)
        payload.append(word)
    return payload


def region_table(payload):
    return [(payload[e // 8] >> (8 * (e % 8))) & 0x3F for e in range(256)]


def prior_payload(prior):
    payload = []
    for w in range(8):
        word = 0
        for half in range(2):
            for c in range(CLASSES):
                word |= (prior[2 * w + half][c] & 0xFF) << (32 * half + 8 * c)
        payload.append(word)
    return payload


def prior_table(payload):
    return [[(payload[n // 2] >> (32 * (n % 2) + 8 * c)) & 0xFF for c in range(CLASSES)]
            for n in range(STATES)]


def metric_payload(metric):
    payload = []
    for k in range(512):
        r, j = divmod(k, 8)
        word = 0
        for half in range(2):
            for c in range(CLASSES):
                word |= (metric[r][2 * j + half][c] & 0xFF) << (32 * half + 8 * c)
        payload.append(word)
    return payload


def metric_table(payload):
    table = []
    for r in range(REGIONS):
        rows = []
        for s in range(STATES):
            word = payload[8 * r + s // 2]
            rows.append([(word >> (32 * (s % 2) + 8 * c)) & 0xFF for c in range(CLASSES)])
        table.append(rows)
    return table


def control_payload(shift, upper=0):
    return [((upper << 2) | (shift & 3)) & MASK64]


def segment_packet(cells, reserved=0):
    return packet(SEGMENT, segment_payload(cells), reserved)


def region_packet(region, pad=None, reserved=0):
    return packet(REGION, region_payload(region, pad), reserved)


def prior_packet(prior, reserved=0):
    return packet(PRIOR, prior_payload(prior), reserved)


def metric_packet(metric, reserved=0):
    return packet(METRIC, metric_payload(metric), reserved)


def control_packet(shift, upper=0, reserved=0):
    return packet(CONTROL, control_payload(shift, upper), reserved)


# Stream interpreter

class PacketRecord:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.type = None
        self.dropped = False
        self.pulse = False
        self.fault_word = None


class StreamResult:
    def __init__(self):
        self.beats = []
        self.packets = []
        self.segments = []
        self.errors = 0


def apply_packet(tables, packet_type, payload):
    if packet_type == REGION:
        tables.region = region_table(payload)
    elif packet_type == PRIOR:
        tables.prior = prior_table(payload)
    elif packet_type == METRIC:
        tables.metric = metric_table(payload)
    elif packet_type == CONTROL:
        tables.shift = payload[0] & 3


def parse_packet(words, start):
    """Parse one packet at words[start]; return its record and payload."""
    record = PacketRecord(start)
    data, last = words[start]
    record.type = (data >> 60) & 0xF
    length = data & 0xFFFF

    # early tlast on the header
    if last:
        record.dropped = record.pulse = True
        record.fault_word = record.end = start
        return record, None

    # bad type or length, consumed through the next tlast
    if PAYLOAD_LENGTH.get(record.type) != length:
        record.dropped = record.pulse = True
        record.fault_word = start
        record.end = find_last(words, start + 1)
        return record, None

    # payload with tlast checks
    payload = []
    for k in range(length):
        index = start + 1 + k
        if index >= len(words):
            raise ValueError("stream ends inside the packet at word %d" % start)
        data, last = words[index]
        if k < length - 1 and last:
            record.dropped = record.pulse = True
            record.fault_word = record.end = index
            return record, None
        if k == length - 1 and not last:
            record.dropped = record.pulse = True
            record.fault_word = index
            record.end = find_last(words, index + 1)
            return record, None
        payload.append(data)
    record.end = start + length
    return record, payload


def find_last(words, index):
    while index < len(words):
        if words[index][1]:
            return index
        index += 1
    raise ValueError("stream ends inside a dropped packet")


def run_stream(words, tables=None, num_classes=NUM_CLASSES):
    """Apply a stream in order and return the expected port traffic."""
    tables = Tables() if tables is None else tables.copy()
    result = StreamResult()
    demapper = None
    position = 0
    while position < len(words):
        record, payload = parse_packet(words, position)
        result.packets.append(record)
        position = record.end + 1
        if record.dropped:
            result.errors += 1
            continue

        # decode segments with the tables loaded at their header
        if record.type == SEGMENT:
            if demapper is None:
                demapper = Demapper(tables, num_classes)
            result.segments.append((record.start, len(result.beats), demapper.tables))
            result.beats += demapper.segment_beats(segment_cells(payload))
        else:
            tables = tables.copy()
            apply_packet(tables, record.type, payload)
            demapper = None
    result.tables = tables
    return result


# Table generators

def random_region(rng):
    """Every region appears four times."""
    region = [e % REGIONS for e in range(256)]
    rng.shuffle(region)
    return region


def random_prior(rng, low=0, high=255):
    return [[rng.randint(low, high) for c in range(CLASSES)] for n in range(STATES)]


def random_metric(rng, low=0, high=255):
    return [[[rng.randint(low, high) for c in range(CLASSES)] for s in range(STATES)]
            for r in range(REGIONS)]


def random_cells(rng):
    return [rng.getrandbits(16) for i in range(CELLS)]


def beat_llrs(beat):
    """Signed LLRs of one beat as [cell 2m pages 0..3, cell 2m+1 pages 0..3]."""
    values = []
    for field in range(8):
        value = (beat >> (5 * field)) & 0x1F
        values.append(value - 32 if value & 0x10 else value)
    return values

