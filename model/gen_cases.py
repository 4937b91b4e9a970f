import os
import random
import sys

import decoder
import engine
import gf
import patterns

COMMAND = "python3 model/gen_cases.py"
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LATENCIES = (37, 52, 70, 85, 88, 90, 101, 116)
QUIET_CYCLES = 160
DRAIN_CYCLES = 200
LINE_LIMIT = 32768

WRITE = 1
READ = 2
CLEAR = 3
CORE_RESET = 4

ID_VALUE = 0x4653_4501
CONTROL = 0x0004
INTERVAL_LENGTH = 0x0008
CLEAR_REGISTER = 0x000C
CLEAR_ALL = 0x1F
ALL_BITS = 0xFFFF_FFFF


# REGISTER VIEW OF THE MODEL

def register_value(model, address):
    if address == 0x0000:
        return ID_VALUE
    if address == CONTROL:
        return model.capture_hold
    if address == INTERVAL_LENGTH:
        return model.interval_length
    if address in (CLEAR_REGISTER, 0x0010, 0x0014):
        return 0
    if 0x0040 <= address <= 0x005C:
        return model.counters[engine.COUNTER_NAMES[(address - 0x0040) // 4]]
    if address == 0x0060:
        return model.interval_status()
    if address == 0x0064:
        return model.interval_position
    if 0x1000 <= address < 0x1000 + 4 * decoder.CODE_LENGTH:
        return model.counts["a"][(address - 0x1000) // 4]
    if 0x2000 <= address < 0x2000 + 4 * decoder.CODE_LENGTH:
        return model.counts["b"][(address - 0x2000) // 4]
    if 0x3000 <= address < 0x3400:
        value = model.histogram[(address - 0x3000) // 8]
        return (value >> 32) if address & 4 else value & ALL_BITS
    if 0x4000 <= address < 0x5000:
        return model.intervals[(address - 0x4000) // 16][(address >> 2) & 3]
    if 0x5000 <= address < 0x7000:
        slot = "a" if address < 0x6000 else "b"
        value = model.capture[slot][(address & 0xFFF) // 8]
        if value is None:
            raise ValueError(f"capture word {address:#06x} was never written")
        return (value >> 32) if address & 4 else value & ALL_BITS
    raise ValueError(f"no model value for {address:#06x}")


def directory_reads(model):
    reads = []
    for number, region in enumerate(model.regions):
        address = 0x0100 + 8 * number
        reads.append((address, ALL_BITS, region.directory_low()))
        reads.append((address + 4, ALL_BITS, region.sequence))
    return reads


def capture_reads(model):
    reads = []
    for number, region in enumerate(model.regions):
        if region.state != engine.KEPT:
            continue
        for slot, base in (("a", 0x5000), ("b", 0x6000)):
            for word in range(region.words[slot]):
                address = base + 8 * (engine.REGION_WORDS * number + word)
                reads.append((address, ALL_BITS, register_value(model, address)))
                reads.append((address + 4, ALL_BITS, register_value(model, address + 4)))
    return reads


def status_reads(model):
    addresses = [0x0000, CONTROL, INTERVAL_LENGTH, CLEAR_REGISTER, 0x0010]
    addresses += list(range(0x0040, 0x0068, 4))
    return [(address, ALL_BITS, register_value(model, address)) for address in addresses]


def full_reads(model):
    reads = status_reads(model) + directory_reads(model)
    for base in (0x1000, 0x2000):
        reads += [(base + 4 * i, ALL_BITS, register_value(model, base + 4 * i)) for i in range(decoder.CODE_LENGTH)]
    reads += [(0x3000 + 4 * w, ALL_BITS, register_value(model, 0x3000 + 4 * w)) for w in range(256)]
    reads += [(0x4000 + 4 * w, ALL_BITS, register_value(model, 0x4000 + 4 * w)) for w in range(1024)]
    return reads + capture_reads(model)


READ_GROUPS = {
    "status": status_reads,
    "directory": lambda model: status_reads(model) + directory_reads(model) + capture_reads(model),
    "full": full_reads,
}


# CASE SET

class CaseSet:
    def __init__(self, name, seed, junk=False):
        self.name = name
        self.rng = random.Random(seed)
        self.junk = junk
        self.lines = []
        self.actions = []
        self.expected = {}
        self.ends = 0

    def blank(self):
        line = engine.Inputs()
        if self.junk:
            line.a_index = self.rng.randrange(1024)
            line.a_error = self.rng.randrange(1024)
            line.b_index = self.rng.randrange(1024)
            line.b_error = self.rng.randrange(1024)
            line.frame_starts = self.rng.randrange(16)
        return line

    def idle(self, count):
        self.lines += [self.blank() for _ in range(count)]

    def place(self, records, span, layout):
        slots = []
        if layout == "pack":
            slots = [(k // 2, "ab"[k % 2]) for k in range(len(records))]
        elif layout == "late":
            first = span - (len(records) + 1) // 2
            slots = [(first + k // 2, "ab"[k % 2]) for k in range(len(records))]
        elif layout in ("a", "b"):
            slots = [(k, layout) for k in range(len(records))]
        elif layout == "spread":
            free = [(cycle, slot) for cycle in range(span) for slot in "ab"]
            slots = sorted(self.rng.sample(free, len(records)))
        if len(slots) != len(records) or any(cycle < 0 or cycle >= span for cycle, _ in slots):
            raise ValueError(f"{len(records)} records do not fit {span} cycles as {layout}")
        return slots

    def codeword(self, records, span, layout="spread", frame_starts=None, expect=None, end=True):
        lines = [self.blank() for _ in range(span)]
        for (index, error), (cycle, slot) in zip(records, self.place(records, span, layout)):
            setattr(lines[cycle], f"{slot}_valid", 1)
            setattr(lines[cycle], f"{slot}_index", index)
            setattr(lines[cycle], f"{slot}_error", error)

        self.lines += lines
        if not end:
            return None

        lines[-1].cw_end = 1
        lines[-1].frame_starts = self.rng.randrange(16) if frame_starts is None else frame_starts
        if expect is not None:
            self.expected[len(self.lines) - 1] = expect
        return len(self.lines) - 1

    def fragment(self):
        self.idle(4)
        self.codeword([], 1)
        self.idle(decoder.PARITY_SYMBOLS)

    def action(self, kind, address=0, data=0, mask=ALL_BITS):
        self.actions.append((kind, len(self.lines), address, mask, data))

    def write(self, address, data):
        self.action(WRITE, address, data)

    def clear(self, bits):
        self.action(CLEAR, CLEAR_REGISTER, bits)

    def check(self, group):
        self.action(READ, group)

    def core_reset(self, length):
        self.action(CORE_RESET, data=length)

    def quiet(self):
        self.idle(QUIET_CYCLES)

    def start(self, **config):
        self.clear(CLEAR_ALL)
        for address, value in config.items():
            self.write({"control": CONTROL, "interval_length": INTERVAL_LENGTH}[address], value)
        self.fragment()

    def finish(self):
        self.idle(DRAIN_CYCLES)
        self.check("full")


# RUN THROUGH THE MODEL

def simulate(case, latency):
    model = engine.Engine(latency)
    outcomes = []
    reads = []
    reset_left = 0
    actions = sorted(case.actions, key=lambda action: action[1])
    position = 0

    for number in range(len(case.lines) + 1):
        while position < len(actions) and actions[position][1] == number:
            kind, _, address, mask, data = actions[position]
            position += 1
            if kind == CORE_RESET:
                reset_left = data
                reads.append((kind, number, address, mask, data))
                continue
            if model.flights or model.current.errors or reset_left:
                raise ValueError(f"{case.name}: action at line {number} while traffic is in flight")
            if kind == WRITE and address == CONTROL:
                model.capture_hold = data & 1
            elif kind == WRITE and address == INTERVAL_LENGTH:
                model.interval_length = data & 0xFF_FFFF
            elif kind == CLEAR:
                model.clear(data)
            if kind == READ:
                reads += [(READ, number) + read for read in READ_GROUPS[address](model)]
            else:
                reads.append((kind, number, address, mask, data))

        if number == len(case.lines):
            break
        for outcome in model.step(case.lines[number], rst_n=0 if reset_left else 1):
            outcomes.append((number, outcome))
        reset_left = max(0, reset_left - 1)

    return model, outcomes, reads


def verify(case):
    reference = None
    for latency in LATENCIES:
        model, outcomes, reads = simulate(case, latency)
        seen = ([outcome for _, outcome in outcomes], reads)
        if reference is None:
            reference = seen
            first = (model, outcomes)
        elif seen != reference:
            raise ValueError(f"{case.name}: expected values depend on the outcome latency ({latency} cycles)")

    model, outcomes = first
    ends = [number for number, line in enumerate(case.lines) if line.cw_end]
    for number, outcome in outcomes:
        end = number - LATENCIES[0]
        if end in case.expected:
            category, corrected = case.expected[end]
            if (outcome.category, outcome.corrected) != (category, corrected):
                raise ValueError(f"{case.name}: codeword ending at line {end} gave class {outcome.category} "
                                 f"corrected {outcome.corrected}, built for {category} {corrected}")
    missing = set(case.expected) - {number - LATENCIES[0] for number, _ in outcomes}
    if missing:
        raise ValueError(f"{case.name}: no outcome for end marks at lines {sorted(missing)}")
    return model, reference[0], reference[1], len(ends)


# FILE WRITING

def write_hex(path, width, words):
    digits = (width + 3) // 4
    with open(path, "w") as stream:
        stream.write(f"// Generated by {COMMAND}\n")
        for word in words:
            stream.write(f"{word:0{digits}x}\n")
        stream.write("f" * digits + "\n")


def stimulus_word(line):
    return (line.a_valid << 46 | line.a_index << 36 | line.a_error << 26
            | line.b_valid << 25 | line.b_index << 15 | line.b_error << 5
            | line.cw_end << 4 | line.frame_starts)


def outcome_word(outcome):
    return (outcome.category << 35 | outcome.errors << 25 | outcome.corrected << 20
            | outcome.frame_starts << 16 | outcome.sequence)


def action_word(action):
    kind, line, address, mask, data = action
    return kind << 104 | line << 80 | address << 64 | mask << 32 | data


def emit(case):
    model, outcomes, actions, ends = verify(case)
    lengths = (len(case.lines), len(outcomes), len(actions))
    if max(lengths) >= LINE_LIMIT:
        raise ValueError(f"{case.name}: a file is longer than {LINE_LIMIT} lines")

    write_hex(os.path.join(OUTPUT, f"{case.name}.stimulus.hex"), 47, map(stimulus_word, case.lines))
    write_hex(os.path.join(OUTPUT, f"{case.name}.outcomes.hex"), 37, map(outcome_word, outcomes))
    write_hex(os.path.join(OUTPUT, f"{case.name}.axi.hex"), 108, map(action_word, actions))

    classes = [sum(outcome.category == c for outcome in outcomes) for c in range(3)]
    print(f"{case.name:14s} lines {lengths[0]:6d}  end marks {ends:4d}  outcomes {lengths[1]:4d} "
          f"(corrected {classes[0]}, miscorrected {classes[1]}, uncorrectable {classes[2]})  "
          f"axi {lengths[2]:5d}  lost {model.counters['lost_codewords']}  "
          f"missed {model.counters['missed_captures']}")


# HELPERS

def shuffled(rng, records):
    records = list(records)
    rng.shuffle(records)
    return records


# DIRECTED SETS

def decode_set():
    case = CaseSet("decode", 101)
    rng = case.rng
    case.start()

    # Chosen counts
    for errors, layout in ((0, "pack"), (1, "pack"), (1, "b"), (15, "pack"), (15, "late"), (15, "a"),
                           (16, "pack"), (16, "b"), (86, "pack")):
        records = patterns.random_errors(rng, errors)
        expect = (decoder.CORRECTED, errors) if errors <= 15 else (decoder.UNCORRECTABLE, 0)
        case.codeword(shuffled(rng, records), 43, layout, expect=expect)

    # Sweep of N
    for errors in list(range(2, 15)) + [17, 18, 20, 25, 30, 31, 42, 60, 84, 85]:
        layout = rng.choice(("pack", "late", "spread"))
        expect = (decoder.CORRECTED, errors) if errors <= 15 else (decoder.UNCORRECTABLE, 0)
        case.codeword(shuffled(rng, patterns.random_errors(rng, errors)), 42 + (errors % 2), layout, expect=expect)

    # Edge indices
    for indices in ((0,), (543,), (0, 543), (255, 256, 511, 512), tuple(range(528, 543))):
        records = [(index, rng.randrange(1, 1024)) for index in indices]
        case.codeword(records, 42, "pack", expect=(decoder.CORRECTED, len(records)))

    # Every locator once
    for first in range(0, decoder.CODE_LENGTH, 15):
        records = [(index, rng.randrange(1, 1024)) for index in range(first, min(first + 15, decoder.CODE_LENGTH))]
        case.codeword(shuffled(rng, records), 40, "spread", expect=(decoder.CORRECTED, len(records)))

    case.finish()
    return case


def r1_set():
    case = CaseSet("r1", 102)
    rng = case.rng
    case.start()

    word_a = patterns.case_a()
    word_b = patterns.case_b(random.Random(1))
    word_c = patterns.case_c()
    for word in (word_a, word_b, word_c):
        case.codeword(word, 43, "pack", expect=(decoder.UNCORRECTABLE, 0))
        case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.UNCORRECTABLE, 0))

    # Case A plus w errors, L = w + 1 with w roots
    for extra in range(0, 15):
        word = patterns.combine(word_a, patterns.random_errors(rng, extra, excluded=range(30)))
        case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.UNCORRECTABLE, 0))

    # Case A plus 15 errors, L above 15
    word = patterns.combine(word_a, patterns.random_errors(rng, 15, excluded=range(30)))
    case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.UNCORRECTABLE, 0))

    # Roots outside the shortened code
    for real, virtual in ((0, 1), (1, 1), (3, 2), (7, 8), (14, 1), (0, 15), (10, 5)):
        word = patterns.shortened_miscount(rng, real, virtual)
        case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.UNCORRECTABLE, 0))

    case.finish()
    return case


def miscorrected_set():
    case = CaseSet("miscorrected", 103)
    rng = case.rng
    case.start()

    for extra in range(0, 16):
        for weight in (31, rng.randrange(32, 86 - extra)):
            word = patterns.miscorrection(rng, weight, extra)
            case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.MISCORRECTED, extra))

    # Extra errors on the codeword's own symbols, some cancelling a symbol
    for extra in (1, 5, 15):
        base = patterns.codeword(rng, 40)
        support = [index for index, _ in base]
        overlap = [(index, rng.randrange(1, 1024)) for index in rng.sample(support, extra // 2 + 1)]
        overlap[0] = base[0]
        others = patterns.random_errors(rng, extra - len(overlap), excluded=support)
        word = patterns.combine(base, overlap, others)
        case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.MISCORRECTED, extra))

    # Heaviest codeword that fits the spacing
    word = patterns.codeword(rng, 86)
    case.codeword(shuffled(rng, word), 43, "pack", expect=(decoder.MISCORRECTED, 0))

    case.finish()
    return case


def intake_set():
    case = CaseSet("intake", 104, junk=True)
    rng = case.rng
    case.start()

    # Dropped records only
    bad = [(544, 5), (1023, 1), (600, 0), (17, 0), (543, 0), (rng.randrange(545, 1024), rng.randrange(1, 1024))]
    case.codeword(bad, 42, "pack", expect=(decoder.CORRECTED, 0))

    # Fifteen errors and one dropped record
    for dropped in ((7, 0), (544, 9), (1000, 0)):
        word = patterns.random_errors(rng, 15) + [dropped]
        case.codeword(shuffled(rng, word), 42, "spread", expect=(decoder.CORRECTED, 15))
    word = patterns.random_errors(rng, 15) + [(3, 0), (700, 12), (543, 0), (544, 0)]
    case.codeword(shuffled(rng, word), 43, "spread", expect=(decoder.CORRECTED, 15))

    # Sixteen counted records around dropped ones
    word = patterns.random_errors(rng, 16) + [(9, 0), (999, 3)]
    case.codeword(shuffled(rng, word), 42, "spread", expect=(decoder.UNCORRECTABLE, 0))

    # Repeated index
    base = patterns.random_errors(rng, 15)
    index, error = base[0]
    case.codeword(shuffled(rng, base + [(index, error ^ 0x155)]), 42, "spread", expect=(decoder.MISCORRECTED, 15))
    case.codeword(shuffled(rng, base + [(index, error)]), 42, "spread", expect=(decoder.MISCORRECTED, 14))
    case.codeword([(100, 77), (100, 77)], 42, "pack", expect=(decoder.CORRECTED, 2))
    case.codeword([(100, 77), (100, 77)], 42, "a", expect=(decoder.CORRECTED, 2))
    case.codeword([(321, 5)] * 15, 42, "spread", expect=(decoder.CORRECTED, 15))
    case.codeword([(321, 5)] * 16, 42, "spread", expect=(decoder.MISCORRECTED, 0))
    case.codeword([(321, 5)] * 17, 42, "spread", expect=(decoder.MISCORRECTED, 1))

    # Histogram edge bins
    for errors in (126, 127, 128):
        word = [(rng.randrange(544), rng.randrange(1, 1024)) for _ in range(errors)]
        case.codeword(word, 70, "spread")

    # N above 1023
    word = [(rng.randrange(544), rng.randrange(1, 1024)) for _ in range(1100)]
    case.codeword(word, 560, "spread")

    # Records in the cycle after an end mark
    for _ in range(4):
        case.codeword(patterns.random_errors(rng, 8), 42, "pack", expect=(decoder.CORRECTED, 8))
        case.codeword(patterns.random_errors(rng, 20), 42, "late", expect=(decoder.UNCORRECTABLE, 0))

    case.finish()
    return case


def spacing_set():
    case = CaseSet("spacing", 105)
    rng = case.rng
    case.start()

    def word(errors):
        return patterns.random_errors(rng, errors)

    case.codeword(word(5), 42, expect=(decoder.CORRECTED, 5))

    # Distance 35 is early, 36 accepted
    case.codeword(word(20), 35)
    case.codeword(word(2), 1, "pack", expect=(decoder.CORRECTED, 2))
    case.codeword(word(7), 36, expect=(decoder.CORRECTED, 7))

    # End marks in consecutive cycles
    case.codeword(word(3), 36, expect=(decoder.CORRECTED, 3))
    case.codeword(word(2), 1, "pack")
    case.codeword(word(1), 1, "pack")
    case.codeword(word(30), 30)
    case.codeword(word(6), 4, expect=(decoder.CORRECTED, 6))

    # Early codewords that fail, with regions taken
    for _ in range(3):
        case.codeword(word(18), 40, expect=(decoder.UNCORRECTABLE, 0))
        case.codeword(word(25), 20)
        case.codeword(word(25), 15)
        case.codeword(word(2), 1, "pack", expect=(decoder.CORRECTED, 2))

    # Distance 36 after an early end mark
    case.codeword(word(10), 42, expect=(decoder.CORRECTED, 10))
    case.codeword(patterns.miscorrection(rng, 33, 2), 20)
    case.codeword(word(3), 16, expect=(decoder.CORRECTED, 3))

    for _ in range(6):
        case.codeword(word(rng.randrange(16, 60)), 42 + rng.randrange(2), expect=(decoder.UNCORRECTABLE, 0))

    case.finish()
    return case


def capture_set():
    case = CaseSet("capture", 106)
    rng = case.rng
    case.start()

    def failure(errors, layout="spread", span=43):
        if rng.random() < 0.3:
            extra = rng.randrange(16)
            word = patterns.miscorrection(rng, rng.randrange(31, 2 * span - extra + 1), extra)
            return case.codeword(shuffled(rng, word), span, layout, expect=(decoder.MISCORRECTED, extra))
        return case.codeword(patterns.random_errors(rng, errors), span, layout, expect=(decoder.UNCORRECTABLE, 0))

    def corrected(errors):
        return case.codeword(patterns.random_errors(rng, errors), 42, expect=(decoder.CORRECTED, errors))

    # Regions kept and reused oldest first
    for number in range(22):
        if number % 4 == 3:
            corrected(rng.randrange(1, 16))
        else:
            failure(rng.randrange(16, 80))
    case.quiet()
    case.check("directory")

    # Truncation and record counts
    case.codeword(patterns.random_errors(rng, 85), 85, "a", expect=(decoder.UNCORRECTABLE, 0))
    case.codeword(patterns.random_errors(rng, 48), 48, "b", expect=(decoder.UNCORRECTABLE, 0))
    case.codeword(patterns.random_errors(rng, 49), 49, "a", expect=(decoder.UNCORRECTABLE, 0))
    word = [(rng.randrange(544), rng.randrange(1, 1024)) for _ in range(300)]
    case.codeword(word, 300, "b")
    word = [(rng.randrange(544), rng.randrange(1, 1024)) for _ in range(600)]
    case.codeword(word, 300, "pack")

    # A word completed just before the end mark and one record in the end-mark cycle
    case.codeword(patterns.random_errors(rng, 26), 42, "late", expect=(decoder.UNCORRECTABLE, 0))
    case.codeword(patterns.random_errors(rng, 19), 42, "late", expect=(decoder.UNCORRECTABLE, 0))
    case.quiet()
    case.check("directory")

    # Hold with some regions free
    case.clear(engine.CLEAR_DIRECTORY)
    for _ in range(5):
        failure(rng.randrange(16, 80))
    case.quiet()
    case.write(CONTROL, 1)
    for number in range(20):
        if number % 5 == 2:
            corrected(rng.randrange(1, 16))
            case.quiet()
        else:
            failure(rng.randrange(16, 80))
    case.quiet()
    case.check("directory")

    # Capture clear under hold
    case.clear(engine.CLEAR_DIRECTORY)
    for _ in range(4):
        failure(rng.randrange(16, 80))
    case.quiet()
    case.check("directory")
    case.write(CONTROL, 0)
    for _ in range(6):
        failure(rng.randrange(16, 80))
        corrected(rng.randrange(0, 16))

    case.finish()
    return case


def interval_set():
    case = CaseSet("interval", 107)
    rng = case.rng
    case.start(interval_length=1)

    def any_word(span):
        choice = rng.random()
        if choice < 0.4:
            errors = rng.randrange(0, 16)
            return case.codeword(patterns.random_errors(rng, errors), span, expect=(decoder.CORRECTED, errors))
        if choice < 0.6:
            extra = rng.randrange(16)
            word = patterns.miscorrection(rng, rng.randrange(31, 2 * span - extra + 1), extra)
            return case.codeword(shuffled(rng, word), span, expect=(decoder.MISCORRECTED, extra))
        word = patterns.random_errors(rng, rng.randrange(16, 2 * span))
        return case.codeword(word, span, expect=(decoder.UNCORRECTABLE, 0))

    # Every outcome an interval, past the wrap
    for _ in range(270):
        any_word(36)
    case.quiet()
    case.check("status")

    case.write(INTERVAL_LENGTH, 5)
    for _ in range(12):
        any_word(40)
    case.quiet()
    case.check("status")

    # Lowered below the position
    case.write(INTERVAL_LENGTH, 1)
    any_word(40)
    case.quiet()
    case.check("status")

    # Stopped, then restarted
    case.write(INTERVAL_LENGTH, 0)
    for _ in range(10):
        any_word(40)
    case.quiet()
    case.check("status")
    case.write(INTERVAL_LENGTH, 4)
    any_word(40)
    case.quiet()
    case.check("status")

    # Interval clear mid-run
    for _ in range(6):
        any_word(42)
    case.quiet()
    case.clear(engine.CLEAR_INTERVALS)
    case.check("status")
    case.write(INTERVAL_LENGTH, 3)
    for _ in range(10):
        any_word(43)

    case.finish()
    return case


def reset_set():
    case = CaseSet("reset", 108)
    rng = case.rng
    case.start(interval_length=3)

    def traffic(count):
        for _ in range(count):
            if rng.random() < 0.5:
                errors = rng.randrange(0, 16)
                case.codeword(patterns.random_errors(rng, errors), 42, expect=(decoder.CORRECTED, errors))
            else:
                case.codeword(patterns.random_errors(rng, rng.randrange(16, 80)), 43, expect=(decoder.UNCORRECTABLE, 0))

    traffic(10)
    case.quiet()
    case.check("directory")

    # Reset of minimum length inside a codeword
    lead = patterns.random_errors(rng, 12)
    case.codeword(lead, 30, "pack", end=False)
    case.idle(20)
    case.core_reset(8)
    word = patterns.random_errors(rng, 20)
    case.codeword(word, 30, "spread")
    case.idle(decoder.PARITY_SYMBOLS)
    traffic(6)
    case.quiet()
    case.check("directory")

    # End mark in the first cycle after the reset
    case.core_reset(8)
    case.idle(8)
    case.codeword([], 1)
    case.idle(decoder.PARITY_SYMBOLS + 5)
    traffic(4)
    case.quiet()

    # Long reset over end marks, and a fragment with dropped records
    case.core_reset(100)
    for _ in range(2):
        case.codeword(patterns.random_errors(rng, 30), 43)
    case.codeword(patterns.random_errors(rng, 10) + [(600, 1), (5, 0)], 43)
    case.codeword(patterns.random_errors(rng, 10), 43)
    case.idle(decoder.PARITY_SYMBOLS + 5)
    traffic(5)

    case.finish()
    return case


def workload_set():
    case = CaseSet("workload", 109)
    rng = case.rng
    case.start(interval_length=16)

    for number in range(400):
        span = 42 if number % 2 == 0 else 43
        if rng.random() < 0.15:
            extra = rng.randrange(16)
            word = patterns.miscorrection(rng, rng.randrange(31, 84 - extra + 1), extra)
            case.codeword(shuffled(rng, word), span, frame_starts=rng.randrange(3),
                          expect=(decoder.MISCORRECTED, extra))
        else:
            word = patterns.random_errors(rng, rng.randrange(16, 85))
            case.codeword(word, span, frame_starts=rng.randrange(3), expect=(decoder.UNCORRECTABLE, 0))

    case.finish()
    return case


# SELF-CHECK

def self_check():
    rng = random.Random(11)

    for _ in range(20000):
        a, b = rng.randrange(1024), rng.randrange(1024)
        assert gf.multiply(a, b) == gf.multiply_bitwise(a, b)

    # True decoder view up to t
    for errors in range(16):
        for _ in range(20):
            records = patterns.random_errors(rng, errors)
            coefficients, length = decoder.solve(decoder.syndromes(records))
            assert length == errors
            assert decoder.root_positions(coefficients) == sorted(index for index, _ in records)

    # Random heavy words fail
    heavy = [decoder.classify(patterns.random_errors(rng, n)).category for n in list(range(16, 87)) * 10]
    assert heavy.count(decoder.UNCORRECTABLE) == len(heavy)

    # Constructed miscorrections
    for extra in range(16):
        word = patterns.miscorrection(rng, rng.randrange(31, 60), extra)
        decision = decoder.classify(word)
        assert (decision.category, decision.corrected) == (decoder.MISCORRECTED, extra)

    # Cases of finding R1
    syndrome = decoder.syndromes(patterns.case_a())
    coefficients, length = decoder.solve(syndrome)
    assert syndrome[0] and not any(syndrome[1:]) and length == 1 and not any(coefficients[1:])
    assert decoder.classify(patterns.case_a()).category == decoder.UNCORRECTABLE

    coefficients, length = decoder.solve(decoder.syndromes(patterns.case_b(random.Random(1))))
    degree = max(k for k, c in enumerate(coefficients) if c)
    assert (length, degree, len(decoder.root_positions(coefficients))) == (15, 14, 14)

    syndrome = decoder.syndromes(patterns.case_c())
    coefficients, length = decoder.solve(syndrome)
    assert not any(syndrome[:29]) and syndrome[29] and length == 30 and not any(coefficients[1:])

    print(f"self-check passed: {len(heavy)} heavy words uncorrectable, decoder view exact up to t")


def main():
    self_check()
    os.makedirs(OUTPUT, exist_ok=True)
    for build in (decode_set, r1_set, miscorrected_set, intake_set, spacing_set, capture_set, interval_set,
                  reset_set, workload_set):
        emit(build())
    return 0


if __name__ == "__main__":
    sys.exit(main())
