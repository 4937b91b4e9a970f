from dataclasses import dataclass, field

import decoder

INDEX_LIMIT = decoder.CODE_LENGTH - 1
MINIMUM_SPACING = 36
ERRORS_LIMIT = 1023
COUNT_LIMIT = (1 << 32) - 1
BIN_LIMIT = (1 << 64) - 1
HISTOGRAM_BINS = 128
INTERVAL_ENTRIES = 256
POSITION_LIMIT = (1 << 24) - 1
REGIONS = 16
REGION_WORDS = 16
REGION_RECORDS = 3 * REGION_WORDS
DIRECTORY_COUNT_LIMIT = 255
SEQUENCE_MODULUS = 1 << 16

FREE = 0
OPEN = 1
KEPT = 2

SLOTS = ("a", "b")

COUNTER_NAMES = (
    "codewords",
    "failed",
    "miscorrected",
    "lost_codewords",
    "spacing_errors",
    "dropped_index",
    "dropped_zero",
    "missed_captures",
)

CLEAR_COUNTS = 0x01
CLEAR_HISTOGRAM = 0x02
CLEAR_INTERVALS = 0x04
CLEAR_DIRECTORY = 0x08
CLEAR_COUNTERS = 0x10


@dataclass
class Inputs:
    a_valid: int = 0
    a_index: int = 0
    a_error: int = 0
    b_valid: int = 0
    b_index: int = 0
    b_error: int = 0
    cw_end: int = 0
    frame_starts: int = 0

    def record(self, slot):
        if slot == "a":
            return self.a_valid, self.a_index, self.a_error
        return self.b_valid, self.b_index, self.b_error


@dataclass(frozen=True)
class Outcome:
    category: int
    errors: int
    corrected: int
    frame_starts: int
    sequence: int


@dataclass
class Region:
    state: int = FREE
    category: int = 0
    truncated: dict = field(default_factory=lambda: {"a": 0, "b": 0})
    records: dict = field(default_factory=lambda: {"a": 0, "b": 0})
    sequence: int = 0
    words: dict = field(default_factory=lambda: {"a": 0, "b": 0})

    def directory_low(self):
        return (self.state
                | self.category << 2
                | self.truncated["a"] << 4
                | self.truncated["b"] << 5
                | self.records["a"] << 8
                | self.records["b"] << 16)


class Codeword:
    def __init__(self):
        self.records = []
        self.errors = 0
        self.region = None
        self.stored = {"a": 0, "b": 0}
        self.pending = {"a": [], "b": []}


@dataclass
class Flight:
    due: int
    decision: decoder.Decision
    errors: int
    frame_starts: int
    sequence: int
    region: object


def saturate(value, limit):
    return value if value < limit else limit


class Engine:
    # Cycle model of the engine. Statistics are applied when the outcome leaves, a fixed
    # latency after the end mark, so cases can be checked for independence from that latency.

    def __init__(self, latency=88):
        self.latency = latency
        self.cycle = 0
        self.decisions = {}

        # CONFIGURATION
        self.capture_hold = 0
        self.interval_length = 0x10000

        # MEMORIES
        self.counts = {slot: [0] * decoder.CODE_LENGTH for slot in SLOTS}
        self.histogram = [0] * HISTOGRAM_BINS
        self.intervals = [[0, 0, 0, 0] for _ in range(INTERVAL_ENTRIES)]
        self.capture = {slot: [None] * (REGIONS * REGION_WORDS) for slot in SLOTS}

        self.reset_core()

    # CORE RESET
    def reset_core(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.sequence = 0
        self.fragment = True
        self.fragment_end = None
        self.last_accepted = None
        self.interval_next = 0
        self.interval_wrapped = 0
        self.interval_position = 0
        self.interval_running = [0, 0, 0, 0]
        self.regions = [Region() for _ in range(REGIONS)]
        self.region_pointer = 0
        self.flights = []
        self.current = Codeword()

    # CLEARS
    def clear(self, bits):
        # A walk is modelled as done at once, so a clear must be issued with no traffic in flight
        if bits & CLEAR_COUNTS:
            self.counts = {slot: [0] * decoder.CODE_LENGTH for slot in SLOTS}
        if bits & CLEAR_HISTOGRAM:
            self.histogram = [0] * HISTOGRAM_BINS
        if bits & CLEAR_INTERVALS:
            self.intervals = [[0, 0, 0, 0] for _ in range(INTERVAL_ENTRIES)]
            self.interval_next = 0
            self.interval_wrapped = 0
            self.interval_position = 0
            self.interval_running = [0, 0, 0, 0]
        if bits & CLEAR_DIRECTORY:
            for number, region in enumerate(self.regions):
                if region.state == KEPT:
                    self.regions[number] = Region()
        if bits & CLEAR_COUNTERS:
            self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name):
        self.counters[name] = saturate(self.counters[name] + 1, COUNT_LIMIT)

    # CYCLE
    def step(self, inputs, rst_n=1):
        emitted = []
        if not rst_n:
            self.reset_core()
        else:
            emitted = self.leave()
            self.intake(inputs)

        self.cycle += 1
        return emitted

    # INTAKE
    def intake(self, inputs):
        for slot in SLOTS:
            valid, index, error = inputs.record(slot)
            if not valid or self.fragment:
                continue
            if index > INDEX_LIMIT:
                self.count("dropped_index")
            elif error == 0:
                self.count("dropped_zero")
            else:
                self.take_record(slot, index, error)

        if inputs.cw_end:
            self.end_mark(inputs.frame_starts & 0xF)

    def take_record(self, slot, index, error):
        word = self.current
        word.records.append((index, error))
        word.errors += 1
        self.counts[slot][index] = saturate(self.counts[slot][index] + 1, COUNT_LIMIT)

        if word.errors == 1:
            word.region = self.take_region()
        if word.region is None:
            return

        region = self.regions[word.region]
        region.records[slot] = saturate(region.records[slot] + 1, DIRECTORY_COUNT_LIMIT)
        if word.stored[slot] == REGION_RECORDS:
            region.truncated[slot] = 1
            return

        word.stored[slot] += 1
        word.pending[slot].append(index << 10 | error)
        if len(word.pending[slot]) == 3:
            self.write_capture(word, slot)

    def write_capture(self, word, slot):
        pending = word.pending[slot]
        value = len(pending) << 60
        for position, record in enumerate(pending):
            value |= record << (20 * position)

        region = self.regions[word.region]
        self.capture[slot][REGION_WORDS * word.region + region.words[slot]] = value
        region.words[slot] += 1
        word.pending[slot] = []

    def take_region(self):
        for step in range(REGIONS):
            number = (self.region_pointer + step) % REGIONS
            state = self.regions[number].state
            if state == FREE or (state == KEPT and not self.capture_hold):
                self.regions[number] = Region(state=OPEN)
                self.region_pointer = (number + 1) % REGIONS
                return number
        return None

    def free_region(self, number):
        self.regions[number] = Region()

    def end_mark(self, frame_starts):
        word = self.current
        self.current = Codeword()

        if self.fragment:
            self.fragment = False
            self.fragment_end = self.cycle
            self.count("lost_codewords")
            return

        if self.fragment_end is not None and self.cycle - self.fragment_end < MINIMUM_SPACING:
            raise ValueError(f"end mark at cycle {self.cycle} is within {MINIMUM_SPACING} cycles of the fragment's end mark")

        sequence = self.sequence
        if word.region is not None:
            self.regions[word.region].sequence = sequence
            for slot in SLOTS:
                if word.pending[slot]:
                    self.write_capture(word, slot)

        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS

        if self.last_accepted is not None and self.cycle - self.last_accepted < MINIMUM_SPACING:
            self.count("lost_codewords")
            self.count("spacing_errors")
            if word.region is not None:
                self.free_region(word.region)
            return

        self.last_accepted = self.cycle
        self.flights.append(Flight(self.cycle + self.latency, self.decide(word), word.errors, frame_starts,
                                   sequence, word.region))

    def decide(self, word):
        syndrome = tuple(decoder.syndromes(word.records))
        key = (syndrome, word.errors > decoder.CORRECTABLE)
        if key not in self.decisions:
            self.decisions[key] = decoder.classify_syndromes(list(syndrome), decoder.CORRECTABLE + 1)
        decision = self.decisions[key]
        if word.errors <= decoder.CORRECTABLE:
            return decoder.Decision(decoder.CORRECTED, word.errors, word.errors, decision.length, decision.roots)
        return decoder.Decision(decision.category, word.errors, decision.corrected, decision.length, decision.roots)

    # OUTCOME AND STATISTICS
    def leave(self):
        emitted = []
        while self.flights and self.flights[0].due == self.cycle:
            flight = self.flights.pop(0)
            decision = flight.decision
            outcome = Outcome(decision.category, saturate(flight.errors, ERRORS_LIMIT), decision.corrected,
                              flight.frame_starts, flight.sequence)
            emitted.append(outcome)
            self.account(outcome, flight.region)
        return emitted

    def account(self, outcome, region_number):
        failed = outcome.category != decoder.CORRECTED

        self.count("codewords")
        if outcome.category == decoder.UNCORRECTABLE:
            self.count("failed")
        if outcome.category == decoder.MISCORRECTED:
            self.count("miscorrected")

        bin_number = min(outcome.errors, HISTOGRAM_BINS - 1)
        self.histogram[bin_number] = saturate(self.histogram[bin_number] + 1, BIN_LIMIT)

        # INTERVAL COUNTS
        running = self.interval_running
        running[0] = saturate(running[0] + (outcome.category == decoder.UNCORRECTABLE), COUNT_LIMIT)
        running[1] = saturate(running[1] + (outcome.category == decoder.MISCORRECTED), COUNT_LIMIT)
        running[2] = saturate(running[2] + outcome.corrected, COUNT_LIMIT)
        running[3] = saturate(running[3] + (outcome.frame_starts if failed else 0), COUNT_LIMIT)
        self.interval_position = saturate(self.interval_position + 1, POSITION_LIMIT)
        if self.interval_length and self.interval_position >= self.interval_length:
            self.intervals[self.interval_next] = list(running)
            self.interval_next = (self.interval_next + 1) % INTERVAL_ENTRIES
            if self.interval_next == 0:
                self.interval_wrapped = 1
            self.interval_position = 0
            self.interval_running = [0, 0, 0, 0]

        # CAPTURE
        if region_number is None:
            if failed:
                self.count("missed_captures")
        elif failed:
            region = self.regions[region_number]
            region.state = KEPT
            region.category = outcome.category
        else:
            self.free_region(region_number)

    # REGISTER VIEW
    def interval_status(self):
        return self.interval_next | self.interval_wrapped << 8
