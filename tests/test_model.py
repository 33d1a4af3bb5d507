#!/usr/bin/env python3
# Reference model self-test

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import scone_model as sm  # noqa: E402


def cell_code(hard=0, soft_a=0, soft_b=0, neighbour=0):
    return hard | (soft_a << 4) | (soft_b << 8) | (neighbour << 12)


def flat_tables(shift):
    """Region table to region 7, zero priors, zero scores but state 1 at 40."""
    tables = sm.Tables()
    tables.region = [7] * 256
    tables.prior = [[0] * 4 for n in range(16)]
    tables.metric = [[[0] * 4 for s in range(16)] for r in range(64)]
    tables.metric[7][1] = [40] * 4
    tables.shift = shift
    return tables


def test_correction():
    expected = {0: 3, 1: 2, 3: 2, 4: 1, 8: 1, 9: 0, 300: 0}
    for distance, value in expected.items():
        assert sm.correction(distance) == value, distance
    assert sm.max_star(10, 10) == 13
    assert sm.max_star(10, 7) == 12
    assert sm.max_star(7, 12) == 13
    assert sm.max_star(0, 9) == 9


def test_gray():
    assert sm.gray_decode(0b0000) == 0
    assert sm.gray_decode(0b0110) == 4
    assert sm.gray_decode(0b1000) == 15
    assert sm.gray_decode(0b0111) == 5
    for state in range(16):
        assert sm.gray_decode(sm.gray_encode(state)) == state


def test_shift_and_saturation():
    assert sm.scale_llr(12, 2) == 3
    assert sm.scale_llr(-13, 2) == -4
    assert sm.scale_llr(-1, 3) == -1
    assert sm.scale_llr(15, 0) == 15
    assert sm.scale_llr(16, 0) == 15
    assert sm.scale_llr(-16, 0) == -15
    assert sm.scale_llr(-61, 2) == -15
    assert sm.scale_llr(63, 2) == 15


def test_region_index():
    # s = 0: both bounding pages are page 0
    assert (sm.lower_page(0), sm.upper_page(0)) == (0, 0)
    assert sm.cell_index(cell_code(hard=0, soft_b=0b0001))[0] == 10

    # s = 5: below page 0, above page 1
    assert (sm.lower_page(5), sm.upper_page(5)) == (0, 1)
    assert sm.cell_index(cell_code(hard=0b0111, soft_a=0b0001, soft_b=0b0011))[0] == 91

    # s = 15: page 0 on both sides
    assert (sm.lower_page(15), sm.upper_page(15)) == (0, 0)
    assert sm.cell_index(cell_code(hard=0b1000, soft_a=0b1111))[0] == 245

    # neighbour state from the top four planes
    assert sm.cell_index(cell_code(neighbour=0b1000))[1] == 15


def test_state_metric():
    tables = flat_tables(0)
    assert sm.Demapper(tables, 4).state_metric([0, 0, 0, 0]) == 6
    assert sm.Demapper(tables, 3).state_metric([0, 0, 0, 99]) == 5
    assert sm.Demapper(tables, 4).state_metric([40, 40, 40, 40]) == 46


def test_cell_llr():
    # State 1 has code 0001, so it is on the bit-1 side of page 0 only.
    # With three classes L[1] = 45 and every other L = 5, which gives
    # A - B = -31 for page 0 and +31 for pages 1 to 3. Four classes add one
    # to every L and give the same LLRs.
    cell = cell_code(hard=0b0001)
    assert sm.Demapper(flat_tables(0)).cell_llrs(cell) == [-15, 15, 15, 15]
    assert sm.Demapper(flat_tables(2)).cell_llrs(cell) == [-8, 7, 7, 7]
    assert sm.Demapper(flat_tables(3)).cell_llrs(cell) == [-4, 3, 3, 3]
    assert sm.Demapper(flat_tables(2), 4).cell_llrs(cell) == [-8, 7, 7, 7]

    # page p at bits 5p+4:5p as 5-bit two's complement
    assert sm.Demapper(flat_tables(2)).cell_field(cell) == 0x18 | (7 << 5) | (7 << 10) | (7 << 15)


def test_packing():
    rng = random.Random(7)
    cells = sm.random_cells(rng)
    payload = sm.segment_payload(cells)
    assert sm.segment_cells(payload) == cells

    # cell 64w + i of plane j sits in bit i of payload word 32j + w
    cells = [0] * 2048
    cells[64 * 3 + 5] = 1 << 9
    assert sm.segment_payload(cells)[32 * 9 + 3] == 1 << 5

    region = sm.random_region(rng)
    pad = [3] * 256
    assert sm.region_table(sm.region_payload(region, pad)) == region
    assert sm.region_payload([1] + [0] * 255, pad)[0] == 0xC0C0C0C0C0C0C0C1

    prior = sm.random_prior(rng)
    assert sm.prior_table(sm.prior_payload(prior)) == prior
    prior = [[0] * 4 for n in range(16)]
    prior[3][2] = 0xAB
    assert sm.prior_payload(prior)[1] == 0xAB << 48

    metric = sm.random_metric(rng)
    assert sm.metric_table(sm.metric_payload(metric)) == metric
    metric = [[[0] * 4 for s in range(16)] for r in range(64)]
    metric[2][5][1] = 0x5A
    assert sm.metric_payload(metric)[8 * 2 + 2] == 0x5A << 40

    assert sm.header(sm.SEGMENT, 512) == 0x1000000000000200
    assert sm.control_packet(3, upper=1) == [(0x5000000000000001, 0), (7, 1)]


def base_stream(rng, shift=1):
    region = sm.random_region(rng)
    prior = sm.random_prior(rng)
    metric = sm.random_metric(rng)
    words = sm.region_packet(region) + sm.prior_packet(prior)
    words += sm.metric_packet(metric) + sm.control_packet(shift)
    return words


def drop_case(bad, pulses=1):
    """A dropped packet between two identical segments changes nothing."""
    rng = random.Random(11)
    cells = sm.random_cells(rng)
    words = base_stream(rng) + sm.segment_packet(cells) + bad + sm.segment_packet(cells)
    result = sm.run_stream(words)
    assert result.errors == pulses
    assert len(result.segments) == 2
    assert result.beats[:1024] == result.beats[1024:]
    return result


def test_drop_rules():
    rng = random.Random(12)
    control = sm.control_packet(3)

    # unknown type and wrong lengths
    drop_case([(0x6000000000000001, 0), (3, 1)])
    drop_case([(0x0000000000000001, 0), (3, 1)])
    drop_case([(0x5000000000000002, 0), (3, 0), (3, 1)])
    drop_case([(0x2000000000000021, 0)] + [(0, 0)] * 32 + [(0, 1)])
    drop_case(sm.packet(sm.PRIOR, [rng.getrandbits(64) for k in range(9)]))

    # early tlast in the header and in the payload
    drop_case([(control[0][0], 1)])
    region = sm.region_packet(sm.random_region(rng))
    drop_case(region[:6] + [(region[6][0], 1)])
    metric = sm.metric_packet(sm.random_metric(rng))
    result = drop_case(metric[:511] + [(metric[511][0], 1)])
    assert result.packets[-2].fault_word == result.packets[-2].end

    # missing tlast consumes through the next tlast word, packets included
    result = drop_case([control[0], (control[1][0], 0)] + sm.control_packet(0))
    record = result.packets[-2]
    assert record.end - record.fault_word == 2


def test_ignored_bits():
    rng = random.Random(13)
    cells = sm.random_cells(rng)
    region = sm.random_region(rng)
    prior = sm.random_prior(rng)
    metric = sm.random_metric(rng)

    # reserved header bits, region bits 7:6 and control bits 63:2 set
    clean = sm.region_packet(region) + sm.prior_packet(prior) + sm.metric_packet(metric)
    clean += sm.control_packet(2) + sm.segment_packet(cells)
    reserved = (1 << 44) - 1
    noisy = sm.region_packet(region, [3] * 256, reserved) + sm.prior_packet(prior, reserved)
    noisy += sm.metric_packet(metric, reserved) + sm.control_packet(2, (1 << 62) - 1, reserved)
    noisy += sm.segment_packet(cells, reserved)
    assert sm.run_stream(noisy).errors == 0
    assert sm.run_stream(noisy).beats == sm.run_stream(clean).beats


def test_table_order():
    rng = random.Random(14)
    cells = sm.random_cells(rng)
    words = base_stream(rng, shift=0) + sm.segment_packet(cells) + sm.control_packet(3)
    words += sm.segment_packet(cells)
    result = sm.run_stream(words)
    assert [tables.shift for start, beat, tables in result.segments] == [0, 3]

    # the same cells decode with the shift loaded before each header
    demapper = sm.Demapper(result.segments[0][2])
    for m in (0, 1, 517, 1023):
        for half in range(2):
            differences = demapper.differences(*demapper.lookup(cells[2 * m + half]))
            first = sm.beat_llrs(result.beats[m])[4 * half:4 * half + 4]
            second = sm.beat_llrs(result.beats[1024 + m])[4 * half:4 * half + 4]
            assert first == [sm.scale_llr(d, 0) for d in differences]
            assert second == [sm.scale_llr(d, 3) for d in differences]
    assert result.beats[1023] >> 40 == 1 and result.beats[1022] >> 40 == 0


def test_operands():
    # count two class max* per state and seven per side of each page
    demapper = sm.Demapper(flat_tables(0))
    record = demapper.operands(7, 0)
    assert len(record) == 2 * 16 + 8 * 7
    assert record[:2] == [(("class", 0, 0), 0), (("class", 0, 2), 3)]
    assert (("class", 1, 2), 3) in record
    assert (("state", (0,), (3,)), 0) in record
    assert (("state", (1,), (2,)), 40) in record
    assert len(sm.Demapper(flat_tables(0), 4).operands(7, 0)) == 3 * 16 + 8 * 7


def test_vectors_current():
    """The committed vectors match a fresh run of the generator."""
    run = subprocess.run([sys.executable, os.path.join(HERE, "cases", "gen_cases.py"), "--check"],
                         stdout=subprocess.PIPE, universal_newlines=True)
    assert run.returncode == 0, run.stdout.strip().splitlines()[-1:]


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("pass  %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %r" % (name, error))
    print("%d of %d model tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
