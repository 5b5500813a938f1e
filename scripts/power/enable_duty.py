#!/usr/bin/env python3
# ============================================================================
# enable_duty.py    Share of clock cycles in which signals are high
# ============================================================================
"""Usage: enable_duty.py TRACE.vcd FROM_NS TO_NS SIGNAL...

Each SIGNAL is a path in the trace, such as
duty_tb.bench.dut.pipeline.tracker.entry_valid[3] (a bit of a vector) or
duty_tb.bench.dut.pipeline.read.merged. For each core_clk rising edge in
the window, the value that the signal held before the edge is sampled,
which is what a clock gate's enable holds when the edge passes. A signal
may be an AND of paths joined with '&'. Fails on a signal or clock that the
trace does not have."""

import re
import sys

CLOCK = "duty_tb.bench.core_clk"


def split_bit(path: str) -> tuple:
    """(signal, bit) of a path; the bit is None without a final [N]."""
    match = re.match(r"^(.*)\[(\d+)\]$", path)
    return (match.group(1), int(match.group(2))) if match else (path, None)


def duties(trace: str, start_ns: float, end_ns: float, arguments: list) -> tuple:
    """(high counts, cycles) of each argument, or raises ValueError."""
    terms = [[part for part in argument.split("&")] for argument in arguments]
    wanted = {}
    for term in terms:
        for part in term:
            base, bit = split_bit(part)
            wanted.setdefault(base, set()).add(bit)
    codes = {}
    widths = {}
    ranges = {}
    scope = []
    timescale_ps = None
    clock_code = None
    with open(trace) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$timescale":
                text = " ".join(words[1:]).replace("$end", "").strip() or next(handle).strip()
                number = int("".join(c for c in text if c.isdigit()))
                timescale_ps = number * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[text.lstrip("0123456789 ")]
            elif words[0] == "$var":
                path = ".".join(scope + [words[4]])
                if path == CLOCK:
                    clock_code = words[3]
                if path in wanted:
                    codes.setdefault(words[3], []).append(path)
                    widths[words[3]] = int(words[2])
                    rng = words[5] if len(words) > 6 and words[5].startswith("[") else "[0:0]"
                    msb, _, lsb = rng[1:-1].partition(":")
                    ranges[path] = (int(msb), int(lsb or msb))
            elif words[0] == "$enddefinitions":
                break
        missing = set(wanted) - {path for paths in codes.values() for path in paths}
        if missing or clock_code is None or timescale_ps is None:
            raise ValueError(f"not in the trace: {sorted(missing) or 'core_clk or timescale'}")
        values = {path: "x" for path in wanted}
        high = [0] * len(terms)
        cycles = 0
        clock = "x"
        now = 0.0

        def bit_of(part: str) -> str:
            base, index = split_bit(part)
            value = values[base]
            if index is None:
                return value[-1]
            msb, lsb = ranges[base]
            position = msb - index if msb >= lsb else index - msb
            return value[position] if position < len(value) else "x"

        pending = []

        def settle():
            nonlocal clock, cycles
            rising = any(code == clock_code and value == "1" for code, value in pending) and clock == "0"
            if rising and start_ns * 1000 <= now * timescale_ps < end_ns * 1000:
                cycles += 1
                for index, term in enumerate(terms):
                    if all(bit_of(part) == "1" for part in term):
                        high[index] += 1
            for code, value in pending:
                if code == clock_code:
                    clock = value
                for path in codes.get(code, []):
                    width = widths[code]
                    if len(value) < width:
                        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                    values[path] = value
            pending.clear()

        for line in handle:
            head = line[:1]
            if head == "#":
                settle()
                now = float(line[1:])
            elif head in ("b", "B"):
                value, code = line[1:].split()
                if code in codes or code == clock_code:
                    pending.append((code, value))
            elif head in ("0", "1", "x", "z"):
                code = line[1:].strip()
                if code in codes or code == clock_code:
                    pending.append((code, head))
        settle()
    if not cycles:
        raise ValueError("no core_clk cycle in the window")
    return high, cycles


def main() -> int:
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    try:
        high, cycles = duties(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4:])
    except ValueError as error:
        print(f"enable_duty: FAIL {error}")
        return 1
    for term, count in zip(sys.argv[4:], high):
        print(f"{term}\t{count}\t{cycles}\t{count / cycles:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
