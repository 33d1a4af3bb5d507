#!/usr/bin/env python3
"""Lane unit test against a reference of the LLR arithmetic."""

import argparse
import pathlib
import random
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
LATENCY = 8
RTL_FILES = [
    "scone_clock_gate.sv",
    "scone_maxstar.sv",
    "scone_maxstar_level.sv",
    "scone_class_lse.sv",
    "scone_state_lse.sv",
    "scone_metric_ram.sv",
    "scone_lane.sv",
]


# Reference arithmetic

def gray(state):
    return state ^ (state >> 1)


def correction(distance):
    if distance == 0:
        return 3
    if distance <= 3:
        return 2
    if distance <= 8:
        return 1
    return 0


def maxstar(u, v):
    return max(u, v) + correction(abs(u - v))


def tree(values):
    return maxstar(maxstar(maxstar(values[0], values[1]), maxstar(values[2], values[3])),
                   maxstar(maxstar(values[4], values[5]), maxstar(values[6], values[7])))


def reference_llr(row, prior, shift, num_classes):
    """Return the 20-bit LLR word of one cell."""
    state_metric = []
    for state in range(16):
        x = [row[state][c] + prior[c] for c in range(num_classes)]
        if num_classes == 4:
            state_metric.append(maxstar(maxstar(x[0], x[1]), maxstar(x[2], x[3])))
        else:
            state_metric.append(maxstar(maxstar(x[0], x[1]), x[2]))
    word = 0
    for page in range(4):
        zero_side = [state_metric[s] for s in range(16) if not (gray(s) >> page) & 1]
        one_side = [state_metric[s] for s in range(16) if (gray(s) >> page) & 1]
        a, b = tree(zero_side), tree(one_side)
        assert max(a, b) <= 525, "value above the bound of 525"
        llr = max(-15, min(15, (a - b) >> shift))
        word |= (llr & 0x1F) << (5 * page)
    return word


# Stimulus

def random_table(rng):
    table = []
    for region in range(64):
        kind = region % 4
        if region == 0:
            row = [[255] * 4 for _ in range(16)]
        elif region == 1:
            row = [[0] * 4 for _ in range(16)]
        elif kind == 0:
            row = [[rng.randrange(256) for _ in range(4)] for _ in range(16)]
        else:
            # Keep scores close, so that every correction step is reached
            base = rng.randrange(200)
            spread = [3, 10, 24][kind - 1]
            row = [[base + rng.randrange(spread) for _ in range(4)] for _ in range(16)]
        table.append(row)
    return table


def random_prior(rng):
    if rng.random() < 0.1:
        return [255] * 4
    if rng.random() < 0.5:
        base = rng.randrange(240)
        return [base + rng.randrange(12) for _ in range(4)]
    return [rng.randrange(256) for _ in range(4)]


class Stimulus:
    def __init__(self):
        self.lines = []
        self.cells = []

    def add(self, reset=0, write=None, cell=None):
        fields = dict(reset=reset, write_enable=0, valid=0, last=0, shift=0, region=0,
                      address=0, prior=0, data=0)
        if write is not None:
            address, row = write
            data = 0
            for state in range(16):
                for c in range(4):
                    data |= row[state][c] << (32 * state + 8 * c)
            fields.update(write_enable=1, address=address, data=data)
        if cell is not None:
            region, prior, shift, last = cell
            packed_prior = sum(p << (8 * c) for c, p in enumerate(prior))
            fields.update(valid=1, region=region, prior=packed_prior, shift=shift, last=last)
            self.cells.append((len(self.lines), cell))
        line = (fields["reset"] << 561 | fields["write_enable"] << 560 | fields["valid"] << 559
                | fields["last"] << 558 | fields["shift"] << 556 | fields["region"] << 550
                | fields["address"] << 544 | fields["prior"] << 512 | fields["data"])
        self.lines.append(line)

    def idle(self, count):
        for _ in range(count):
            self.add()

    def load(self, table):
        # The copy waits for an empty pipeline up to stage 3
        self.idle(4)
        for address, row in enumerate(table):
            self.add(write=(address, row))

    def burst(self, rng, count, density):
        for _ in range(count):
            if rng.random() < density:
                cell = (rng.randrange(64), random_prior(rng), rng.randrange(4),
                        int(rng.random() < 0.05))
                self.add(cell=cell)
            else:
                self.add()


def build_stimulus(seed):
    rng = random.Random(seed)
    stimulus = Stimulus()
    first = random_table(rng)
    second = random_table(rng)
    stimulus.add(reset=1)
    stimulus.add(reset=1)
    stimulus.idle(2)

    stimulus.load(first)
    stimulus.burst(rng, 1500, 1.0)
    stimulus.burst(rng, 800, 0.6)

    # Reset in mid-traffic
    stimulus.burst(rng, 20, 1.0)
    stimulus.add(reset=1)
    stimulus.add(reset=1)
    stimulus.burst(rng, 40, 1.0)

    stimulus.load(second)
    stimulus.burst(rng, 1200, 0.9)
    stimulus.idle(LATENCY + 4)
    tables = (first, second, len(first) + 4 + 4 + 1500 + 800 + 20 + 2 + 40)
    return stimulus, tables


def expected_beats(stimulus, tables, num_classes):
    first, second, switch_line = tables
    resets = [line >> 561 & 1 for line in stimulus.lines]
    beats = []
    for line, (region, prior, shift, last) in stimulus.cells:
        # A reset sampled while the cell is in stages 3 to 10 drops it
        if any(resets[line:line + LATENCY]):
            continue
        table = first if line < switch_line else second
        beats.append((line + LATENCY, reference_llr(table[region], prior, shift, num_classes), last))
    return beats


# Run

def run(num_classes, rtl_dir, work, seed):
    stimulus, tables = build_stimulus(seed)
    stimulus_file = work / f"stimulus_{num_classes}.hex"
    output_file = work / f"beats_{num_classes}.txt"
    stimulus_file.write_text("".join(f"{line:0141x}\n" for line in stimulus.lines))
    output_file.unlink(missing_ok=True)
    expected = expected_beats(stimulus, tables, num_classes)
    print(f"lane test: NUM_CLASSES {num_classes}, {len(stimulus.lines)} cycles, "
          f"{len(stimulus.cells)} cells, {len(expected)} beats expected", flush=True)

    binary = work / f"lane_tb_{num_classes}.vvp"
    sources = [str(rtl_dir / name) for name in RTL_FILES]
    sources += [str(REPO / "tb/models/fakeram7_64x256.v"), str(HERE / "icg_model.v"),
                str(HERE / "lane_tb.sv")]
    compile_command = ["iverilog", "-g2012", "-o", str(binary),
                       f"-Plane_tb.NUM_CLASSES={num_classes}",
                       f"-Plane_tb.CYCLES={len(stimulus.lines)}", *sources]
    subprocess.run(compile_command, check=True)
    result = subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus_file}",
                             f"+output={output_file}"], text=True, capture_output=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "lane_tb: done" not in result.stdout:
        sys.stdout.write(result.stderr)
        print("lane test: simulation did not finish")
        return False
    if "Assertion" in result.stdout + result.stderr or "ERROR" in result.stdout + result.stderr:
        sys.stdout.write(result.stderr)
        print("lane test: an assertion failed")
        return False

    observed = []
    for text in output_file.read_text().splitlines():
        fields = text.split()
        if len(fields) != 3:
            print(f"lane test: bad beat line '{text}'")
            return False
        try:
            observed.append((int(fields[0]), int(fields[1], 16), int(fields[2])))
        except ValueError:
            print(f"lane test: unreadable beat line '{text}'")
            return False

    errors = 0
    for index in range(max(len(expected), len(observed))):
        want = expected[index] if index < len(expected) else None
        got = observed[index] if index < len(observed) else None
        if want != got:
            errors += 1
            if errors <= 5:
                print(f"lane test: beat {index}: expected {format_beat(want)}, got {format_beat(got)}")
    print(f"lane test: NUM_CLASSES {num_classes}: {len(observed)} beats, {errors} mismatches")
    return errors == 0 and len(expected) > 0


def format_beat(beat):
    if beat is None:
        return "nothing"
    cycle, word, last = beat
    return f"cycle {cycle} llr {word:05x} last {last}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", type=int, nargs="+", default=[4, 3], choices=[3, 4])
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=REPO / "rtl")
    parser.add_argument("--work", type=pathlib.Path, default=REPO / "build/lane/unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    passed = all([run(n, args.rtl_dir.resolve(), args.work, args.seed) for n in args.classes])
    print("lane test: PASS" if passed else "lane test: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
