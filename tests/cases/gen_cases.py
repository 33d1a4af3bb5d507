#!/usr/bin/env python3
# SCONE-SDM test vector generator
#
# Every case is written as three $readmemh files whose first line is a
# comment naming this script. Values are hexadecimal, one per line.
#
#   <case>.stream.hex  17 digits per stream word in stream order:
#                      bit 64 = s_axis_tlast, bits 63:0 = s_axis_tdata
#   <case>.llr.hex     11 digits per expected beat in port order:
#                      bit 40 = llr_last, bits 39:0 = llr_data
#   <case>.info.hex    8 digits (32 bits) per line:
#                      line 0  stream words
#                      line 1  expected LLR beats
#                      line 2  expected err_packet pulses
#                      line 3  decoded segments S
#                      line 4  packets K, dropped ones included
#                      then S groups of 3 lines, one per decoded segment:
#                        header word index, first beat index, flags
#                      then K groups of 3 lines, one per packet:
#                        header word index, index of the last word
#                        consumed (its tlast word), status
#
# Segment flags: bit 0 is set when an idle gap at the LLR port before the
# segment is allowed (first segment, or anything other than at most one
# good region, prior and control packet each since the previous decoded
# segment). Bit 1 is set when a good metric packet precedes the segment.
# Packet status: bits 3:0 the header type field, bit 4 dropped, bit 5 an
# err_packet pulse is expected for it.
#
# All cases use NUM_CLASSES = 3, the default of the top. The extra file
# workload_c4.llr.hex holds the workload beats for NUM_CLASSES = 4 and
# pairs with workload.stream.hex and workload.info.hex.
#
# Usage: gen_cases.py [output directory], default the directory of this file.
#        gen_cases.py --check compares a fresh run with the files here.

import filecmp
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import scone_model as sm  # noqa: E402


# Case construction

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []

    def add(self, words):
        self.words += words

    def load_tables(self, region=None, prior=None, metric=None, shift=None, pad=False):
        rng = self.rng
        region = sm.random_region(rng) if region is None else region
        prior = sm.random_prior(rng) if prior is None else prior
        metric = sm.random_metric(rng) if metric is None else metric
        shift = rng.randrange(4) if shift is None else shift
        self.add(sm.region_packet(region, self.pad() if pad else None))
        self.add(sm.prior_packet(prior))
        self.add(sm.metric_packet(metric))
        self.add(sm.control_packet(shift))
        return region, prior, metric, shift

    def pad(self):
        return [self.rng.randrange(4) for e in range(256)]

    def segment(self, cells=None):
        cells = sm.random_cells(self.rng) if cells is None else cells
        self.add(sm.segment_packet(cells))
        return cells


def truncate(words, position):
    """Cut a packet with tlast on word `position` (0 is the header)."""
    cut = list(words[:position + 1])
    cut[-1] = (cut[-1][0], 1)
    return cut


def without_last(words):
    cut = list(words)
    cut[-1] = (cut[-1][0], 0)
    return cut


def with_length(packet_type, length, payload_words, rng):
    payload = [rng.getrandbits(64) for k in range(payload_words)]
    words = [(sm.header(packet_type, length), 0)] + [(word, 0) for word in payload]
    words[-1] = (words[-1][0], 1)
    return words


def filler(rng, count):
    words = [(rng.getrandbits(64), 0) for k in range(count)]
    words[-1] = (words[-1][0], 1)
    return words


def demap_with(tables, cells, **changes):
    """Beats of one segment under the given tables with some replaced."""
    other = tables.copy()
    for key, value in changes.items():
        setattr(other, key, value)
    return sm.Demapper(other).segment_beats(cells)


def require_different(name, beats, other, minimum=0.5):
    differing = sum(1 for x, y in zip(beats, other) if x != y)
    if differing < minimum * len(beats):
        raise SystemExit("%s: only %d beats tell the tables apart" % (name, differing))


# Cases

FAR = 17


def bucket(difference):
    return max(-FAR, min(FAR, difference))


def operand_cover(demapper, region, neighbour):
    return {(position, bucket(d)) for position, d in demapper.operands(region, neighbour)}


def candidate_rows(rng):
    """Scores of one region: per state either one class well ahead or all classes close."""
    spread = rng.choice([10, 20, 40, 80])
    rows = []
    for s in range(16):
        top = 100 + rng.randint(0, spread)
        if rng.random() < 0.5:
            row = [top - 30 - rng.randint(0, 40) for c in range(3)]
            row[rng.randrange(3)] = top
        else:
            row = [top - rng.randint(0, 24) for c in range(3)]
        rows.append(row + [rng.randint(0, 255)])
    return rows


def maxstar_tables(rng, regions, candidates=1200):
    """Prior and metric rows under which every max* meets every difference.

    Each prior row offsets the classes differently, so one region row gives
    other state differences under each neighbour state. Rows are picked in
    repeated covering rounds, so that both lanes meet every difference.
    """
    prior = [[40 + rng.randint(0, 24) for c in range(3)] + [rng.randint(0, 255)] for n in range(16)]
    prior[15] = [255] * 4

    # score every candidate under all sixteen prior rows
    tables = sm.Tables()
    tables.region = [0] * 256
    tables.prior = prior
    tables.metric = [candidate_rows(rng) for k in range(candidates)]
    tables.shift = 0
    demapper = sm.Demapper(tables)
    cover = [set().union(*(operand_cover(demapper, k, n) for n in range(16))) for k in range(candidates)]
    universe = set().union(*cover)

    # pick rows in covering rounds
    chosen = []
    left = set(universe)
    while len(chosen) < regions:
        if not left:
            left = set(universe)
        best = max((k for k in range(candidates) if k not in chosen), key=lambda k: len(cover[k] & left))
        chosen.append(best)
        left -= cover[best]
    return prior, [tables.metric[k] for k in chosen]


def workload():
    case = Case("workload", 1)
    rng = case.rng

    # extreme rows keep the top of the score range in use
    prior, rows = maxstar_tables(rng, 62)
    metric = [[[255] * 4 for s in range(16)], [[0] * 4 for s in range(16)]] + rows
    case.load_tables(prior=prior, metric=metric, shift=1)

    for k in range(8):
        case.segment()
    return case


def complement():
    case = Case("complement", 2)
    case.load_tables(shift=2)
    first = [case.segment() for k in range(2)]
    for cells in first:
        case.segment([cell ^ 0xFFFF for cell in cells])
    return case


def config():
    case = Case("config", 3)
    rng = case.rng
    case.load_tables(shift=0, pad=True)
    live = sm.run_stream(case.words).tables

    def check(name, cells, **old):
        require_different(name, sm.Demapper(live).segment_beats(cells), demap_with(live, cells, **old))

    def new_region():
        return sm.random_region(rng)

    case.segment()

    # region, prior, control in turn
    old = live
    case.add(sm.region_packet(new_region(), case.pad()))
    cells = case.segment()
    live = sm.run_stream(case.words).tables
    check("config region", cells, region=old.region)

    old = live
    case.add(sm.prior_packet(sm.random_prior(rng)))
    cells = case.segment()
    live = sm.run_stream(case.words).tables
    check("config prior", cells, prior=old.prior)

    # shift change between back-to-back segments
    old = live
    case.add(sm.control_packet(2, upper=rng.getrandbits(62)))
    cells = case.segment()
    live = sm.run_stream(case.words).tables
    check("config shift", cells, shift=old.shift)

    # two region packets in a row; the first is never used
    skipped = new_region()
    case.add(sm.region_packet(skipped, case.pad()))
    case.add(sm.region_packet(new_region(), case.pad()))
    cells = case.segment()
    live = sm.run_stream(case.words).tables
    check("config region pair", cells, region=skipped)

    old = live
    case.add(sm.prior_packet(sm.random_prior(rng)))
    cells = case.segment()
    live = sm.run_stream(case.words).tables
    check("config prior 2", cells, prior=old.prior)

    old = live
    case.add(sm.control_packet(1, upper=rng.getrandbits(62)))
    cells = case.segment()
    live = sm.run_stream(case.words).tables
    check("config shift 2", cells, shift=old.shift)

    # region, dropped segment, region
    skipped = new_region()
    case.add(sm.region_packet(skipped, case.pad()))
    case.add(truncate(sm.segment_packet(sm.random_cells(rng)), 511))
    case.add(sm.region_packet(new_region(), case.pad()))
    cells = case.segment()
    live = sm.run_stream(case.words).tables
    check("config region around drop", cells, region=skipped)

    case.add(sm.control_packet(3))
    case.segment()
    return case


def metric():
    case = Case("metric", 4)
    rng = case.rng
    case.load_tables(shift=1)
    first = sm.run_stream(case.words).tables
    case.segment()

    # good metric update
    case.add(sm.metric_packet(sm.random_metric(rng)))
    cells = case.segment()
    second = sm.run_stream(case.words).tables
    require_different("metric update", sm.Demapper(second).segment_beats(cells),
                      demap_with(second, cells, metric=first.metric))

    # metric packet cut by an early tlast
    cut = sm.random_metric(rng)
    case.add(truncate(sm.metric_packet(cut), 301))
    cells = case.segment()
    require_different("metric drop", sm.Demapper(second).segment_beats(cells),
                      demap_with(second, cells, metric=cut))
    return case


def malformed():
    case = Case("malformed", 5)
    rng = case.rng
    case.load_tables(shift=0, pad=True)
    case.segment()

    # unknown types
    case.add(with_length(0, 1, 1, rng))
    case.add(sm.control_packet(1))
    case.add(with_length(6, 8, 8, rng))
    case.add(sm.prior_packet(sm.random_prior(rng), reserved=(1 << 44) - 1))
    case.add(with_length(15, 512, 3, rng))
    case.segment()

    # wrong length for each type
    case.add(with_length(sm.SEGMENT, 511, 511, rng))
    case.add(sm.region_packet(sm.random_region(rng), case.pad()))
    case.add(with_length(sm.REGION, 31, 31, rng))
    case.add(sm.control_packet(2))
    case.add(with_length(sm.PRIOR, 9, 9, rng))
    case.segment()
    case.add(with_length(sm.METRIC, 513, 4, rng))
    case.add(sm.control_packet(3, upper=rng.getrandbits(62)))
    case.add(with_length(sm.CONTROL, 2, 2, rng))
    case.add(with_length(sm.CONTROL, 0, 1, rng))
    case.segment()

    # early tlast on the header
    case.add(truncate(sm.segment_packet(sm.random_cells(rng)), 0))
    case.segment()
    case.add(truncate(sm.region_packet(sm.random_region(rng)), 0))
    case.add(truncate(sm.control_packet(0), 0))
    case.add(sm.prior_packet(sm.random_prior(rng)))

    # early tlast in the payload
    case.add(truncate(sm.segment_packet(sm.random_cells(rng)), 100))
    case.add(sm.control_packet(1))
    case.add(truncate(sm.region_packet(sm.random_region(rng)), 6))
    case.add(truncate(sm.prior_packet(sm.random_prior(rng)), 1))
    case.add(truncate(sm.metric_packet(sm.random_metric(rng)), 511))
    case.add(sm.segment_packet(sm.random_cells(rng), reserved=rng.getrandbits(44)))

    # missing tlast; the next tlast word ends the dropped packet
    case.add(without_last(sm.control_packet(3)))
    case.add(filler(rng, 2))
    case.add(sm.region_packet(sm.random_region(rng), case.pad()))
    case.add(without_last(sm.region_packet(sm.random_region(rng))))
    case.add(filler(rng, 1))
    case.segment()
    case.add(without_last(sm.segment_packet(sm.random_cells(rng))))
    case.add(sm.control_packet(2))
    case.segment()
    return case


def reset():
    # Every configuration packet reloads the same tables, so a packet that
    # a reset cuts short leaves the expected beats unchanged.
    case = Case("reset", 6)
    region, prior, metric, shift = case.load_tables(shift=1)
    case.segment()
    case.add(sm.region_packet(region))
    case.segment()
    case.add(sm.prior_packet(prior))
    case.add(sm.control_packet(shift))
    case.segment()
    case.add(sm.metric_packet(metric))
    case.segment()
    case.add(sm.region_packet(region))
    case.add(sm.prior_packet(prior))
    case.add(sm.control_packet(shift))
    case.segment()
    case.segment()
    return case


# Output

def segment_flags(result):
    flags = []
    previous_end = None
    packets = {record.start: record for record in result.packets}
    for start, first_beat, tables in result.segments:
        gap = previous_end is None
        metric_before = False
        seen = set()
        if previous_end is not None:
            for record in result.packets:
                if not previous_end < record.start < start:
                    continue
                if record.dropped or record.type == sm.METRIC or record.type in seen:
                    gap = True
                seen.add(record.type)
                if record.type == sm.METRIC and not record.dropped:
                    metric_before = True
        flags.append((1 if gap else 0) | (2 if metric_before else 0))
        previous_end = packets[start].end
    return flags


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("// generated by tests/cases/gen_cases.py\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(case, directory):
    result = sm.run_stream(case.words)
    stream = [(last << 64) | data for data, last in case.words]

    info = [len(case.words), len(result.beats), result.errors, len(result.segments), len(result.packets)]
    for (start, first_beat, tables), flags in zip(result.segments, segment_flags(result)):
        info += [start, first_beat, flags]
    for record in result.packets:
        status = record.type | (0x10 if record.dropped else 0) | (0x20 if record.pulse else 0)
        info += [record.start, record.end, status]

    base = os.path.join(directory, case.name)
    write_hex(base + ".stream.hex", stream, 17)
    write_hex(base + ".llr.hex", result.beats, 11)
    write_hex(base + ".info.hex", info, 8)
    print("%-10s words %5d  beats %5d  segments %d  packets %2d  errors %d"
          % (case.name, len(case.words), len(result.beats), len(result.segments),
             len(result.packets), result.errors))
    return result


def check_workload(case, result):
    """Require full region, neighbour, LLR and max* difference coverage."""
    regions = set()
    neighbours = set()
    combinations = [set(), set()]
    for start, first_beat, tables in result.segments:
        demapper = sm.Demapper(tables)
        cells = sm.segment_cells([data for data, last in case.words[start + 1:start + 513]])
        for index, cell in enumerate(cells):
            region, neighbour = demapper.lookup(cell)
            regions.add(region)
            neighbours.add(neighbour)
            combinations[index % 2].add((region, neighbour))
    values = set()
    for beat in result.beats:
        values.update(sm.beat_llrs(beat))
    if len(regions) != 64 or len(neighbours) != 16 or values != set(range(-15, 16)):
        raise SystemExit("workload coverage: %d regions, %d neighbour states, %d LLR values"
                         % (len(regions), len(neighbours), len(values)))
    print("workload   coverage: 64 regions, 16 neighbour states, LLRs -15 to 15")

    # every max* of each lane meets every difference from -FAR to FAR
    demapper = sm.Demapper(result.segments[0][2])
    positions = {position for position, d in demapper.operands(0, 0)}
    wanted = {(position, d) for position in positions for d in range(-FAR, FAR + 1)}
    for lane in range(2):
        seen = set().union(*(operand_cover(demapper, r, n) for r, n in combinations[lane]))
        missing = sorted(wanted - seen)
        if missing:
            raise SystemExit("workload max* coverage, lane %d: %d of %d operator differences missing, first %s"
                             % (lane, len(missing), len(wanted), missing[0]))
    print("workload   max* coverage: %d operators, differences -%d to %d in both lanes" % (len(positions), FAR, FAR))


def generate(directory):
    # write the cases for the default NUM_CLASSES
    for build in (workload, complement, config, metric, malformed, reset):
        case = build()
        result = write_case(case, directory)
        if case.name == "workload":
            check_workload(case, result)
            work = case

    # add the four-class workload beats
    result = sm.run_stream(work.words, num_classes=4)
    write_hex(os.path.join(directory, "workload_c4.llr.hex"), result.beats, 11)
    print("workload_c4 beats %d" % len(result.beats))


def check():
    """Regenerate into a scratch folder and compare with the committed files."""
    with tempfile.TemporaryDirectory() as directory:
        generate(directory)
        names = sorted(name for name in os.listdir(directory) if name.endswith(".hex"))
        committed = sorted(name for name in os.listdir(HERE) if name.endswith(".hex"))
        match, mismatch, errors = filecmp.cmpfiles(directory, HERE, names, shallow=False)
    stale = mismatch + errors + sorted(set(committed) - set(names))
    if not names or stale:
        print("gen_cases: FAIL, stale or missing vectors: %s" % " ".join(stale))
        return 1
    print("gen_cases: PASS, %d vector files match the model" % len(match))
    return 0


def main():
    if sys.argv[1:] == ["--check"]:
        return check()
    directory = sys.argv[1] if len(sys.argv) > 1 else HERE
    os.makedirs(directory, exist_ok=True)
    generate(directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
