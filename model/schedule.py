#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

from polar import code_construction

WORD_LLRS = 16
RATE0_SIZE = 16


@dataclass
class Timing:
    pe: int = 8
    rate0: bool = True
    read_latency: int = 1
    select_cycles: int = 2
    rate0_cycles: int = 2
    choice_cycles: int = 2
    history_latency: int = 2
    output_latency: int = 2


@dataclass
class Breakdown:
    parts: dict = field(default_factory=dict)

    def add(self, name, cycles):
        self.parts[name] = self.parts.get(name, 0) + cycles

    @property
    def total(self):
        return sum(self.parts.values())


def polar_cycles(flags, pc, k, payload_bits, timing):
    """Cycles from the decoder start on a full channel buffer to the status beat, tready high."""
    size = len(flags)
    stages = size.bit_length() - 1
    pc = set(pc)
    result = Breakdown()
    sram_min = 2 * timing.pe

    def node(stage, first, input_in_sram):
        if timing.rate0 and stage == 4 and all(flags[first:first + RATE0_SIZE]):
            result.add("rate-0 nodes", timing.rate0_cycles)
            result.add("node start-up", timing.read_latency)
            return
        if stage == 0:
            if not flags[first] and first not in pc:
                result.add("survivor selection", timing.select_cycles)
            return
        outputs = 1 << (stage - 1)
        for _ in ("f", "g"):
            compute = -(-outputs // timing.pe)
            if stage == stages:
                result.add("root stage", compute)
                result.add("node start-up", timing.read_latency)
            elif outputs >= sram_min:
                accesses = -(-2 * outputs // WORD_LLRS) + -(-outputs // WORD_LLRS)
                result.add("SRAM stages", max(accesses, compute))
                result.add("node start-up", timing.read_latency)
            else:
                result.add("register stages", compute)
        if input_in_sram and stage != stages and outputs < sram_min:
            result.add("node start-up", timing.read_latency)
        below_in_sram = outputs >= sram_min
        node(stage - 1, first, below_in_sram)
        node(stage - 1, first + outputs, below_in_sram)

    node(stages, 0, True)
    result.add("path choice", timing.choice_cycles)
    result.add("traceback", -(-k // 4) + timing.history_latency)
    result.add("output beats", -(-payload_bits // 32) + 1 + timing.output_latency)
    return result


def rm_cycles(k, fht_stages=5, search_cycles=4, output_latency=2):
    """One 32-point transform per mask per cycle, pipelined, then the search and two beats."""
    masks = 1 << (k - 6) if k > 6 else 1
    return masks + fht_stages + search_cycles + 2 + output_latency


def rate0_count(flags):
    return sum(1 for m in range(0, len(flags), RATE0_SIZE) if all(flags[m:m + RATE0_SIZE]))


def main():
    parser = argparse.ArgumentParser(description="Cycle counts of the decoder schedule.")
    parser.add_argument("--a", type=int, default=500)
    parser.add_argument("--e", type=int, default=768)
    parser.add_argument("--log2n", type=int, default=10)
    args = parser.parse_args()

    length = 6 if args.a <= 19 else 11
    k = args.a + length
    size = 1 << args.log2n
    flags, pc = code_construction(k, args.e, size, args.a)
    print(f"N={size} A={args.a} K={k} E={args.e} rate-0 nodes {rate0_count(flags)} of {size // RATE0_SIZE}")
    for pe in (8, 4):
        for rate0 in (False, True):
            timing = Timing(pe=pe, rate0=rate0)
            breakdown = polar_cycles(flags, pc, k, args.a, timing)
            label = "with" if rate0 else "without"
            parts = ", ".join(f"{name} {cycles}" for name, cycles in breakdown.parts.items())
            print(f"POLAR_PE={pe} {label} rate-0 nodes: polar1024_cycles {breakdown.total} ({parts})")
    for k_rm in (3, 6, 7, 11):
        print(f"K={k_rm}: rm_cycles {rm_cycles(k_rm)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
