# Witherod-BMRX reference model

import bisect
import itertools
import sys

KERNEL_SPAN = 3
LOOP_BOUND = 10
LOOP_CYCLES = 9
LOOP_WORDS = LOOP_CYCLES - 2

MIN_LEAD = 16

# Words from the time of the next word read at an entry's check to the latest start that its prefetch stages
STAGE_LEAD = 5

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
TRACK_HOLD = 5
PARAMETER_WIDTHS = (16, 4, 4, 3, 16, 1)
PARAMETER_RESETS = (64, 0, 3, 3, 16, 0)

# Parameter count of each release
# Release 2.2 adds TRACK_HOLD, which release 2.1 drops as an unknown number.
RELEASE_PARAMETERS = {"2.1": 5, "2.2": 6}

EVENT_CONFIG = 0
EVENT_RESET = 1
RESET_CORE = 0x1

KIND_BARRIER = 0
KIND_WORD = 1
KIND_CUT = 2
KIND_END = 3

TIME_MASK = 0xFFFFFFFF
TIME_HALF = 1 << 31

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


def before(start, time):
    """Serial-number order on 32 bits: start lies before time when their difference is 2^31 or more."""
    return (start - time) & TIME_MASK >= TIME_HALF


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


# Histogram record rules, keeping half of the history in release 1.1 and three quarters in release 1.2
RECORD_RULES = ("half", "three_quarters")


def decay_count(old, live, rule="half"):
    if rule == "half":
        kept = old >> 1
    elif rule == "three_quarters":
        kept = (3 * old) >> 2
    else:
        raise ValueError(f"unknown record rule {rule}")
    return min(RECORD_COUNT_MAX, kept + min(RECORD_COUNT_MAX, live >> 2))


def update_record(old_counts, live_counts, rule="half"):
    return [decay_count(old, live, rule) for old, live in zip(old_counts, live_counts)]


# Lane capture and alignment

LANE_NUMBERS = (0, 1, 2)
LANE_FIFO_DEPTH = 8
RESERVE_FILL = 2
CROWDED_FILL = 7
FLUSH_CYCLES = 4
RESET_SHIFT_MAX = 6

# Cycles after which an unaligned lane whose synchronized write pointer stood still discards its head
LANE_STILL = 4

# Core cycles from a lane word's capture edge to the first read decision whose fill counts it. The lane
# clocks lie within one period of each other, so the three delays differ by one cycle at most.
POINTER_DELAYS = (4, 5, 6)

# Reset synchronizer delays in cycles after the port edge: lane write side on and off, core side on and off
# A pulse is timed from lane 0's edge. A lane whose edges come later than lane 0's by more than the pulse's
# fraction of a cycle counts each edge of the pulse one word earlier, so its write side may leave reset one word
# after the port rises.
RESET_DELAYS = ((1, 1, 3, 3), (3, 4, 4, 4), (1, 1, 4, 4), (3, 4, 3, 3))
RESET_SHIFTS = (0, RESET_SHIFT_MAX)

# Lane words around a reset in which the timing may decide where the reads stop
RESET_WINDOW_EARLY = 8
RESET_WINDOW_LATE = 16


class LaneTiming:
    def __init__(self, pointer_delays, shift=0, delays=RESET_DELAYS[0]):
        self.pointer_delays = pointer_delays
        self.shift = shift
        self.lane_on, self.lane_off, self.core_on, self.core_off = delays

    def __repr__(self):
        return (f"pointer delays {self.pointer_delays}, reset shift {self.shift}, "
                f"synchronizer delays {(self.lane_on, self.lane_off, self.core_on, self.core_off)}")


def lane_timings(with_resets):
    shifts = RESET_SHIFTS if with_resets else (0,)
    delays = RESET_DELAYS if with_resets else RESET_DELAYS[:1]
    for pointer_delays in itertools.product(POINTER_DELAYS, repeat=3):
        if max(pointer_delays) - min(pointer_delays) > 1:
            continue
        for shift in shifts:
            for reset_delays in delays:
                yield LaneTiming(pointer_delays, shift, reset_delays)


# Timings pinned to one run's settings
# The write side of every lane leaves an 8-cycle core reset 2 words after the pulse's 8 cycles, so its first
# sample after the ignore period is word 26 after the reset's due word. The pointer and core side delays stay free.
PINNED_LANE_RELEASE = 2
PINNED_TIMINGS = tuple(LaneTiming(pointer_delays, 0, (lane_on, PINNED_LANE_RELEASE, core_on, core_off))
                       for pointer_delays in itertools.product(POINTER_DELAYS, repeat=3)
                       if max(pointer_delays) - min(pointer_delays) <= 1
                       for lane_on, core_on, core_off in ((1, 3, 3), (3, 4, 4), (1, 4, 4), (3, 3, 3)))


class LaneSchedule:
    """What the core reads in one timing: (core cycle, lane word, first) per read, and the
    core cycle from which each reset stops the reads."""

    def __init__(self, reads, reset_cycles, timing):
        self.reads = reads
        self.reset_cycles = reset_cycles
        self.timing = timing
        self.words = {word: (cycle, first) for cycle, word, first in reads}

    def key(self):
        return tuple((word, first) for _, word, first in self.reads), tuple(
            sum(1 for cycle, _, _ in self.reads if cycle < limit) for limit in self.reset_cycles)


def in_any(intervals, cycle):
    return any(begin <= cycle < end for begin, end in intervals)


def simulate_lanes(valids, resets, timing, core_reset_lanes=LANE_NUMBERS, ignore_cycles=(LANE_IGNORE,) * 3,
                   still_cycles=LANE_STILL, gap_reads=False):
    count = len(valids)
    cycles = count + 2 * LANE_FIFO_DEPTH + max(timing.pointer_delays)

    # Reset intervals of each domain
    # The core reset has its own synchronizer in each lane clock, with the timing of the lane reset's.
    lane_write_resets = [[] for _ in range(3)]
    lane_read_resets = [[] for _ in range(3)]
    core_resets = []
    reset_cycles = []
    for word, mask, length in resets:
        fall = word + timing.shift
        if mask & RESET_CORE:
            core_resets.append((fall + timing.core_on + 1, fall + length + timing.core_off + 1))
        for lane in range(3):
            if mask & (2 << lane) or mask & RESET_CORE and lane in core_reset_lanes:
                lane_write_resets[lane].append((fall + timing.lane_on, fall + length + timing.lane_off))
            if mask & (2 << lane):
                lane_read_resets[lane].append((fall + timing.core_on, fall + length + timing.core_off))
        reset_cycles.append(fall + timing.core_on + (0 if mask & ~RESET_CORE else 1))

    # Write side of each lane
    # Words of one lane are kept per reset epoch, since a lane reset zeroes the write pointer.
    epochs = []
    epoch_starts = []
    for lane in range(3):
        lists = [[]]
        starts = [0]
        resetting = False
        ignoring = False
        ignore_count = 0
        armed = True
        previous_valid = False
        for word in range(cycles):
            if in_any(lane_write_resets[lane], word):
                if not resetting:
                    lists.append([])
                    starts.append(word)
                resetting = True
                ignoring = True
                ignore_count = 0
                armed = False
                previous_valid = True
                continue
            resetting = False
            valid = bool(valids[word][lane]) if word < count else False
            if armed and valid:
                lists[-1].append((word, not previous_valid))
            if not ignoring and not valid:
                armed = True
            previous_valid = valid
            if ignoring:
                ignore_count += 1
                if ignore_count == ignore_cycles[lane]:
                    ignoring = False
        epochs.append(lists)
        epoch_starts.append(starts)

    def visible(lane, cycle):
        seen = cycle - timing.pointer_delays[lane]
        epoch = bisect.bisect_right(epoch_starts[lane], seen) - 1
        words = epochs[lane][max(epoch, 0)]
        return max(epoch, 0), bisect.bisect_right(words, (seen, True))

    # Read side in the core
    reads = []
    read_index = [0, 0, 0]
    read_epoch = [0, 0, 0]
    pointers = [None, None, None]
    still = [0, 0, 0]
    aligned = False
    flush_ends = [end + FLUSH_CYCLES for _, end in core_resets]
    for cycle in range(cycles):
        ready = [not in_any(lane_read_resets[lane], cycle) for lane in range(3)]
        following = in_any(core_resets, cycle) or any(end - FLUSH_CYCLES <= cycle < end for end in flush_ends)
        fills = [0, 0, 0]
        heads = [None, None, None]
        for lane in range(3):
            epoch, written = visible(lane, cycle)

            # Count the cycles for which the synchronized write pointer stood still
            # The count restarts in a reset of the read side, which also clears its copy of the pointer.
            if pointers[lane] == (epoch, written) and ready[lane] and not following:
                still[lane] += 1
            else:
                still[lane] = 0
            pointers[lane] = (epoch, written)
            if not ready[lane]:
                read_index[lane] = 0
                read_epoch[lane] = epoch
                continue

            # Follow the write pointers in and after a core reset
            # The read pointer takes the write pointer that the core reset zeroes in the lane.
            if following:
                read_index[lane] = written
                read_epoch[lane] = epoch
                continue
            if epoch != read_epoch[lane]:
                raise ValueError(f"{timing}: lane {lane} pointer reset reaches a running read side at cycle {cycle}")
            fills[lane] = written - read_index[lane]
            if fills[lane] > LANE_FIFO_DEPTH:
                raise ValueError(f"{timing}: lane {lane} FIFO overruns at cycle {cycle}")
            if fills[lane]:
                heads[lane] = epochs[lane][epoch][read_index[lane]]
        if following:
            aligned = False
            continue

        flags = [head is not None and head[1] for head in heads]
        if aligned:
            keep = (all(ready) and all(fill >= 1 for fill in fills) and all(fill <= CROWDED_FILL for fill in fills)
                    and (all(flags) or not any(flags)))
            if not keep:
                aligned = False
                continue
            first = False
        else:
            start = (all(ready) and all(flags) and all(fill >= RESERVE_FILL for fill in fills)
                     and all(fill < CROWDED_FILL for fill in fills))
            if not start:
                # Discard unflagged heads, crowded flagged heads and the heads of still lanes (LANE_STILL)
                for lane in range(3):
                    stood = still_cycles is not None and still[lane] >= still_cycles
                    if ready[lane] and fills[lane] and (not flags[lane] or fills[lane] >= CROWDED_FILL or stood):
                        read_index[lane] += 1
                continue
            aligned = True
            first = True

        # Read one word from every lane
        # A valid gap that the reserve hides is read through, which the interface forbids.
        words = {head[0] for head in heads}
        if len(words) != 1:
            raise ValueError(f"{timing}: lanes read words {sorted(words)} together at cycle {cycle}")
        word = heads[0][0]
        # A fault check may let the core read through a gap, as a core without LANE_STILL does.
        if not first and word != reads[-1][1] + 1 and not gap_reads:
            raise ValueError(f"{timing}: the core reads through a valid gap before lane word {word}")
        reads.append((cycle, word, first))
        for lane in range(3):
            read_index[lane] += 1
    return LaneSchedule(reads, reset_cycles, timing)


def check_schedule(schedule, reference, resets):
    """A schedule may read less than the reference only in the reads that a reset stops."""
    windows = [(word - RESET_WINDOW_EARLY, word + RESET_WINDOW_LATE) for word, _, _ in resets]
    for word in sorted(set(schedule.words) | set(reference.words)):
        if any(begin <= word < end for begin, end in windows):
            if word in schedule.words and word not in reference.words:
                return f"lane word {word} is read only at {schedule.timing}"
            continue
        if schedule.words.get(word, (0, None))[1] != reference.words.get(word, (0, None))[1]:
            return f"lane word {word} is read differently at {schedule.timing} and at {reference.timing}"
    return None


def check_valid_rule(valids, resets, schedule, after_resets=True):
    for cycle, word, first in schedule.reads:
        if not first:
            continue
        low = valids[max(0, word - VALID_LOW_AFTER_RESET):word]
        if word >= VALID_LOW_AFTER_RESET and any(any(valid) for valid in low):
            raise ValueError(f"lane word {word}: valid rises after less than {VALID_LOW_AFTER_RESET} low words")
        ends = [due + length + RESET_SHIFT_MAX for due, _, length in resets if due < word]
        if after_resets and ends and word < max(ends) + VALID_LOW_AFTER_RESET:
            raise ValueError(f"lane word {word}: valid rises too soon after a reset")


def lane_align(valids, resets, core_reset_lanes=LANE_NUMBERS, timings=None, still_cycles=LANE_STILL,
               gap_reads=False):
    """Align at every timing corner, or at the timings that a case pins to its run's settings."""
    schedules = {}
    for timing in timings or lane_timings(bool(resets)):
        schedule = simulate_lanes(valids, resets, timing, core_reset_lanes, still_cycles=still_cycles,
                                  gap_reads=gap_reads)
        schedules.setdefault(schedule.key(), schedule)
    schedules = list(schedules.values())
    reference = max(schedules, key=lambda schedule: len(schedule.reads))
    for schedule in schedules:
        problem = check_schedule(schedule, reference, resets)
        if problem:
            raise ValueError(problem)
    # A case with pinned timings may raise valid sooner after a reset than the deserializer's rule
    check_valid_rule(valids, resets, reference, timings is None)
    return reference, schedules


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
        self.track_hold = parameters[TRACK_HOLD] if len(parameters) > TRACK_HOLD else 0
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

    def holds(self, index):
        """A burst with TRACK_HOLD makes no kernel update from word P on."""
        return bool(self.track_hold) and index >= self.preamble_words


class BlockModel:
    # Lanes whose write side the core reset clears
    # A fault check of the generator leaves one out.
    core_reset_lanes = LANE_NUMBERS

    # Timings that a case pins to its run's settings, or every corner
    lane_timings = None

    # Lane alignment rule LANE_STILL, which a fault check may turn off (None)
    lane_still_cycles = LANE_STILL
    gap_reads = False

    # Late drop of the next entry, which a fault check may turn off
    late_drops = True

    # Least lead of an entry over the time of the next word read at its check, which a fault check may change
    stage_lead = STAGE_LEAD

    def __init__(self, kernel_span=KERNEL_SPAN, loop_words=LOOP_WORDS, record_rule="half", release="2.2"):
        if not 3 <= kernel_span <= 6:
            raise ValueError("KERNEL_SPAN must be 3 to 6")
        if record_rule not in RECORD_RULES:
            raise ValueError(f"record_rule must be one of {', '.join(RECORD_RULES)}")
        if release not in RELEASE_PARAMETERS:
            raise ValueError(f"release must be one of {', '.join(RELEASE_PARAMETERS)}")
        self.kernel_span = kernel_span
        self.loop_words = loop_words
        self.record_rule = record_rule
        self.release = release
        self.parameter_count = RELEASE_PARAMETERS[release]
        self.sram = {}
        self.expected = []
        self.trace = []
        self.read_cycles = []
        self.read_position = None
        self.reset_core()

    # Core reset

    def reset_core(self):
        self.kept_store = set()
        self.packet = []
        self.parameters = list(PARAMETER_RESETS[:self.parameter_count])
        self.word_time = 0
        self.read_count = 0
        self.queue = []
        self.head_is_next = False
        self.onu_valid = [False] * ONU_COUNT
        self.live = None
        self.pending = []
        self.previous_samples = [0] * 9

    # Configuration parser

    def configuration_word(self, data, first, last, lane_word):
        # Begin a packet at cfg_first
        if first:
            if self.packet:
                self.trace.append((lane_word, "discard", "cfg_first inside a packet"))
            self.packet = [data]
        elif self.packet:
            self.packet.append(data)
        else:
            self.trace.append((lane_word, "discard", "word outside a packet"))
            return
        if not last:
            return

        # End the packet at cfg_last
        packet = self.packet
        self.packet = []
        opcode = packet[0] >> 24
        if opcode not in PACKET_WORDS:
            self.trace.append((lane_word, "discard", "unknown opcode"))
        elif len(packet) < PACKET_WORDS[opcode]:
            self.trace.append((lane_word, "discard", "early cfg_last"))
        elif len(packet) > PACKET_WORDS[opcode]:
            self.trace.append((lane_word, "discard", "late cfg_last"))
        else:
            self.execute(packet, lane_word)

    def execute(self, packet, lane_word):
        header = packet[0]
        opcode = header >> 24
        onu = (header >> 16) & 0xFF
        argument = header & 0xFFFF
        if opcode == NOP:
            self.trace.append((lane_word, "nop", None))
        elif opcode == SET_TIME:
            self.word_time = packet[1] & TIME_MASK
            self.trace.append((lane_word, "set_time", packet[1]))

            # Drop a next entry whose start the time has passed before the first word is read
            waiting = self.queue and self.head_is_next
            if waiting and self.late_drops and self.before(self.queue[0].start, self.word_time):
                self.drop_passed(lane_word, self.reference_time(self.word_time), at_word=False)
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
            if number >= self.parameter_count:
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

        # An entry that arrives with none waiting is checked against the time of the next word read
        self.promote_next(lane_word, self.word_time)

    # Serial-number order of times, which a fault check may replace
    def before(self, start, time):
        return before(start, time)

    def chain_reads(self, checks):
        """Count the words read from the current read's cycle up to the cycle of a chain's given check."""
        # A model driven word by word, with no schedule, reads a word every cycle
        if self.read_position is None:
            return checks
        cycle = self.read_cycles[self.read_position]
        position = self.read_position
        while position < len(self.read_cycles) and self.read_cycles[position] < cycle + checks:
            position += 1
        return position - self.read_position

    def promote_next(self, lane_word, reference, at_word=False):
        # Every entry dropped in a chain passes its reference time on to the entry behind it
        # The chain checks one entry a cycle. A chain that starts at a word runs while words are read, so the time of
        # the next word read at each check moves on, and an entry with too few words left to be staged is dropped.
        # Elsewhere the chain starts on arrival or at a SET_TIME in a gap, and no word is read while it runs.
        checks = 0
        while self.queue and not self.head_is_next:
            entry = self.queue[0]
            checks += 1
            now = (reference + self.chain_reads(checks)) & TIME_MASK if at_word else reference
            if self.before(entry.start, (reference + MIN_LEAD) & TIME_MASK):
                self.queue.pop(0)
                self.trace.append((lane_word, "drop", "late"))
                continue
            live = self.live
            if live is not None and live.running() and self.before(entry.start, (live.start + live.length) & TIME_MASK):
                self.queue.pop(0)
                self.trace.append((lane_word, "drop", "overlap"))
                continue
            if self.stage_lead is not None and self.before(entry.start, (now + self.stage_lead) & TIME_MASK):
                self.queue.pop(0)
                self.trace.append((lane_word, "drop", "unstaged"))
                continue
            self.head_is_next = True

    def drop_passed(self, lane_word, time, at_word=True):
        """Drop the next entry late, and check the entry behind it against the time of the next word read."""
        self.queue.pop(0)
        self.head_is_next = False
        self.trace.append((lane_word, "drop", "passed"))
        self.promote_next(lane_word, time, at_word)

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

    # Record of a store, or of a kept burst
    def update_record(self, old_counts, live_counts, kept=False):
        return update_record(old_counts, live_counts, self.record_rule)

    def store(self, burst):
        coefficients = [value >> 8 for value in burst.accumulators]
        span = self.kernel_span
        snapshot = Snapshot(coefficients[:span], coefficients[span:], burst.means, burst.offset, burst.thresholds)
        self.sram[burst.onu] = {"snapshot": pack_snapshot(snapshot),
                                "record": self.update_record(burst.old_counts, burst.live_counts)}
        self.onu_valid[burst.onu] = True

    def start_burst(self, lane_word, time):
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
            new.old_counts = self.update_record(old.old_counts, old.live_counts, kept=True)
        else:
            self.load(new)

        self.live = new
        self.trace.append((lane_word, "start", (new.onu, new.start, new.length, new.kept,
                                                 old.onu if old else None, " ".join(blockers) or "stored")))

        # The entry behind is checked against the time of the burst's word 0
        self.promote_next(lane_word, time, at_word=True)

    # Reference time of the check that follows a start or a late drop, given the time of the next word read
    def reference_time(self, time):
        return time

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

        # Start the next entry at its start, or drop it at a word past its start
        waiting = self.queue and self.head_is_next
        starting = waiting and self.queue[0].start == time
        if waiting and not starting and self.late_drops and not self.before(time, self.queue[0].start):
            self.drop_passed(lane_word, self.reference_time(time))
        if starting:
            # Gradients still in flight at the swap are dropped
            self.deliver_gradients(count - self.loop_words - 1)
            self.pending = []
            self.start_burst(lane_word, self.reference_time(time))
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
        # A held burst's words from word P on make no update, so no clamp of theirs sets the saturation flag.
        # The gradients of its preamble words still reach the accumulators after word P.
        shift = burst.step_preamble if index < burst.preamble_words else burst.step_track
        if not burst.holds(index):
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

    def reset_event(self, mask, lane_word):
        if mask & RESET_CORE and self.packet:
            self.trace.append((lane_word, "discard", "packet cut by the core reset"))
        if mask & RESET_CORE:
            self.reset_core()
            self.trace.append((lane_word, "core_reset", mask))
        else:
            self.trace.append((lane_word, "lane_reset", mask))
        self.barrier()

    # Whole case

    def run(self, lane_words, events, notes, schedule=None):
        valids = [tuple((word >> (54 + lane)) & 1 for lane in range(3)) for word in lane_words]
        resets = [(event >> 48, event & 0xF, (event >> 8) & 0xFF)
                  for event in events if (event >> 33) & 0x7 == EVENT_RESET]
        others = []
        if schedule is None:
            schedule, schedules = lane_align(valids, resets, self.core_reset_lanes, self.lane_timings,
                                             self.lane_still_cycles, self.gap_reads)
            others = [other for other in schedules if other is not schedule]
        self.read = [word in schedule.words for word in range(len(lane_words))]
        reads = schedule.reads
        self.read_cycles = [cycle for cycle, _, _ in reads]

        next_event = 0
        next_read = 0
        reset_number = 0
        aligned = False

        # Take the next read, first losing the alignment where it broke
        def take_read():
            nonlocal next_read, aligned
            cycle, word, first = reads[next_read]
            self.read_position = next_read
            next_read += 1
            if aligned and first:
                self.lose_alignment(word)
            aligned = True
            precursor = 0
            if next_read < len(reads):
                following_cycle, following, following_first = reads[next_read]
                if following == word + 1 and following_cycle == cycle + 1 and not following_first:
                    precursor = (lane_words[following] & 0x3F) - 32
            codes = [(lane_words[word] >> (6 * j)) & 0x3F for j in range(9)]
            self.aligned_word(word, codes, first, precursor, notes[word])

        for lane_word in range(len(lane_words)):
            while next_event < len(events) and events[next_event] >> 48 <= lane_word:
                event = events[next_event]
                next_event += 1
                kind = (event >> 33) & 0x7
                if kind == EVENT_CONFIG:
                    self.configuration_word(event & 0xFFFFFFFF, (event >> 36) & 1, (event >> 32) & 1, lane_word)
                elif kind == EVENT_RESET:
                    # Take the words read before the reset stops the reads
                    limit = schedule.reset_cycles[reset_number]
                    reset_number += 1
                    while next_read < len(reads) and reads[next_read][0] < limit:
                        take_read()
                    if aligned:
                        if event & RESET_CORE:
                            self.live = None
                        self.lose_alignment(lane_word)
                        aligned = False
                    self.reset_event(event & 0xF, lane_word)
                else:
                    raise ValueError(f"event {next_event - 1}: unknown kind {kind}")

            if next_read < len(reads) and reads[next_read][1] == lane_word:
                take_read()
            elif aligned:
                self.lose_alignment(lane_word)
                aligned = False

        self.expected.append(KIND_END << 82)

        # Check that the expected stream holds at every other timing
        for other in others:
            model = type(self)(self.kernel_span, self.loop_words, self.record_rule, release=self.release)
            seen = model.run(lane_words, events, notes, other)
            problem = stream_problem(self.expected, seen)
            if problem:
                raise ValueError(f"at {other.timing}: {problem}")
        return self.expected


# Stream comparison

def words_and_cut(segment):
    if segment and (segment[-1] >> 82) & 3 == KIND_CUT:
        return segment[:-1], segment[-1]
    return segment, None


def stream_problem(expected, seen):
    """Tell why a stream that the block could send fails the barrier rule of the expected stream."""
    def segments(stream):
        result = [[]]
        for line in stream:
            kind = (line >> 82) & 3
            if kind == KIND_BARRIER:
                result.append([])
            elif kind != KIND_END:
                result[-1].append(line)
        return result

    expected_segments = segments(expected)
    seen_segments = segments(seen)
    if len(expected_segments) != len(seen_segments):
        return f"{len(seen_segments)} segments against {len(expected_segments)} expected"
    last_segment = len(expected_segments) - 1
    for number, (wanted, got) in enumerate(zip(expected_segments, seen_segments)):
        if number == last_segment:
            if wanted != got:
                return "the last segment differs"
            continue
        wanted_words, _ = words_and_cut(wanted)
        got_words, got_cut = words_and_cut(got)
        if len(got_words) > len(wanted_words):
            return f"segment {number} has more words than expected"
        for index, word in enumerate(got_words):
            # The last word before a stop may differ in symbol 8 and its reliability
            if index == len(got_words) - 1 and len(got_words) < len(wanted_words):
                mask = ~((0x3 << 16) | (0xF << 50))
                same = word & mask == wanted_words[index] & mask
            else:
                same = word == wanted_words[index]
            if not same:
                return f"segment {number} differs at word {index}"
        if got_cut is not None and got_words and (got_cut >> 72) & 0xFF != (got_words[-1] >> 72) & 0xFF:
            return f"segment {number} has a cut marker of another ONU"
    return None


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
    rule = "half"
    pinned = "--pinned" in arguments
    arguments = [argument for argument in arguments if argument != "--pinned"]
    if len(arguments) == 3 and arguments[0] == "--rule":
        rule = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1 or rule not in RECORD_RULES:
        print(f"usage: bmrx_model.py [--rule {'|'.join(RECORD_RULES)}] [--pinned] tests/cases/NAME", file=sys.stderr)
        return 2

    # Run the case and print what the burst controller did
    lane_words = read_hex(arguments[0] + ".lanes.hex")
    events = read_hex(arguments[0] + ".events.hex")[:-1]
    expected = read_hex(arguments[0] + ".expect.hex")
    model = BlockModel(record_rule=rule)
    if pinned:
        model.lane_timings = PINNED_TIMINGS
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
