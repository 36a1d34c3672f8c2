from . import arith

GROUPS = 64
BANKS = 8
WORDS = 8
LINES = 8

CODE_LOAD = 1
CODE_CORRECTION = 2
LOAD_WORDS = 64
CORRECTION_WORDS = 8

KIND_LOAD = 1
KIND_UPDATE = 2
KIND_DROPPED = 3

COUNTERS = ("UPDATES", "LOADS", "DROPPED_CORRECTIONS", "DROPPED_WORDS", "BAD_HEADERS",
            "SATURATIONS")


def address(group, bank, word):
    return (group << 6) | (bank << 3) | word


def header(code, group):
    return (code << 60) | group


def first_r_word(line):
    return line // 2


def update_addresses(group):
    found = []
    for line in range(LINES):
        for word in range(first_r_word(line), WORDS):
            found.append(address(group, line, word))
    return found


# FACTOR WORDS


def unpack_factors(words):
    q = [[arith.ZERO] * LINES for _ in range(LINES)]
    r = [[arith.ZERO] * LINES for _ in range(LINES)]
    for line in range(LINES):
        for word in range(4):
            low, high = arith.unpack_word(words[line][word])
            r[line][2 * word] = low
            r[line][2 * word + 1] = high
            low, high = arith.unpack_word(words[line][4 + word])
            q[2 * word][line] = low
            q[2 * word + 1][line] = high
    return q, r


def pack_factors(q, r):
    words = []
    for line in range(LINES):
        r_words = [arith.pack_word(r[line][2 * word], r[line][2 * word + 1]) for word in range(4)]
        q_words = [arith.pack_word(q[2 * word][line], q[2 * word + 1][line]) for word in range(4)]
        words.append(r_words + q_words)
    return words


def pack_vectors(u, v):
    return [arith.pack_word(u[2 * word], u[2 * word + 1]) for word in range(4)] + \
           [arith.pack_word(v[2 * word], v[2 * word + 1]) for word in range(4)]


def unpack_vectors(words):
    entries = []
    for word in words:
        entries.extend(arith.unpack_word(word))
    return entries[:8], entries[8:]


# UPDATE


def rotate(q, r, line, found, feed_zero):
    c, s = found.c, found.s
    clamped = 0
    for column in range(2 * first_r_word(line), LINES):
        x = r[line][column]
        y = r[line + 1][column]
        if feed_zero and column < 2 * first_r_word(line + 1):
            y = arith.ZERO
        r[line][column], r[line + 1][column], count = arith.row(c, s, x, y)
        clamped += count
    for index in range(LINES):
        x = q[index][line]
        y = q[index][line + 1]
        q[index][line], q[index][line + 1], count = arith.column(c, s, x, y)
        clamped += count
    return clamped


def update(q, r, u, v, angle=arith.angle):
    """Return the factors of Q*R + u*v^H and the number of clamped entries."""
    q = [list(line) for line in q]
    r = [list(line) for line in r]
    saturations = 0

    # PROJECTION
    w = []
    for line in range(LINES):
        entry, clamped = arith.project([q[index][line] for index in range(LINES)], u)
        w.append(entry)
        saturations += clamped

    # FIRST SWEEP
    kept = w[LINES - 1]
    for line in range(LINES - 2, -1, -1):
        found = angle(w[line], kept)
        saturations += found.saturated
        saturations += rotate(q, r, line, found, True)
        kept = found.kept

    # CORRECTION
    for column in range(LINES):
        r[0][column], clamped = arith.correct(r[0][column], kept, v[column])
        saturations += clamped

    # SECOND SWEEP
    for line in range(LINES - 1):
        found = angle(r[line][line], r[line + 1][line])
        saturations += found.saturated
        saturations += rotate(q, r, line, found, False)
        r[line + 1][line] = arith.ZERO

    return q, r, saturations


# SLICE


class Operation:
    def __init__(self, kind, group):
        self.kind = kind
        self.group = group
        self.words = []


class Message:
    def __init__(self, code, group):
        self.code = code
        self.group = group
        self.words = []


class Slice:
    def __init__(self, angle=arith.angle):
        self.angle = angle
        self.banks = [[0] * (GROUPS * WORDS) for _ in range(BANKS)]
        self.loaded = [False] * GROUPS
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.operations = []
        self.message = None

    def reset(self):
        self.loaded = [False] * GROUPS
        self.message = None

    def registers(self):
        values = dict(self.counters)
        values["LOADED_LO"] = sum(1 << group for group in range(32) if self.loaded[group])
        values["LOADED_HI"] = sum(1 << (group - 32) for group in range(32, 64) if self.loaded[group])
        return values

    def group_words(self, group):
        return [self.banks[bank][group * WORDS:(group + 1) * WORDS] for bank in range(BANKS)]

    def factors(self, group):
        return unpack_factors(self.group_words(group))

    # PARSER

    def receive(self, first, data):
        if first:
            self.abandon()
            self.start(data >> 60, data & (GROUPS - 1))
            return
        if self.message is None:
            self.counters["DROPPED_WORDS"] += 1
            return
        self.message.words.append(data)
        if self.message.code == CODE_LOAD:
            self.load_word(data)
        elif len(self.message.words) == CORRECTION_WORDS:
            group = self.message.group
            u, v = unpack_vectors(self.message.words)
            self.message = None
            self.correction(group, u, v)

    def receive_all(self, stream):
        for first, data in stream:
            self.receive(first, data)

    def start(self, code, group):
        if code == CODE_LOAD:
            self.message = Message(code, group)
            self.loaded[group] = False
            self.operations.append(Operation(KIND_LOAD, group))
        elif code == CODE_CORRECTION:
            self.message = Message(code, group)
        else:
            self.counters["BAD_HEADERS"] += 1
            self.counters["DROPPED_WORDS"] += 1

    def abandon(self):
        if self.message is not None:
            self.counters["DROPPED_WORDS"] += 1 + len(self.message.words)
            self.message = None

    # OPERATIONS

    def load_word(self, data):
        group = self.message.group
        index = len(self.message.words) - 1
        bank = index // WORDS
        word = index % WORDS
        self.banks[bank][group * WORDS + word] = data
        self.operations[-1].words.append((address(group, bank, word), data))
        if index == LOAD_WORDS - 1:
            self.loaded[group] = True
            self.counters["LOADS"] += 1
            self.message = None

    def correction(self, group, u, v):
        if not self.loaded[group]:
            self.counters["DROPPED_CORRECTIONS"] += 1
            self.operations.append(Operation(KIND_DROPPED, group))
            return
        q, r = self.factors(group)
        q, r, saturations = update(q, r, u, v, self.angle)
        words = pack_factors(q, r)
        for bank in range(BANKS):
            self.banks[bank][group * WORDS:(group + 1) * WORDS] = words[bank]
        operation = Operation(KIND_UPDATE, group)
        for line in range(LINES):
            for word in range(first_r_word(line), WORDS):
                operation.words.append((address(group, line, word), words[line][word]))
        self.operations.append(operation)
        self.counters["UPDATES"] += 1
        self.counters["SATURATIONS"] += saturations
