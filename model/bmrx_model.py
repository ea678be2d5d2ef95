# Witherod-BMRX reference model

import sys

KERNEL_SPAN = 3
LOOP_BOUND = 10
LOOP_CYCLES = 9
LOOP_WORDS = LOOP_CYCLES - 2

MIN_LEAD = 16

# Each error product is scaled by four before the step shift, and still fits 16 bits.
GRADIENT_GAIN = 2
MIN_BURST = 16
QUEUE_DEPTH = 16
LANE_IGNORE = 16
VALID_LOW_AFTER_RESET = 24
ONU_COUNT = 256

BIN_COUNT = 64
GROUP_BINS = 16
PASS_WORDS = 16
LIVE_COUNT_MAX = 0xFFFF
RECORD_COUNT_MAX = 255

NOP = 0x00
SET_TIME = 0x01
BURST = 0x02
WRITE_ONU = 0x03
CLEAR_ONU = 0x04
SET_PARAM = 0x05
PACKET_WORDS = {NOP: 1, SET_TIME: 2, BURST: 2, WRITE_ONU: 9, CLEAR_ONU: 1, SET_PARAM: 2}

PREAMBLE_WORDS = 0
STEP_PREAMBLE = 1
STEP_TRACK = 2
REL_SHIFT = 3
MIN_LEVEL_COUNT = 4
PARAMETER_WIDTHS = (16, 4, 4, 3, 16)
PARAMETER_RESETS = (64, 0, 3, 3, 16)

EVENT_CONFIG = 0
EVENT_RESET = 1
RESET_CORE = 0x1

KIND_BARRIER = 0
KIND_WORD = 1
KIND_CUT = 2
KIND_END = 3

TIME_MASK = 0xFFFFFFFF

DEFAULT_MEANS = (-288, -96, 96, 288)
DEFAULT_THRESHOLDS = (-192, 0, 192)
UNITY = 0x4000

assert LOOP_CYCLES <= LOOP_BOUND
assert LOOP_WORDS == LOOP_CYCLES - 2


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


# Snapshot fields

class Snapshot:
    def __init__(self, h, q, means, offset, thresholds):
        self.h = list(h)
        self.q = list(q)
        self.means = list(means)
        self.offset = offset
        self.thresholds = list(thresholds)


def default_snapshot(kernel_span):
    h = [0] * kernel_span
    h[1] = UNITY
    return Snapshot(h, [0] * (kernel_span - 1), DEFAULT_MEANS, 0, DEFAULT_THRESHOLDS)


def pack_snapshot(snapshot):
    bits = 0
    for k, value in enumerate(snapshot.h):
        bits |= (value & 0xFFFF) << (16 * k)
    for k, value in enumerate(snapshot.q):
        bits |= (value & 0xFFFF) << (16 * (6 + k))
    for i, value in enumerate(snapshot.means):
        bits |= (value & 0x3FF) << (176 + 10 * i)
    bits |= (snapshot.offset & 0x3FF) << 216
    for i, value in enumerate(snapshot.thresholds):
        bits |= (value & 0x3FF) << (226 + 10 * i)
    return bits


def unpack_snapshot(bits, kernel_span):
    h = [signed(bits >> (16 * k), 16) for k in range(kernel_span)]
    q = [signed(bits >> (16 * (6 + k)), 16) for k in range(kernel_span - 1)]
    means = [signed(bits >> (176 + 10 * i), 10) for i in range(4)]
    offset = signed(bits >> 216, 10)
    thresholds = [signed(bits >> (226 + 10 * i), 10) for i in range(3)]
    return Snapshot(h, q, means, offset, thresholds)


def update_record(old_counts, live_counts):
    return [min(RECORD_COUNT_MAX, (old >> 1) + (live >> 2)) for old, live in zip(old_counts, live_counts)]


# Lane capture and alignment

# The result tells, per lane word, whether the aligned core reads it and whether it is the flagged first word.

def lane_align(valids, resets):
    count = len(valids)
    read = [False] * count
    first = [False] * count
    resets_at = {}
    for word, mask, length in resets:
        resets_at.setdefault(word, []).append((mask, length))

    # initial reset of every domain before lane word 0
    ignore_end = [LANE_IGNORE] * 3
    armed = [False] * 3
    core_ready = 0
    aligned = False
    previous = (0, 0, 0)
    last_reset_end = 0

    for word in range(count):
        for mask, length in resets_at.get(word, ()):
            aligned = False
            last_reset_end = word + length
            if mask & RESET_CORE:
                core_ready = max(core_ready, word + length)
            for lane in range(3):
                if mask & (2 << lane):
                    ignore_end[lane] = word + length + LANE_IGNORE
                    armed[lane] = False

        valid = valids[word]
        for lane in range(3):
            if word >= ignore_end[lane] and not valid[lane]:
                armed[lane] = True

        if aligned and not all(valid):
            aligned = False
        if not aligned:
            rises = [valid[lane] and not previous[lane] for lane in range(3)]
            if any(rises) and not all(rises):
                raise ValueError(f"lane word {word}: valid rises on some lanes only")
            if all(rises) and all(armed) and word >= core_ready:
                if word < last_reset_end + VALID_LOW_AFTER_RESET:
                    raise ValueError(f"lane word {word}: valid rises too soon after a reset")
                aligned = True
                first[word] = True
        read[word] = aligned
        previous = valid
    return read, first


# Burst controller records

class Entry:
    def __init__(self, onu, start, length):
        self.onu = onu
        self.start = start
        self.length = length


class Burst:
    def __init__(self, entry, parameters):
        self.onu = entry.onu
        self.start = entry.start
        self.length = entry.length
        self.preamble_words = parameters[PREAMBLE_WORDS]
        self.step_preamble = parameters[STEP_PREAMBLE]
        self.step_track = parameters[STEP_TRACK]
        self.rel_shift = parameters[REL_SHIFT]
        self.min_level_count = parameters[MIN_LEVEL_COUNT]
        self.index = 0
        self.accumulators = []
        self.means = []
        self.offset = 0
        self.targets = []
        self.thresholds = []
        self.old_counts = [0] * BIN_COUNT
        self.live_counts = [0] * BIN_COUNT
        self.groups = [None] * 4
        self.passes = 0
        self.level_counts = [0] * 4
        self.saturated = False
        self.marked = False
        self.cut = False
        self.kept = False

    def running(self):
        return not self.cut and self.index < self.length


class BlockModel:
    def __init__(self, kernel_span=KERNEL_SPAN, loop_words=LOOP_WORDS):
        if not 3 <= kernel_span <= 6:
            raise ValueError("KERNEL_SPAN must be 3 to 6")
        self.kernel_span = kernel_span
        self.loop_words = loop_words
        self.sram = {}
        self.expected = []
        self.trace = []
        self.reset_core()

    # Core reset

    def reset_core(self):
        self.kept_store = set()
        self.discarding = True
        self.packet = []
        self.parameters = list(PARAMETER_RESETS)
        self.word_time = 0
        self.read_count = 0
        self.queue = []
        self.head_is_next = False
        self.onu_valid = [False] * ONU_COUNT
        self.live = None
        self.pending = []
        self.previous_samples = [0] * 9

    # Configuration parser

    def configuration_word(self, data, last, lane_word):
        if self.discarding:
            if last:
                self.discarding = False
                self.trace.append((lane_word, "discard", "up to cfg_last"))
            return
        self.packet.append(data)
        opcode = self.packet[0] >> 24
        if opcode not in PACKET_WORDS:
            self.discard(last, lane_word, "unknown opcode")
            return
        words = PACKET_WORDS[opcode]
        if len(self.packet) < words:
            if last:
                self.discard(last, lane_word, "early cfg_last")
            return
        if not last:
            self.discard(last, lane_word, "missing cfg_last")
            return
        packet = self.packet
        self.packet = []
        self.execute(packet, lane_word)

    def discard(self, last, lane_word, reason):
        self.trace.append((lane_word, "discard", reason))
        self.packet = []
        self.discarding = not last

    def execute(self, packet, lane_word):
        header = packet[0]
        opcode = header >> 24
        onu = (header >> 16) & 0xFF
        argument = header & 0xFFFF
        if opcode == NOP:
            self.trace.append((lane_word, "nop", None))
        elif opcode == SET_TIME:
            if self.queue:
                raise ValueError(f"lane word {lane_word}: SET_TIME with entries waiting")
            self.word_time = packet[1] & TIME_MASK
            self.trace.append((lane_word, "set_time", packet[1]))
        elif opcode == BURST:
            self.burst_entry(Entry(onu, packet[1], argument), lane_word)
        elif opcode == WRITE_ONU:
            bits = 0
            for w, value in enumerate(packet[1:]):
                bits |= (value & 0xFFFFFFFF) << (32 * w)
            self.sram[onu] = {"snapshot": bits, "record": [0] * BIN_COUNT}
            self.onu_valid[onu] = True
            self.kept_store.discard(onu)
            self.mark_live(onu)
            self.trace.append((lane_word, "write_onu", onu))
        elif opcode == CLEAR_ONU:
            self.onu_valid[onu] = False
            self.kept_store.discard(onu)
            self.mark_live(onu)
            self.trace.append((lane_word, "clear_onu", onu))
        elif opcode == SET_PARAM:
            number = (argument >> 8) & 0xFF
            if number >= len(PARAMETER_WIDTHS):
                self.trace.append((lane_word, "discard", "unknown parameter"))
                return
            if self.live is not None and self.live.running():
                raise ValueError(f"lane word {lane_word}: SET_PARAM while a burst is live")
            self.parameters[number] = packet[1] & ((1 << PARAMETER_WIDTHS[number]) - 1)
            self.trace.append((lane_word, "set_param", (number, self.parameters[number])))

    def mark_live(self, onu):
        if self.live is not None and self.live.onu == onu:
            self.live.marked = True

    # Burst-map queue

    def burst_entry(self, entry, lane_word):
        if entry.length < MIN_BURST:
            self.trace.append((lane_word, "drop", "short"))
            return
        if len(self.queue) >= QUEUE_DEPTH:
            self.trace.append((lane_word, "drop", "queue full"))
            return
        self.queue.append(entry)
        self.trace.append((lane_word, "entry", (entry.onu, entry.start, entry.length)))
        self.promote_next(lane_word)

    def promote_next(self, lane_word):
        while self.queue and not self.head_is_next:
            entry = self.queue[0]
            if entry.start < self.word_time + MIN_LEAD:
                self.queue.pop(0)
                self.trace.append((lane_word, "drop", "late"))
                continue
            live = self.live
            if live is not None and live.running() and entry.start < live.start + live.length:
                self.queue.pop(0)
                self.trace.append((lane_word, "drop", "overlap"))
                continue
            self.head_is_next = True

    # Burst boundary

    def store_blockers(self, burst):
        blockers = []
        if burst.cut or burst.index < burst.length:
            blockers.append("alignment")
        if burst.length <= burst.preamble_words or burst.passes == 0:
            blockers.append("preamble")
        if any(count < burst.min_level_count for count in burst.level_counts):
            blockers.append("levels")
        if burst.saturated:
            blockers.append("saturation")
        if burst.marked:
            blockers.append("marked")
        return blockers

    def store(self, burst):
        coefficients = [value >> 8 for value in burst.accumulators]
        span = self.kernel_span
        snapshot = Snapshot(coefficients[:span], coefficients[span:], burst.means, burst.offset, burst.thresholds)
        self.sram[burst.onu] = {"snapshot": pack_snapshot(snapshot),
                                "record": update_record(burst.old_counts, burst.live_counts)}
        self.onu_valid[burst.onu] = True

    def start_burst(self, lane_word):
        entry = self.queue.pop(0)
        self.head_is_next = False
        old = self.live
        new = Burst(entry, self.parameters)
        blockers = self.store_blockers(old) if old is not None else ["none"]
        qualified = not blockers
        if qualified:
            self.store(old)
            self.kept_store.discard(old.onu)

        # Keep the live state for the same ONU
        if qualified and old.onu == new.onu:
            self.kept_store.add(new.onu)
            new.kept = True
            new.accumulators = list(old.accumulators)
            new.means = list(old.means)
            new.offset = old.offset
            new.targets = list(old.targets)
            new.thresholds = list(old.thresholds)
            new.old_counts = update_record(old.old_counts, old.live_counts)
        else:
            self.load(new)

        self.live = new
        self.trace.append((lane_word, "start", (new.onu, new.start, new.length, new.kept,
                                                 old.onu if old else None, " ".join(blockers) or "stored")))
        self.promote_next(lane_word)

    def load(self, burst):
        if self.onu_valid[burst.onu]:
            entry = self.sram[burst.onu]
            snapshot = unpack_snapshot(entry["snapshot"], self.kernel_span)
            burst.old_counts = list(entry["record"])
        else:
            snapshot = default_snapshot(self.kernel_span)
        burst.accumulators = [value << 8 for value in snapshot.h + snapshot.q]
        burst.means = list(snapshot.means)
        burst.offset = snapshot.offset
        burst.targets = [sat(m - snapshot.offset, 10) for m in snapshot.means]
        burst.thresholds = list(snapshot.thresholds)

    # Preamble statistics

    def preamble_stats(self, burst, index, codes):
        if index >= 2 * PASS_WORDS and index % PASS_WORDS == 0 and index <= burst.preamble_words:
            self.level_engine(burst)

        # Hold each group's counts at its read
        pass_number = index // PASS_WORDS
        group = index % PASS_WORDS
        if pass_number >= 1 and group < 4 and PASS_WORDS * pass_number + PASS_WORDS <= burst.preamble_words:
            burst.groups[group] = burst.live_counts[GROUP_BINS * group:GROUP_BINS * (group + 1)]

        # Count raw codes
        if index < burst.preamble_words:
            counts = burst.live_counts
            for code in codes:
                if counts[code] < LIVE_COUNT_MAX:
                    counts[code] += 1

    def level_engine(self, burst):
        means = burst.means
        boundaries = [(means[i - 1] + means[i]) >> 1 for i in (1, 2, 3)]
        weights = [0] * 4
        sums = [0] * 4
        level_counts = [0] * 4
        for group in range(4):
            for offset, live in enumerate(burst.groups[group]):
                bin_number = GROUP_BINS * group + offset
                value = 16 * (bin_number - 32)
                region = (value >= boundaries[0]) + (value >= boundaries[1]) + (value >= boundaries[2])
                weight = live + burst.old_counts[bin_number]
                weights[region] += weight
                sums[region] += weight * (bin_number - 32)
                level_counts[region] += live

        new_means = []
        for i in range(4):
            if weights[i] == 0:
                new_means.append(means[i])
            else:
                new_means.append(divide_toward_zero(sums[i] * 16, weights[i]))
        offset = sum(new_means) >> 2
        targets = [sat(m - offset, 10) for m in new_means]
        burst.means = new_means
        burst.offset = offset
        burst.targets = targets
        burst.thresholds = [(targets[i] + targets[i + 1]) >> 1 for i in range(3)]
        burst.level_counts = level_counts
        burst.passes += 1

    # Volterra equalizer

    def volterra_slice(self, window, coefficients):
        span = self.kernel_span
        pairs = [0] + [(window[i] * window[i - 1]) >> 5 for i in range(1, len(window))]
        outputs = []
        regressors = []
        for j in range(9):
            cursor = j + 5
            row = [window[cursor + 1 - k] for k in range(span)]
            row += [pairs[cursor + 1 - k] for k in range(span - 1)]
            regressors.append(row)
            outputs.append(sum(c * r for c, r in zip(coefficients, row)))
        return outputs, regressors

    # Slicer

    def slicer(self, y, burst):
        z = sat((y - (burst.offset << 10)) >> 10, 12)
        thresholds = burst.thresholds
        decision = (z >= thresholds[0]) + (z >= thresholds[1]) + (z >= thresholds[2])
        error = sat(z - burst.targets[decision], 9)
        reliability = min(15, min(abs(z - th) for th in thresholds) >> burst.rel_shift)
        return decision, error, reliability

    # Delayed-LMS hub

    def gradient(self, errors, regressors, shift):
        count = len(regressors[0])
        return [sum(((errors[j] * regressors[j][c]) << GRADIENT_GAIN) >> shift for j in range(9)) for c in range(count)]

    def accumulate(self, burst, gradient):
        accumulators = burst.accumulators
        for c, g in enumerate(gradient):
            value = accumulators[c] - g
            clamped = sat(value, 24)
            if clamped != value:
                burst.saturated = True
            accumulators[c] = clamped

    def deliver_gradients(self, limit):
        kept = []
        for count, burst, gradient in self.pending:
            if count <= limit:
                self.accumulate(burst, gradient)
            else:
                kept.append((count, burst, gradient))
        self.pending = kept

    # Aligned word

    def aligned_word(self, lane_word, codes, first, precursor, note):
        time = self.word_time
        self.word_time = (time + 1) & TIME_MASK
        count = self.read_count
        self.read_count += 1

        samples = [code - 32 for code in codes]
        previous = [0] * 9 if first else self.previous_samples
        self.previous_samples = samples

        starting = self.queue and self.head_is_next and self.queue[0].start == time
        if starting:
            # Gradients still in flight at the swap are dropped
            self.deliver_gradients(count - self.loop_words - 1)
            self.pending = []
            self.start_burst(lane_word)
        else:
            self.deliver_gradients(count - self.loop_words)

        burst = self.live
        if burst is None or not burst.running():
            return
        self.burst_word(burst, count, codes, previous[4:] + samples + [precursor], note)

    def burst_word(self, burst, count, codes, window, note):
        index = burst.index
        self.preamble_stats(burst, index, codes)

        # Equalize and slice
        coefficients = [value >> 8 for value in burst.accumulators]
        outputs, regressors = self.volterra_slice(window, coefficients)
        decisions = []
        errors = []
        reliabilities = []
        for y in outputs:
            decision, error, reliability = self.slicer(y, burst)
            decisions.append(decision)
            errors.append(error)
            reliabilities.append(reliability)

        # Queue the gradient for the hub
        shift = burst.step_preamble if index < burst.preamble_words else burst.step_track
        self.pending.append((count, burst, self.gradient(errors, regressors, shift)))

        self.decision_out(burst, index, decisions, reliabilities, note)
        burst.index += 1

    # Decision output

    def decision_out(self, burst, index, decisions, reliabilities, note):
        transmitted, counts_for_rate = note
        line = 0
        for j in range(9):
            line |= decisions[j] << (2 * j)
            line |= reliabilities[j] << (18 + 4 * j)
        line |= (transmitted & 0x3FFFF) << 54
        line |= burst.onu << 72
        line |= (index == 0) << 80
        line |= (index == burst.length - 1) << 81
        line |= KIND_WORD << 82
        line |= bool(counts_for_rate) << 84
        self.expected.append(line)

    # Alignment loss and resets

    def barrier(self):
        if not self.expected or self.expected[-1] != KIND_BARRIER:
            self.expected.append(KIND_BARRIER)

    def lose_alignment(self, lane_word):
        burst = self.live
        if burst is not None and burst.running() and burst.index > 0:
            burst.cut = True
            self.expected.append((KIND_CUT << 82) | (1 << 81) | (burst.onu << 72))
            self.trace.append((lane_word, "cut", burst.onu))
        elif burst is not None and burst.running():
            burst.cut = True
        self.deliver_gradients(self.read_count)
        self.barrier()

    def reset_event(self, mask, lane_word):
        if mask & RESET_CORE:
            self.reset_core()
            self.trace.append((lane_word, "core_reset", mask))
        else:
            self.trace.append((lane_word, "lane_reset", mask))
        self.barrier()

    # Whole case

    def run(self, lane_words, events, notes):
        valids = [tuple((word >> (54 + lane)) & 1 for lane in range(3)) for word in lane_words]
        resets = [(event >> 48, event & 0xF, (event >> 8) & 0xFF)
                  for event in events if (event >> 33) & 0x7 == EVENT_RESET]
        read, first = lane_align(valids, resets)
        self.read = read

        next_event = 0
        aligned = False
        for lane_word, word in enumerate(lane_words):
            while next_event < len(events) and events[next_event] >> 48 <= lane_word:
                event = events[next_event]
                next_event += 1
                kind = (event >> 33) & 0x7
                if kind == EVENT_CONFIG:
                    self.configuration_word(event & 0xFFFFFFFF, (event >> 32) & 1, lane_word)
                elif kind == EVENT_RESET:
                    if aligned:
                        if event & RESET_CORE:
                            self.live = None
                        self.lose_alignment(lane_word)
                        aligned = False
                    self.reset_event(event & 0xF, lane_word)
                else:
                    raise ValueError(f"event {next_event - 1}: unknown kind {kind}")

            if aligned and not read[lane_word]:
                self.lose_alignment(lane_word)
            aligned = read[lane_word]
            if not aligned:
                continue

            codes = [(word >> (6 * j)) & 0x3F for j in range(9)]
            following = lane_word + 1
            if following < len(lane_words) and read[following] and not first[following]:
                precursor = (lane_words[following] & 0x3F) - 32
            else:
                precursor = 0
            self.aligned_word(lane_word, codes, first[lane_word], precursor, notes[lane_word])

        self.expected.append(KIND_END << 82)
        return self.expected


def symbol_error_rate(expected):
    errors = 0
    symbols = 0
    for line in expected:
        if (line >> 82) & 3 != KIND_WORD or not (line >> 84) & 1:
            continue
        for j in range(9):
            decided = (line >> (2 * j)) & 3
            sent = (line >> (54 + 2 * j)) & 3
            errors += decided != sent
            symbols += 1
    return errors, symbols


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def main(arguments):
    if len(arguments) != 1:
        print("usage: bmrx_model.py tests/cases/NAME", file=sys.stderr)
        return 2

    # Run the case and print what the burst controller did
    lane_words = read_hex(arguments[0] + ".lanes.hex")
    events = read_hex(arguments[0] + ".events.hex")[:-1]
    expected = read_hex(arguments[0] + ".expect.hex")
    model = BlockModel()
    result = model.run(lane_words, events, [(0, False)] * len(lane_words))
    for lane_word, kind, details in model.trace:
        print(f"{lane_word:6d} {kind:10s} {details}")

    # Compare with the expected stream less the transmitted symbols
    field = ~(((1 << 18) - 1) << 54) & ~(1 << 84)
    same = [line & field for line in result] == [line & field for line in expected]
    print(f"{len(result)} lines, {'same as' if same else 'DIFFERENT from'} {arguments[0]}.expect.hex")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
