# Reference model self-check

import argparse
import os
import sys

# Keep the source folder free of bytecode
sys.dont_write_bytecode = True

import bmrx_model
from bmrx_model import (BURST, KERNEL_SPAN, KIND_BARRIER, KIND_END, LANE_STILL, LOOP_BOUND, LOOP_CYCLES, LOOP_WORDS,
                        MIN_LEVEL_COUNT, PARAMETER_RESETS, RECORD_RULES, RESET_CORE, SET_PARAM, SET_TIME, TRACK_HOLD,
                        BlockModel, before, decay_count, default_snapshot, divide_toward_zero, lane_align,
                        pack_snapshot, sat, stream_problem, symbol_error_rate, unpack_snapshot, update_record)
import make_cases

RATE_LIMIT = 1e-3

failures = []


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}", flush=True)
    if not condition:
        failures.append(message)


def check_constants():
    check(LOOP_CYCLES <= LOOP_BOUND, f"LOOP_CYCLES = {LOOP_CYCLES} is within the bound of {LOOP_BOUND}")
    check(LOOP_WORDS == LOOP_CYCLES - 2 == 7, f"LOOP_WORDS = {LOOP_WORDS}")
    check(3 <= KERNEL_SPAN <= 6, f"KERNEL_SPAN = {KERNEL_SPAN}")


def check_arithmetic():
    check(sat(1 << 23, 24) == (1 << 23) - 1 and sat(-(1 << 23) - 1, 24) == -(1 << 23), "sat24 clamps both ways")
    check(-7 >> 1 == -4, ">>> floors negative values")
    check(divide_toward_zero(-7 * 16, 3) == -37 and divide_toward_zero(7 * 16, 3) == 37,
          "division truncates toward zero")
    check(update_record([255, 3], [0xFFFF, 7]) == [255, 2], "record update saturates at 255")
    for span in range(3, 7):
        snapshot = default_snapshot(span)
        snapshot.means = [-512, -1, 0, 511]
        snapshot.thresholds = [-300, 5, 300]
        snapshot.offset = -17
        again = unpack_snapshot(pack_snapshot(snapshot), span)
        same = (again.h, again.q, again.means, again.offset, again.thresholds) == (
            snapshot.h, snapshot.q, snapshot.means, snapshot.offset, snapshot.thresholds)
        check(same, f"snapshot packs and unpacks at KERNEL_SPAN {span}")


def check_record_rules():
    # Corners as old count and live count, with the count of each rule
    corners = (
        ((1, 0), 0, 0),
        ((2, 0), 1, 1),
        ((3, 0), 1, 2),
        ((255, 0), 127, 191),
        ((0, 1020), 255, 255),
        ((0, 1024), 255, 255),
        ((0, 2048), 255, 255),
        ((255, 0xFFFF), 255, 255),
    )
    for (old, live), *counts in corners:
        for rule, count in zip(RECORD_RULES, counts):
            got = decay_count(old, live, rule)
            check(got == count, f"{rule} rule takes old count {old} and live count {live} to {got}, expected {count}")
    check(update_record([3, 255], [0, 0]) == [1, 127], "the record rule is release 1.1's unless named")

    # Keep the record at every kept start as if it were stored and read back
    class KeptModel(BlockModel):
        def __init__(self, *arguments, **options):
            super().__init__(*arguments, **options)
            self.kept_records = []

        def start_burst(self, lane_word, time):
            super().start_burst(lane_word, time)
            burst = self.live
            if burst.kept:
                self.kept_records.append((burst.old_counts, self.sram[burst.onu]["record"]))

    case = make_cases.case_back_to_back()
    case.finish()
    kept = {}
    for rule in RECORD_RULES:
        model = KeptModel(record_rule=rule)
        model.run(case.lane_values, case.event_values, case.notes)
        kept[rule] = [counts for counts, _ in model.kept_records]
        same = all(counts == record for counts, record in model.kept_records)
        check(model.kept_records and same,
              f"{rule} rule: each of the {len(model.kept_records)} kept bursts of back_to_back goes on from the "
              "record just stored")
    check(kept[RECORD_RULES[0]] != kept[RECORD_RULES[1]], "the two rules give kept bursts of back_to_back other counts")


def check_lanes():
    def valids(lane, early):
        valid = [0, 0, 0]
        valid[lane] = 1
        return [(0, 0, 0)] * 48 + [tuple(valid)] * early + [(1, 1, 1)] * 20 + [(0, 0, 0)] * 32 + [(1, 1, 1)] * 40

    # Align nothing before the common rise
    for lane, early in ((2, 8), (0, 8), (1, 12)):
        schedule, _ = lane_align(valids(lane, early), [])
        firsts = [word for _, word, first in schedule.reads if first]
        check(firsts == [48 + early + 52], f"lane {lane} rising {early} words early aligns only at the common rise")

    # Refuse a lead that the clock phases decide
    try:
        lane_align(valids(2, 5), [])
        refused = False
    except ValueError as error:
        refused = True
        print(f"     {error}")
    check(refused, "a lane rising 5 words early stops the model")

    # Ignore valid on every lane after a core reset
    # Valid rises 25 words after the reset, on the first sample after the ignore period at the earliest timing,
    # and again after a gap of 32 words.
    core_reset = [(48, RESET_CORE, 8)]
    rises = [(0, 0, 0)] * 73 + [(1, 1, 1)] * 4 + [(0, 0, 0)] * 32 + [(1, 1, 1)] * 40

    def aligned_words(cleared=(0, 1, 2), still_cycles=LANE_STILL):
        try:
            schedule, _ = lane_align(rises, core_reset, cleared, still_cycles=still_cycles)
        except ValueError as error:
            print(f"     {error}")
            return None
        return [word for _, word, first in schedule.reads if first]

    # An uncleared lane writes the 4 words alone, which LANE_STILL discards before the next rise
    check(aligned_words() == [109], "valid rising 25 words after a core reset is ignored on every lane")
    for lane in range(3):
        cleared = tuple(other for other in range(3) if other != lane)
        check(aligned_words(cleared, None) != [109],
              f"a lane {lane} that the core reset does not clear changes the reads in a core without LANE_STILL")
        check(aligned_words(cleared) == [109],
              f"a lane {lane} that the core reset does not clear changes no read under LANE_STILL")


def check_segments():
    def first_words(valids, resets=(), still_cycles=LANE_STILL, since=0):
        try:
            schedule, _ = lane_align(valids, list(resets), still_cycles=still_cycles, gap_reads=still_cycles is None)
        except ValueError as error:
            print(f"     {error}")
            return None
        reads = [(word, first) for _, word, first in schedule.reads if word >= since]
        return [word for word, first in reads if first], len(reads)

    low = [(0, 0, 0)]
    high = [(1, 1, 1)]

    # Lose a one-word segment, and read a two-word one
    one = low * 24 + high + low * 30 + high * 40
    check(first_words(one) == ([55], 40), "a one-word segment is lost, and the core aligns on the next rise")
    check(first_words(one, still_cycles=None) == ([24], 41),
          "a core without LANE_STILL aligns on the lost word and reads through the gap")
    two = low * 24 + high * 2 + low * 30 + high * 40
    check(first_words(two) == ([24, 56], 42), "a two-word segment is read")
    for cycles in (LANE_STILL - 1, LANE_STILL + 1):
        check(first_words(one, still_cycles=cycles) == ([55], 40) and first_words(two, still_cycles=cycles) ==
              ([24, 56], 42), f"a LANE_STILL of {cycles} cycles reads the same words")

    # Cut a segment by a lane reset before the core reads it
    # The reset lane's valid stays high to its first cycle after the release, and the lane writes none of it. At a
    # late reset the core may read the segment first, so only the reads from the next rise on are compared.
    for lane in range(3):
        for delay in (0, 1, 2):
            valid = [0, 0, 0]
            valid[lane] = 1
            cut = low * 24 + high * (delay + 1) + [tuple(valid)] * 15 + low * 24 + high * 40
            rise = 24 + delay + 16 + 24
            reset = [(24 + delay, 2 << lane, 8)]
            check(first_words(cut, reset, since=rise - 8) == ([rise], 40),
                  f"a segment cut by a reset of lane {lane} {delay} words after its rise is lost")
            check(first_words(cut, reset, None, rise - 8) != ([rise], 40),
                  f"a core without LANE_STILL keeps that segment's words")


def check_burst_map():
    # Serial-number order
    check(before(0xFFFFFFFE, 3) and not before(3, 0xFFFFFFFE), "0xFFFFFFFE lies before 3")
    check(not before(0x10, 0xFFFFFFA4), "0x10 lies past 0xFFFFFFA4")
    check(before(0, 0x80000000) and not before(0x7FFFFFFF, 0) and not before(5, 5),
          "a difference of 2^31 lies before, one of 2^31 - 1 past, and a time is not before itself")

    # Drive the burst controller with packets and idle words
    def run(steps):
        model = BlockModel()
        for step in steps:
            if step[0] == "time":
                model.configuration_word(SET_TIME << 24, 1, 0, 0)
                model.configuration_word(step[1], 0, 1, 0)
            elif step[0] == "entry":
                _, onu, start, length = step
                model.configuration_word((BURST << 24) | (onu << 16) | length, 1, 0, 0)
                model.configuration_word(start, 0, 1, 0)
            else:
                for _ in range(step[1]):
                    model.aligned_word(0, [32] * 9, False, 0, (0, False))
        starts = [details[0] for _, kind, details in model.trace if kind == "start"]
        drops = [details for _, kind, details in model.trace if kind == "drop"]
        return starts, drops

    check(run([("time", 100), ("entry", 1, 200, 16), ("entry", 2, 216, 16), ("entry", 3, 231, 20),
               ("entry", 4, 232, 16), ("read", 160)]) == ([1, 2, 4], ["late"]),
          "an entry at the end of a 16-word burst is kept, one before it dropped, and the one behind checked against "
          "word 0")
    check(run([("time", 100), ("entry", 1, 150, 40), ("time", 300), ("entry", 2, 310, 40), ("entry", 3, 316, 40),
               ("read", 20)]) == ([3], ["passed", "late"]),
          "a SET_TIME past the next entry drops it at once, and the chain behind takes the SET_TIME's time")
    overlapping = [("entry", 20 + k, 201 + k, 16) for k in range(11)]
    check(run([("time", 100), ("entry", 1, 200, 16)] + overlapping[:10] + [("entry", 2, 216, 40), ("read", 160)]) ==
          ([1, 2], ["late"] * 10), "an entry behind ten drops at a start, checked five words before its start, is kept")
    check(run([("time", 100), ("entry", 1, 200, 16)] + overlapping + [("entry", 2, 216, 40), ("read", 160)]) ==
          ([1], ["late"] * 11 + ["unstaged"]),
          "an entry behind eleven drops at a start, checked four words before its start, is dropped")
    check(run([("time", 100), ("entry", 1, 150, 40), ("time", 120), ("read", 40)]) == ([1], []),
          "a SET_TIME that stays before the next entry's start keeps it")
    check(run([("time", 3), ("entry", 1, 0xFFFFFFFE, 40), ("entry", 2, 0x20, 40), ("read", 40)]) == ([2], ["late"]),
          "an entry a few words back across the wrap is dropped on arrival")
    check(run([("time", 0xFFFFFFE0), ("entry", 1, 0xFFFFFFF8, 16), ("entry", 2, 0x8, 16), ("read", 48)]) ==
          ([1, 2], []), "bursts start across the wrap, the second at the wrapped end of the first")


def check_map_cases(model_options):
    # Each case of the burst map's time order and of lost segments shows the faults that it targets
    rule = model_options["record_rule"]
    for case_function in make_cases.MAP_CASES + make_cases.SEGMENT_CASES:
        name = case_function.__name__[len("case_"):]
        _, _, expected = make_cases.build(case_function, model_options)
        try:
            print(f"     {make_cases.check_faults(case_function, rule, expected)}")
            shown = True
        except ValueError as error:
            print(f"     {error}")
            shown = False
        check(shown, f"{name}: each of its {len(make_cases.CASE_FAULTS[name])} faults changes the stream")
        if case_function in make_cases.SEGMENT_CASES:
            try:
                print(f"     {make_cases.check_still_margin(case_function, rule, expected)}")
                held = True
            except ValueError as error:
                print(f"     {error}")
                held = False
            check(held, f"{name}: the stream holds for a LANE_STILL one cycle shorter or longer")


def check_barrier_rule():
    expected = make_cases.build(make_cases.case_reset_cycles)[2]
    barrier = expected.index(KIND_BARRIER)
    check(stream_problem(expected, expected) is None, "reset_cycles accepts its own stream")
    shorter = expected[:barrier - 3] + expected[barrier:]
    check(stream_problem(expected, shorter) is None, "a stream that stops early before a barrier is accepted")
    longer = expected[:barrier] + [expected[barrier - 1]] + expected[barrier:]
    check(stream_problem(expected, longer) is not None, "a stream with an extra word before a barrier is refused")
    missing = expected[:-2] + [KIND_END << 82]
    check(stream_problem(expected, missing) is not None, "a stream without its last word is refused")


def check_case_files(model_options):
    rule = model_options["record_rule"]
    header = make_cases.header_line(rule)
    listing = [header]
    for case_function in make_cases.rule_cases(rule):
        case, _, expected = make_cases.build(case_function, model_options)
        listing.append(make_cases.summary_line(case, expected))
        texts = make_cases.file_texts(case, expected, header)
        for name, text in texts.items():
            path = os.path.join(make_cases.CASE_FOLDER, name)
            if not os.path.exists(path):
                check(False, f"{name} exists")
                continue
            with open(path) as handle:
                check(handle.read() == text, f"{name} matches the model")
    path = os.path.join(make_cases.CASE_FOLDER, "cases.txt")
    listed = ""
    if os.path.exists(path):
        with open(path) as handle:
            listed = handle.read()
    check(listed == "\n".join(listing) + "\n", f"cases.txt lists the {len(listing) - 1} cases of the {rule} rule")


def check_rate(model_options):
    _, _, expected = make_cases.build(make_cases.case_workload, model_options)
    errors, symbols = symbol_error_rate(expected)
    check(symbols > 20000, f"workload counts {symbols} symbols after convergence")
    rate = errors / symbols if symbols else 1.0
    check(rate < RATE_LIMIT, f"workload symbol error rate {errors}/{symbols} = {rate:.2e} is below {RATE_LIMIT:.0e}")


def check_wrong_settings():
    _, _, reference = make_cases.build(make_cases.case_workload)
    for options in ({"loop_words": LOOP_WORDS + 1}, {"loop_words": LOOP_WORDS - 1}, {"kernel_span": KERNEL_SPAN + 1 if KERNEL_SPAN < 6 else KERNEL_SPAN - 1}):
        _, _, expected = make_cases.build(make_cases.case_workload, options)
        check(expected != reference, f"a model with {options} gives another workload stream")


def check_edge_resets():
    # Keep the words before each edge reset in turn, as a block that let them through the reset would
    case, _, reference = make_cases.build(make_cases.case_reset_edges)
    resets = [index for index, value in enumerate(case.event_values)
              if (value >> 33) & 7 == bmrx_model.EVENT_RESET and value & make_cases.RESET_AT_EDGE]
    check(len(resets) == 6, f"reset_edges has {len(resets)} edge resets, two at each of edges 0 to 2")
    for index in resets:
        value = case.event_values[index]
        due = value >> 48
        start = index
        while start > 0 and case.event_values[start - 1] >> 48 == due:
            start -= 1
        events = case.event_values[:start] + [value] + case.event_values[start:index] + case.event_values[index + 1:]
        kept = BlockModel().run(case.lane_values, events, case.notes)
        edge = (value >> make_cases.EDGE_SHIFT) & 3
        check(kept != reference, f"keeping the words up to edge {edge} of the reset at lane word {due} changes the stream")


def check_track_hold(model_options):
    # Decode TRACK_HOLD as the specification of release 2.2 gives it, and drop it in release 2.1
    def parameters_after(writes, release="2.2", reset_after=None):
        model = BlockModel(release=release)
        for index, (number, value) in enumerate(writes):
            if index == reset_after:
                model.reset_event(RESET_CORE, 0)
            model.configuration_word((SET_PARAM << 24) | (number << 8), 1, 0, 0)
            model.configuration_word(value, 0, 1, 0)
        return model.parameters

    resets = list(PARAMETER_RESETS)
    check(resets[TRACK_HOLD] == 0 and len(resets) == 6, "TRACK_HOLD is parameter 5 with reset value 0")
    check(parameters_after([(TRACK_HOLD, 0xFF01)]) == resets[:TRACK_HOLD] + [1],
          "a write of number 5 with value 0xFF01 takes bit 0 alone and changes no other parameter")
    check(parameters_after([(TRACK_HOLD, 1), (TRACK_HOLD, 0xFFFE)]) == resets,
          "a write of number 5 with value 0xFFFE clears TRACK_HOLD")
    check(parameters_after([(6, 0xFFFF), (7, 0xFFFF)]) == resets, "writes of numbers 6 and 7 are dropped whole")
    check(parameters_after([(TRACK_HOLD, 1), (MIN_LEVEL_COUNT, 16)], reset_after=1) == resets,
          "a core reset returns TRACK_HOLD to 0")
    check(parameters_after([(TRACK_HOLD, 1)], release="2.1") == resets[:TRACK_HOLD],
          "release 2.1 drops a write of number 5 whole")

    # Each release 2.2 case shows the faults that it targets, among them release 2.1 itself
    rule = model_options["record_rule"]
    for case_function in make_cases.HOLD_CASES:
        name = case_function.__name__[len("case_"):]
        _, model, expected = make_cases.build(case_function, model_options)
        if case_function is make_cases.case_hold_clamp:
            try:
                print(f"     {make_cases.check_hold_clamp(model)}")
                clamped = True
            except ValueError as error:
                print(f"     {error}")
                clamped = False
            check(clamped, "hold_clamp: the tracking burst clamps and the held burst is stored")
        try:
            print(f"     {make_cases.check_faults(case_function, rule, expected)}")
            shown = True
        except ValueError as error:
            print(f"     {error}")
            shown = False
        check(shown, f"{name}: each of its {len(make_cases.CASE_FAULTS[name])} faults changes the stream")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--loop-words", type=int, default=LOOP_WORDS)
    parser.add_argument("--kernel-span", type=int, default=KERNEL_SPAN)
    parser.add_argument("--rule", choices=RECORD_RULES, default="three_quarters",
                        help="histogram record rule of the cases in tests/cases")
    arguments = parser.parse_args()
    model_options = {"loop_words": arguments.loop_words, "kernel_span": arguments.kernel_span,
                     "record_rule": arguments.rule}

    print("checking constants and arithmetic", flush=True)
    check_constants()
    check_arithmetic()
    print("checking the histogram record rules", flush=True)
    check_record_rules()
    print(f"checking the case files against the model {model_options}", flush=True)
    check_case_files(model_options)
    print("checking lane alignment and the barrier rule", flush=True)
    check_lanes()
    check_barrier_rule()
    print("checking the symbol error rate", flush=True)
    check_rate(model_options)
    print("checking that wrong settings change the stream", flush=True)
    check_wrong_settings()
    print("checking that the words before each edge reset decide the stream", flush=True)
    check_edge_resets()
    print("checking TRACK_HOLD and the faults that its cases show", flush=True)
    check_track_hold(model_options)
    print("checking the burst map's time order and lost segments, and the faults that their cases show", flush=True)
    check_burst_map()
    check_segments()
    check_map_cases(model_options)

    if failures:
        print(f"MODEL CHECK FAIL: {len(failures)} failed", flush=True)
        return 1
    print("MODEL CHECK PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
