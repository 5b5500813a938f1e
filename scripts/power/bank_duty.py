#!/usr/bin/env python3
# ============================================================================
# bank_duty.py    Load duty of each register bank, from a value trace
# ============================================================================
"""Usage: bank_duty.py TRACE.vcd NETLIST PLATFORM_DIR OUT.tsv [FROM_NS TO_NS]

For each register bank of NETLIST (the flops of one RTL register), counts
the cycles of its domain's clock in which at least one of its bits takes a
new value in the trace, and gives that share of all cycles as its duty. A
bank whose flops are clocked from a clock gate is marked with a gate, and
OUT.gates.tsv gives each gate's flop count.
Fails when a bank of the netlist has no variable in the trace, when a
clock is not found, or when the trace has no cycle. With FROM_NS and TO_NS
only the cycles whose edge lies in that window count, as the bench's
workload figures give it for the power check."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_netlist  # noqa: E402
import units  # noqa: E402

DESIGN_SCOPE = "duty_tb.bench.dut"
UNNAMED = "(flops without an RTL name)"
CLOCKS = {"core_clk": "duty_tb.bench.core_clk", "cfg_clk": "duty_tb.bench.cfg_clk"}


def read_banks(netlist_path: str, platform_dir: str) -> dict:
    outputs = flat_netlist.read_liberty_outputs(units.liberty_files(platform_dir))
    netlist = flat_netlist.Netlist(netlist_path, outputs)
    banks = {}
    gates = {}
    for inst, cell in netlist.cells.items():
        if not units.FLOP_CELL.match(cell):
            continue
        clock_net = netlist.pins[inst].get("CLK")
        if clock_net is None:
            raise ValueError(f"flop {inst} has no clock")
        kind, source = units.clock_source(netlist, clock_net)
        port = units.clock_port(netlist, clock_net)
        bank, bit = units.bank_of(inst)
        if bank.startswith("_") and bank.endswith("_"):
            bank, bit = UNNAMED, None
        kind_suffix = inst.rsplit("$_", 1)[1].strip("_") if "$_" in inst else "-"
        entry = banks.setdefault(bank, {"bits": [], "gate": "-", "domain": port,
                                        "kinds": set(), "unit": units.unit_of(bank)})
        entry["bits"].append(bit)
        entry["kinds"].add(kind_suffix)
        if kind == "gate":
            entry["gate"] = source
            gate = gates.setdefault(source, {"unit": units.unit_of(source), "domain": port, "flops": 0})
            gate["flops"] += 1
        if entry["domain"] != port:
            raise ValueError(f"bank {bank} has flops on {entry['domain']} and {port}")
    return banks, gates


def vcd_name(bank: str):
    """(scope, variable) of a bank in the trace: Verilator writes a
    generate block or an array element as NAME(INDEX)."""
    parts = []
    depth = 0
    current = ""
    for char in bank:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return ".".join([DESIGN_SCOPE] + parts[:-1]), parts[-1]


def main() -> int:
    if len(sys.argv) not in (5, 7):
        print(__doc__)
        return 2
    trace, netlist_path, platform_dir, out_path = sys.argv[1:5]
    window = (float(sys.argv[5]) * 1000, float(sys.argv[6]) * 1000) if len(sys.argv) == 7 else None
    banks, gates = read_banks(netlist_path, platform_dir)

    # Header: the identifiers of the banks' variables and the clocks
    wanted = {}
    for bank, entry in banks.items():
        if bank == UNNAMED:
            continue
        scope, name = vcd_name(bank)
        wanted.setdefault(scope, {})[name] = (bank, None)
        # An array of one-bit elements is traced one element a variable
        for bit in entry["bits"]:
            if bit is not None:
                wanted[scope].setdefault(f"{name}[{bit}]", (bank, bit))
    timescale_ps = None
    ids = {}
    clock_ids = {}
    widths = {}
    scope = []
    with open(trace) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                path = ".".join(scope)
                code, name = words[3], words[4]
                rng = words[5] if len(words) > 6 and words[5].startswith("[") else None
                key = name + (rng if rng and not rng.count(":") else "")
                for candidate in (name, key):
                    bank, element = wanted.get(path, {}).get(candidate, (None, None))
                    if bank:
                        msb, lsb = (int(x) for x in rng[1:-1].split(":")) if rng and ":" in rng else (0, 0)
                        offset = min(msb, lsb) if name.endswith("]") else 0
                        ids.setdefault(code, []).append((bank, msb, lsb, element, offset))
                        banks[bank]["found"] = True
                        widths[code] = int(words[2])
                        break
                for clock, clock_path in CLOCKS.items():
                    if f"{path}.{name}" == clock_path:
                        clock_ids[code] = clock
                        widths[code] = 1
            elif words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle)
                text = text.replace("$end", "").strip()
                number = int("".join(c for c in text if c.isdigit()))
                unit = text.lstrip("0123456789 ")
                timescale_ps = number * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[unit]
            elif words[0] == "$enddefinitions":
                break
        missing = [bank for bank, entry in banks.items() if not entry.get("found") and bank != UNNAMED]
        if missing:
            print(f"bank_duty: FAIL {len(missing)} banks have no variable in the trace, such as {missing[:5]}")
            return 1
        if set(clock_ids.values()) != set(CLOCKS):
            print(f"bank_duty: FAIL clocks not found in the trace: {set(CLOCKS) - set(clock_ids.values())}")
            return 1

        values = {}
        cycles = {clock: 0 for clock in CLOCKS}
        changes = {bank: 0 for bank in banks}
        last_counted = {bank: -1 for bank in banks}
        clock_values = {clock: "x" for clock in CLOCKS}
        pending = []
        now = [0.0]
        if timescale_ps is None:
            print("bank_duty: FAIL the trace has no timescale")
            return 1

        def counted() -> bool:
            return window is None or window[0] <= now[0] * timescale_ps < window[1]

        def settle():
            # Clocks first, so the banks' changes of this time count in the
            # cycle that the edge starts
            for code, value in pending:
                clock = clock_ids.get(code)
                if clock:
                    if clock_values[clock] == "0" and value == "1" and counted():
                        cycles[clock] += 1
                    clock_values[clock] = value
            for code, value in pending:
                if code not in ids:
                    continue
                width = widths[code]
                if len(value) < width:
                    value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                old = values.get(code)
                values[code] = value
                if old is None or not counted():
                    continue
                for bank, msb, lsb, element, offset in ids[code]:
                    domain = banks[bank]["domain"]
                    if last_counted[bank] == cycles[domain]:
                        continue
                    if element is not None:
                        if old[0] != value[0]:
                            changes[bank] += 1
                            last_counted[bank] = cycles[domain]
                        continue
                    for bit in banks[bank]["bits"]:
                        # Yosys counts an array element's bits from 0,
                        # whatever the element's declared range
                        if bit is not None:
                            bit = bit + offset
                            if not min(msb, lsb) <= bit <= max(msb, lsb):
                                raise ValueError(f"{bank} bit {bit} is outside [{msb}:{lsb}]")
                        position = 0 if bit is None else msb - bit if msb >= lsb else bit - msb
                        if old[position] != value[position]:
                            changes[bank] += 1
                            last_counted[bank] = cycles[domain]
                            break
            pending.clear()

        for line in handle:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                settle()
                now[0] = float(line[1:])
            elif head in "bBrR":
                value, code = line[1:].split()
                if code in ids or code in clock_ids:
                    pending.append((code, value))
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in ids or code in clock_ids:
                    pending.append((code, head.lower()))
        settle()

    if not all(cycles.values()):
        print(f"bank_duty: FAIL the trace has no cycle of {[c for c, n in cycles.items() if not n]}")
        return 1
    with open(out_path, "w") as out:
        out.write("# generated by scripts/power/bank_duty.py from a workload trace"
                  + (f", cycles from {window[0] / 1000:g} to {window[1] / 1000:g} ns" if window else "") + "\n")
        out.write("bank\tunit\tdomain\tflops\tgate\tkind\tcycles\tload_cycles\tduty\n")
        for bank in sorted(banks, key=lambda b: (banks[b]["unit"], b)):
            entry = banks[bank]
            domain = entry["domain"]
            total = cycles.get(domain, 0)
            traced = bank != UNNAMED
            duty = f"{changes[bank] / total:.4f}" if traced and total else "-"
            loads = changes[bank] if traced else "-"
            out.write(f"{bank}\t{entry['unit']}\t{domain}\t{len(entry['bits'])}\t{entry['gate']}\t"
                      f"{','.join(sorted(entry['kinds']))}\t{total}\t{loads}\t{duty}\n")
    with open(os.path.splitext(out_path)[0] + ".gates.tsv", "w") as out:
        out.write("# generated by scripts/power/bank_duty.py\n")
        out.write("gate\tunit\tdomain\tflops\n")
        for gate in sorted(gates):
            entry = gates[gate]
            out.write(f"{gate}\t{entry['unit']}\t{entry['domain']}\t{entry['flops']}\n")
    flops = sum(len(entry["bits"]) for entry in banks.values())
    unnamed = len(banks.get(UNNAMED, {}).get("bits", []))
    print(f"bank_duty: PASS {len(banks)} banks, {flops} flops ({unnamed} without an RTL name, not traced), core_clk {cycles['core_clk']} cycles, "
          f"cfg_clk {cycles['cfg_clk']} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
