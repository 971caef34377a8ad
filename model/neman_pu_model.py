#!/usr/bin/env python3
import argparse
import sys
from collections import namedtuple

ROWS = 8
COLUMNS = 32
LANES = 16
EVENT_WORDS = 18
SLOT_EDGES = 21
LAST_WORD_EDGE = 17
FIRST_BEAT_EDGE = 48
QUEUE_DEPTH = 16
BINS = 32
SEEDS = 6

TYPE_RHO = 1
TYPE_JET = 2
TYPE_ACK = 3
TYPE_STATUS = 4

CAUSE_MISSING_START = 0
CAUSE_GAP = 1
CAUSE_EARLY_START = 2
CAUSE_LONG = 3

# address order, width and default
REGISTERS = [
    ("jet_threshold", 16, 30),
    ("bin_shift", 3, 2),
    ("area_full", 8, 44),
    ("area_edge1", 8, 36),
    ("area_edge2", 8, 27),
]
DEFAULT_CONFIG = {name: default for name, _, default in REGISTERS}

Cycle = namedtuple("Cycle", "rst_n test_mode scan_en in_valid in_sof in_cfg in_data")
Output = namedtuple("Output", "check in_ready out_valid out_last out_data")


# element and event format

def element(em, hadronic):
    return (hadronic << 8) | em


def element_et(value):
    return (value & 0xFF) + ((value >> 8) & 0xFF)


def event_words(elements):
    words = []
    for k in range(EVENT_WORDS):
        word = 0
        for lane in range(LANES):
            column = (2 * k - 2 + lane // 8) % COLUMNS
            word |= elements[lane % 8][column] << (16 * lane)
        words.append(word)
    return words


def unpack_event(words):
    # index i holds arrived column i - 2
    et = [[0] * (COLUMNS + 4) for _ in range(ROWS)]
    for k, word in enumerate(words):
        for lane in range(LANES):
            et[lane % 8][2 * k + lane // 8] = element_et(word >> (16 * lane))
    return et


# window sums and maxima

def window_sums(et):
    sums = [[0] * (COLUMNS + 4) for _ in range(ROWS)]
    for r in range(ROWS):
        rows = range(max(0, r - 1), min(ROWS, r + 2))
        for i in range(1, COLUMNS + 3):
            sums[r][i] = sum(et[row][j] for row in rows for j in range(i - 1, i + 2))
    return sums


def sum_at(sums, row, column):
    return sums[row][column + 2]


def row_wins_tie(row, other):
    distance = abs(2 * row - 7)
    other_distance = abs(2 * other - 7)
    return distance > other_distance or (row == 3 and other == 4)


def wins_against(sums, row, column, other_row, other_column):
    value = sum_at(sums, row, column)
    other = sum_at(sums, other_row, other_column)
    if other_column < column:
        return value > other
    if other_column > column:
        return value >= other
    if row_wins_tie(row, other_row):
        return value >= other
    return value > other


def neighbours(row, column):
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if (dr, dc) != (0, 0) and 0 <= row + dr < ROWS:
                yield row + dr, column + dc


def is_maximum(sums, row, column):
    if sum_at(sums, row, column) == 0:
        return False
    return all(wins_against(sums, row, column, r, c) for r, c in neighbours(row, column))


def local_maxima(sums):
    return [(r, c) for c in range(COLUMNS) for r in range(ROWS) if is_maximum(sums, r, c)]


def seed_list(sums, seeds=SEEDS):
    entries = [(sum_at(sums, r, c), r, c) for r, c in local_maxima(sums)]
    entries.sort(key=lambda entry: (-entry[0], entry[2], entry[1]))
    return entries[:seeds]


# pileup density

def histogram_bin(value, bin_shift):
    return min(BINS - 1, value >> bin_shift)


def region_of(row):
    return row // 4


def region_histograms(sums, bin_shift):
    histograms = [[0] * BINS, [0] * BINS]
    for r in range(ROWS):
        for c in range(COLUMNS):
            histograms[region_of(r)][histogram_bin(sum_at(sums, r, c), bin_shift)] += 1
    return histograms


def seed_window_positions(seed_entries):
    # arrived columns, lowest rank first, each position once
    positions = {}
    for _, row, column in seed_entries:
        for r in range(max(0, row - 1), min(ROWS, row + 2)):
            for dc in (-1, 0, 1):
                positions.setdefault((r, (column + dc) % COLUMNS), column + dc)
    return positions


def remove_seed_windows(histograms, sums, seed_entries, bin_shift):
    # a window across the wrap takes the sums of the arrived columns -1 and 32
    remaining = [list(histogram) for histogram in histograms]
    for (r, _), arrived in seed_window_positions(seed_entries).items():
        remaining[region_of(r)][histogram_bin(sum_at(sums, r, arrived), bin_shift)] -= 1
    return remaining


def median_bin(histogram):
    half = (sum(histogram) + 1) >> 1
    count = 0
    for index, entries in enumerate(histogram):
        count += entries
        if count >= half:
            return index
    raise ValueError("empty histogram")


def rho2_of_bin(index, bin_shift):
    return (2 * index + 1) << bin_shift


def region_rho2(sums, seed_entries, bin_shift):
    histograms = region_histograms(sums, bin_shift)
    remaining = remove_seed_windows(histograms, sums, seed_entries, bin_shift)
    return [rho2_of_bin(median_bin(histogram), bin_shift) for histogram in remaining]


# jets

def sum_5x5(et, row, column):
    rows = range(max(0, row - 2), min(ROWS, row + 3))
    return sum(et[r][j] for r in rows for j in range(column, column + 5))


def window_area(row, config):
    if 2 <= row <= 5:
        return config["area_full"]
    if row in (1, 6):
        return config["area_edge1"]
    return config["area_edge2"]


def subtraction(rho2, area):
    return (rho2 * area + 31) // 32


def jet_et(total, rho2, area):
    return max(0, total - subtraction(rho2, area))


def jet_list(et, seed_entries, rho2, config):
    jets = []
    for rank, (_, row, column) in enumerate(seed_entries):
        value = jet_et(sum_5x5(et, row, column), rho2[region_of(row)], window_area(row, config))
        if value >= config["jet_threshold"]:
            jets.append((rank, row, column, value))
    return jets


def process_event(words, config, seeds=SEEDS):
    et = unpack_event(words)
    sums = window_sums(et)
    seed_entries = seed_list(sums, seeds)
    rho2 = region_rho2(sums, seed_entries, config["bin_shift"])
    jets = jet_list(et, seed_entries, rho2, config)
    return {"seeds": seed_entries, "rho2": rho2, "jets": jets}


# output words

def rho_word(number, region, rho2):
    return (TYPE_RHO << 28) | (number << 20) | (region << 13) | rho2


def jet_word(rank, row, column, value):
    return (TYPE_JET << 28) | (rank << 24) | (column << 19) | (row << 16) | value


def ack_word(address, value):
    known = 1 if address < len(REGISTERS) else 0
    return (TYPE_ACK << 28) | (known << 20) | (address << 16) | value


def status_word(number, cause):
    return (TYPE_STATUS << 28) | (number << 20) | cause


def event_beats(number, result):
    rho2 = result["rho2"]
    beats = [rho_word(number, 0, rho2[0]) | (rho_word(number, 1, rho2[1]) << 32)]
    words = [jet_word(*jet) for jet in result["jets"]]
    for index in range(0, len(words), 2):
        pair = words[index:index + 2] + [0]
        beats.append(pair[0] | (pair[1] << 32))
    return [(1 if index == len(beats) - 1 else 0, data) for index, data in enumerate(beats)]


# cycle model at the ports

class NemanPU:
    def __init__(self, seeds=SEEDS):
        if not 6 <= seeds <= 10:
            raise ValueError("SEEDS must be 6 to 10")
        self.seeds = seeds
        self.edge = 0
        self.synchronizer = [0, 0]
        self.largest_queue = 0
        self.counts = {"events": 0, "jets": 0, "acks": 0, "status": 0}
        self.events = []
        self.messages = []
        self.resets = []
        self.clear_logic()

    def clear_logic(self):
        self.in_ready = 0
        self.out_valid = 0
        self.out_last = 0
        self.out_data = 0
        self.queue = []
        self.entering = []
        self.beats = {}
        self.next_number = 0
        self.staging = dict(DEFAULT_CONFIG)
        self.slot = None
        self.previous_word = False

    def step(self, cycle):
        if cycle.test_mode or not cycle.rst_n:
            self.synchronizer = [0, 0]
        in_reset = cycle.test_mode or not cycle.rst_n or not self.synchronizer[1]

        # no state is defined in shift mode, and leaving it resets the block
        if in_reset:
            if self.beats or self.queue or self.slot:
                self.resets.append(self.edge)
            self.clear_logic()
        output = Output(0 if cycle.test_mode else 1, self.in_ready, self.out_valid,
                        self.out_last, self.out_data)

        if not in_reset:
            self.clock(cycle)
        if cycle.rst_n and not cycle.test_mode:
            self.synchronizer = [1, self.synchronizer[0]]
        self.edge += 1
        return output

    def run(self, cycles):
        return [self.step(cycle) for cycle in cycles]

    def clock(self, cycle):
        ready = self.in_ready

        # output register
        due = self.beats.pop(self.edge, None)
        if due is not None:
            self.out_valid = 1
            self.out_last, self.out_data = due
            self.count_beat(self.out_data)
        elif self.queue:
            self.out_valid = 1
            self.out_last = 1
            self.out_data = self.queue.pop(0)
            self.count_message(self.out_data)
        else:
            self.out_valid = 0
            self.out_last = 0
            self.out_data = 0

        # message queue
        self.queue.extend(self.entering)
        self.entering = []
        assert len(self.queue) <= QUEUE_DEPTH, "message queue overflow at edge %d" % self.edge
        self.largest_queue = max(self.largest_queue, len(self.queue))

        self.input_stage(ready, cycle)
        self.in_ready = 1

    def count_beat(self, data):
        for word in (data & 0xFFFFFFFF, data >> 32):
            kind = word >> 28
            if kind == TYPE_RHO and (word >> 13) & 1 == 0:
                self.counts["events"] += 1
            elif kind == TYPE_JET:
                self.counts["jets"] += 1

    def count_message(self, word):
        self.counts["acks" if word >> 28 == TYPE_ACK else "status"] += 1

    def input_stage(self, ready, cycle):
        valid = bool(ready and cycle.in_valid)
        start = valid and bool(cycle.in_sof)
        packet = bool(ready and cycle.in_cfg and not cycle.in_valid)
        data = cycle.in_data

        if packet:
            address = data & 0xF
            value = (data >> 16) & 0xFFFF
            if address < len(REGISTERS):
                name, width, _ = REGISTERS[address]
                self.staging[name] = value & ((1 << width) - 1)
            self.entering.append(ack_word(address, value))

        slot_edge = self.edge - self.slot["start"] if self.slot else SLOT_EDGES
        if 1 <= slot_edge < SLOT_EDGES:
            self.slot_word(slot_edge, valid, start, data)
        elif start:
            self.accept_start(data)
        elif valid and not self.previous_word:
            self.report(self.next_number, CAUSE_MISSING_START)
        self.previous_word = valid

    def accept_start(self, data):
        self.slot = {"start": self.edge, "number": self.next_number, "config": dict(self.staging),
                     "words": [data], "broken": False, "dropped": False}
        self.next_number = (self.next_number + 1) % 256

    def slot_word(self, slot_edge, valid, start, data):
        slot = self.slot
        if not slot["broken"]:
            cause = None
            if slot_edge <= LAST_WORD_EDGE:
                if not valid:
                    cause, keep = CAUSE_GAP, False
                elif start:
                    cause, keep = CAUSE_EARLY_START, False
                else:
                    slot["words"].append(data)
            elif valid:
                cause, keep = (CAUSE_EARLY_START, True) if start else (CAUSE_LONG, False)
            if cause is not None:
                slot["broken"] = True
                slot["dropped"] = not keep
                self.report(slot["number"], cause)

        if slot_edge == SLOT_EDGES - 1:
            self.finish_slot(slot)

    def finish_slot(self, slot):
        record = {"start": slot["start"], "number": slot["number"], "config": slot["config"],
                  "dropped": slot["dropped"], "words": slot["words"]}
        if not slot["dropped"]:
            result = process_event(slot["words"], slot["config"], self.seeds)
            record.update(result)
            beats = event_beats(slot["number"], result)
            for index, beat in enumerate(beats):
                self.beats[slot["start"] + FIRST_BEAT_EDGE + index] = beat
            record["last_beat_edge"] = slot["start"] + FIRST_BEAT_EDGE + len(beats) - 1
        self.events.append(record)
        self.slot = None

    def report(self, number, cause):
        self.entering.append(status_word(number, cause))
        self.messages.append((self.edge, number, cause))


# case files

def parse_stim_line(line):
    value = int(line, 16)
    return Cycle((value >> 263) & 1, (value >> 262) & 1, (value >> 261) & 1, (value >> 260) & 1,
                 (value >> 259) & 1, (value >> 258) & 1, value & ((1 << 256) - 1))


def format_stim_line(cycle):
    value = ((cycle.rst_n << 263) | (cycle.test_mode << 262) | (cycle.scan_en << 261)
             | (cycle.in_valid << 260) | (cycle.in_sof << 259) | (cycle.in_cfg << 258) | cycle.in_data)
    return "%066x" % value


def format_expect_line(output):
    value = ((output.check << 67) | (output.in_ready << 66) | (output.out_valid << 65)
             | (output.out_last << 64) | output.out_data)
    return "%017x" % value


def data_lines(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    return [line for line in lines if line]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Neman-PU port model on a stimulus file.")
    parser.add_argument("stim", help="NAME.stim")
    parser.add_argument("--expect", help="compare with NAME.expect")
    parser.add_argument("--seeds", type=int, default=SEEDS)
    parser.add_argument("--print", dest="print_lines", action="store_true", help="print the expect lines")
    args = parser.parse_args(argv)

    model = NemanPU(args.seeds)
    outputs = model.run([parse_stim_line(line) for line in data_lines(args.stim)])
    lines = [format_expect_line(output) for output in outputs]
    if args.print_lines:
        print("\n".join(lines))

    counts = model.counts
    print("cycles %d events %d jets %d acks %d status %d largest queue %d" % (
        len(outputs), counts["events"], counts["jets"], counts["acks"], counts["status"],
        model.largest_queue), file=sys.stderr)

    if args.expect:
        expected = data_lines(args.expect)
        mismatches = [n for n, (a, b) in enumerate(zip(lines, expected)) if int(a, 16) != int(b, 16)]
        if len(expected) != len(lines):
            print("length %d against %d" % (len(expected), len(lines)), file=sys.stderr)
            return 1
        for n in mismatches[:10]:
            print("line %d: model %s file %s" % (n, lines[n], expected[n]), file=sys.stderr)
        if mismatches:
            print("%d mismatching lines" % len(mismatches), file=sys.stderr)
            return 1
        print("match", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
