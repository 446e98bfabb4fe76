#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_workload.py   Scan pattern windows and pad vectors for test power
# ----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

# Vector line, most significant field first
PORT_FIELDS = ("rst_n", "scan_en", "test_mode", "link_clk", "spi_sclk",
               "link_ctrl", "link_valid", "spi_cs_n", "spi_mosi") + \
              tuple(f"link_data[{bit}]" for bit in range(15, -1, -1))
CHAINS = 8
SCAN_IN = [f"link_data[{chain}]" for chain in range(CHAINS)]
SCAN_OUT = [f"pnl_data[{chain}]" for chain in range(CHAINS)]

SHIFT, WAIT, PULSE, END = 0, 1, 2, 3
MARKS = {"shift_from": 1, "shift_to": 2, "capture_from": 3, "capture_to": 4}
POWER_UP_CYCLES = 30


class PatternError(Exception):
    pass


# ============================================================================
# Pattern file
# ============================================================================

class Pattern:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.load = {}
        self.unload = {}
        self.inputs = None
        self.scan_en = None
        self.pulses = None


class PatternFile:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.constants = {}
        self.inputs = []
        self.outputs = []
        self.chains = {}
        self.cells = {}
        self.patterns = []
        self.read()

    def read(self):
        pattern = None
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                try:
                    pattern = self.take(words, pattern)
                except (PatternError, ValueError, IndexError) as error:
                    raise PatternError(f"{self.path} line {number}: {error}: {line.strip()[:80]}")
        if pattern is not None:
            raise PatternError(f"{self.path}: pattern {pattern.number} has no end")
        if not self.patterns:
            raise PatternError(f"{self.path}: no pattern")

    def take(self, words, pattern):
        key = words[0]
        if key in ("patterns", "netlist", "model", "shift_period_ns", "capture_period_ns"):
            if self.patterns or pattern is not None:
                raise PatternError("header line after the first pattern")
            self.header[key] = words[1:]
        elif key == "constant":
            self.constants[words[1]] = int(words[2])
        elif key == "input":
            self.inputs = words[1:]
        elif key == "output":
            self.outputs = words[1:]
        elif key == "chain":
            chain, length = int(words[1]), int(words[2])
            if words[3] != SCAN_IN[chain] or words[4] != SCAN_OUT[chain]:
                raise PatternError(f"chain {chain} is not {SCAN_IN[chain]} to {SCAN_OUT[chain]}")
            self.chains[chain] = length
            self.cells[chain] = np.zeros(length, dtype=np.uint8)
        elif key == "cell":
            self.cells[int(words[1])][int(words[2])] = int(words[4])
        elif key == "pattern":
            if pattern is not None:
                raise PatternError("pattern inside a pattern")
            return Pattern(int(words[1]), words[2])
        elif key in ("load", "unload"):
            chain, bits = int(words[1]), words[2]
            if len(bits) != self.chains[chain]:
                raise PatternError(f"{key} of chain {chain} has {len(bits)} bits, not {self.chains[chain]}")
            getattr(pattern, key)[chain] = bits
        elif key == "in":
            if len(words[1]) != len(self.inputs):
                raise PatternError(f"{len(words[1])} input bits for {len(self.inputs)} inputs")
            pattern.inputs = words[1]
        elif key == "out":
            if "1" in words[1] or "0" in words[1]:
                raise PatternError("strobed outputs are not replayed")
        elif key == "scan_en":
            pattern.scan_en = int(words[1])
        elif key == "pulses":
            pattern.pulses = int(words[1])
        elif key == "end":
            for chain in self.chains:
                if chain not in pattern.load or chain not in pattern.unload:
                    raise PatternError(f"pattern {pattern.number} lacks chain {chain}")
            if pattern.inputs is None or pattern.scan_en is None or pattern.pulses is None:
                raise PatternError(f"pattern {pattern.number} is incomplete")
            if pattern.number != len(self.patterns):
                raise PatternError(f"pattern {pattern.number} out of order")
            self.patterns.append(pattern)
            return None
        else:
            raise PatternError(f"unknown line {key}")
        return pattern

    def check(self):
        for key in ("patterns", "model", "shift_period_ns", "capture_period_ns"):
            if key not in self.header:
                raise PatternError(f"{self.path}: no {key} line")
        if sorted(self.chains) != list(range(CHAINS)):
            raise PatternError(f"{self.path}: chains {sorted(self.chains)}, not 0 to {CHAINS - 1}")
        for port in list(self.constants) + self.inputs:
            if port not in PORT_FIELDS:
                raise PatternError(f"{self.path}: port {port} is not a pad of the vector file")

    @property
    def longest(self):
        return max(self.chains.values())


# ============================================================================
# Transition counts
# ============================================================================

def bits(text):
    """0 and 1 as 0.0 and 1.0, X as 0.5."""
    array = np.frombuffer(text.encode(), dtype=np.uint8)
    return np.where(array == ord("1"), 1.0, np.where(array == ord("0"), 0.0, 0.5))


def shift_weights(length, longest):
    # Pair (j, j + 1) of the tape passes a cell boundary once for every
    # shift t with -t <= j <= length - 1 - t
    j = np.arange(-longest, length - 1)
    upper = np.minimum(longest, length - 1 - j)
    lower = np.maximum(1, -j)
    return np.maximum(upper - lower + 1, 0).astype(float)


def differ(first, second):
    # Known bits differ as 0 or 1; a bit that is X on either side counts half
    unknown = (first == 0.5) | (second == 0.5)
    return np.where(unknown, 0.5, np.abs(first - second))


def shift_transitions(patterns, previous, current):
    """Cell transitions while previous's capture is unloaded and current loads."""
    total = 0.0
    longest = patterns.longest
    for chain, length in patterns.chains.items():
        invert = patterns.cells[chain].astype(float)
        load = np.abs(bits(current.load[chain]) - invert)
        captured = np.abs(bits(previous.unload[chain]) - invert)
        captured[captured > 1.0] = 0.5
        load[load > 1.0] = 0.5
        tape = np.concatenate([load, np.full(longest - length, load[-1]), captured])
        total += float(np.dot(differ(tape[:-1], tape[1:]), shift_weights(length, longest)))
    return total


def capture_toggles(patterns, pattern):
    """Cells whose unload differs from their load; a lower bound on launch and capture toggles."""
    return sum(float(np.sum(differ(bits(pattern.load[chain]), bits(pattern.unload[chain]))))
               for chain in patterns.chains)


def choose(patterns):
    shifts = [(shift_transitions(patterns, patterns.patterns[n - 1], patterns.patterns[n]), n)
              for n in range(1, len(patterns.patterns))]
    captures = [(capture_toggles(patterns, pattern), pattern.number) for pattern in patterns.patterns
                if pattern.kind != "chain" and pattern.pulses == 2 and pattern.scan_en == 0]
    if not shifts or not captures:
        raise PatternError(f"{patterns.path}: no shift between two patterns, or no two-pulse capture pattern")
    return max(shifts), max(captures), shifts, captures


# ============================================================================
# Pad vectors
# ============================================================================

class Vectors:
    def __init__(self, patterns):
        self.patterns = patterns
        self.lines = []
        self.pads = {port: 0 for port in PORT_FIELDS}
        self.pads.update(patterns.constants)
        self.compared = 0

    def cycle(self, kind, mark=0, expect=None):
        expect = expect or {}
        value = (kind << 3) | mark
        for port in PORT_FIELDS:
            value = (value << 1) | self.pads[port]
        expected = sum(bit << chain for chain, bit in expect.items())
        mask = sum(1 << chain for chain in expect)
        self.compared += len(expect)
        value = (value << 16) | (expected << 8) | mask
        self.lines.append(value)

    def hold_inputs(self, pattern, scan_ports):
        for port, bit in zip(self.patterns.inputs, pattern.inputs):
            if port not in scan_ports and port != "rst_n":
                self.pads[port] = int(bit)

    def shift(self, loading, unloading, marks=(0, 0)):
        longest = self.patterns.longest
        for cycle in range(longest):
            expect = {}
            for chain, length in self.patterns.chains.items():
                invert = self.patterns.cells[chain]
                if loading is not None:
                    position = min(longest - 1 - cycle, length - 1)
                    self.pads[SCAN_IN[chain]] = int(loading.load[chain][position]) ^ int(invert[position])
                else:
                    self.pads[SCAN_IN[chain]] = 0
                if unloading is not None and cycle < length:
                    position = length - 1 - cycle
                    bit = unloading.unload[chain][position]
                    if bit in "01":
                        expect[chain] = int(bit) ^ int(invert[position])
            mark = marks[0] if cycle == 0 else marks[1] if cycle == longest - 1 else 0
            self.cycle(SHIFT, mark, expect)

    def capture(self, pattern, marks=(0, 0)):
        for port, bit in zip(self.patterns.inputs, pattern.inputs):
            self.pads[port] = int(bit)
        self.pads["scan_en"] = pattern.scan_en
        self.cycle(WAIT)
        for pulse in range(pattern.pulses):
            mark = marks[0] if pulse == 0 else 0
            mark = marks[1] if pulse == pattern.pulses - 1 and marks[1] else mark
            self.cycle(PULSE, mark)
        self.pads["rst_n"] = 1
        self.pads["scan_en"] = 0
        self.cycle(WAIT)
        self.pads["scan_en"] = 1


def build_vectors(patterns, numbers, shift_target, capture_target):
    vectors = Vectors(patterns)

    # Power-up with the reset low, then the reset released with no clock
    vectors.pads["rst_n"] = 0
    vectors.pads["scan_en"] = 0
    for cycle in range(POWER_UP_CYCLES):
        vectors.cycle(WAIT)
    vectors.pads["rst_n"] = 1
    vectors.cycle(WAIT)
    vectors.pads["scan_en"] = 1
    vectors.cycle(WAIT)

    # Each load overlaps the previous pattern's unload
    previous = None
    for number in numbers:
        pattern = patterns.patterns[number]
        vectors.hold_inputs(pattern, SCAN_IN)
        marks = (MARKS["shift_from"], MARKS["shift_to"]) if number == shift_target else (0, 0)
        vectors.shift(pattern, previous, marks)
        marks = (MARKS["capture_from"], MARKS["capture_to"]) if number == capture_target else (0, 0)
        vectors.capture(pattern, marks)
        previous = pattern
    vectors.shift(None, previous)
    vectors.pads["scan_en"] = 0
    vectors.cycle(WAIT)
    vectors.cycle(END)
    return vectors


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--choice", required=True, help="window choice report to write")
    parser.add_argument("--vectors", help="pad vector file to write")
    args = parser.parse_args()

    try:
        patterns = PatternFile(args.patterns)
        patterns.check()
        if patterns.header["model"] != ["transition"]:
            raise PatternError(f"{args.patterns}: model {patterns.header['model']}, not transition")
        (shift_count, shift_target), (capture_count, capture_target), shifts, captures = choose(patterns)
    except (OSError, PatternError) as error:
        print(f"scan_workload: FAIL {error}")
        return 1

    numbers = sorted({shift_target - 1, shift_target, capture_target})
    with open(args.choice, "w") as file:
        file.write(f"# Window choice on {args.patterns}, generated by scripts/scan_workload.py\n")
        file.write(f"patterns {len(patterns.patterns)} chains {len(patterns.chains)} longest {patterns.longest}\n")
        file.write(f"shift {shift_target} transitions {shift_count:.1f} unloads {shift_target - 1}\n")
        file.write(f"capture {capture_target} toggles {capture_count:.1f} kind {patterns.patterns[capture_target].kind}\n")
        file.write(f"replay {' '.join(str(number) for number in numbers)}\n")
        for label, table in (("shift", shifts), ("capture", captures)):
            ranked = sorted(table, reverse=True)
            values = np.array([count for count, _ in table])
            file.write(f"{label}_mean {values.mean():.1f} {label}_median {np.median(values):.1f}\n")
            for count, number in ranked[:5]:
                file.write(f"{label}_rank {number} {count:.1f}\n")

    if args.vectors:
        vectors = build_vectors(patterns, numbers, shift_target, capture_target)
        width = 2 + 3 + len(PORT_FIELDS) + 16
        with open(args.vectors, "w") as file:
            file.write(f"// Pad vectors of patterns {' '.join(map(str, numbers))} of {args.patterns}, "
                       f"generated by scripts/scan_workload.py\n")
            for value in vectors.lines:
                file.write(f"{value:0{width}b}\n")
        print(f"scan_workload: {len(vectors.lines)} cycles, {vectors.compared} scan bits compared, "
              f"patterns {' '.join(map(str, numbers))} to {args.vectors}")
    print(f"scan_workload: shift window at pattern {shift_target} ({shift_count:.1f} transitions), "
          f"capture window at pattern {capture_target} ({capture_count:.1f} toggles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
