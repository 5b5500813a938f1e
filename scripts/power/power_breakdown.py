#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Power of a routed block by unit and by class
# ============================================================================
"""Usage: power_breakdown.py INSTANCES.tsv NETLIST PLATFORM_DIR OUT_PREFIX

INSTANCES.tsv is the per-instance power that sign-off's power check writes
(power/instances.tsv), NETLIST the final netlist it was computed on. Each
instance is put in one class:

  clock buffers    buffers and inverters on a clock net, from the clock
                   ports through gates to the register clock pins
  clock gates      the ICG cells
  gated flops      flops whose clock comes through a clock gate
  ungated flops    flops clocked straight from the tree of a port
  combinational    every other standard cell
  macros           the SRAMs

and in one unit: a flop or a gate by its RTL path, a clock buffer by the
unit that most of the flops below it belong to, and a combinational cell
by the unit that most of its loads belong to, followed through the logic
to the flops. Taps, fill and row ends, which the netlist lacks, form a
class of their own. OUT_PREFIX.units.tsv and OUT_PREFIX.classes.tsv hold the
tables, OUT_PREFIX.cells.tsv each instance's class and unit. Fails when an
instance of the table is not in the netlist, when a column is missing, or
when the table's total is zero."""

import collections
import csv
import re
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_netlist  # noqa: E402
import units  # noqa: E402

CLASSES = ["clock buffers", "clock gates", "gated flops", "ungated flops", "combinational", "macros",
           "physical cells"]
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP)")
CLOCK_PORTS = ("core_clk", "cfg_clk")


def read_power(path: str) -> dict:
    with open(path) as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]
    header = [name.strip().lower() for name in rows[0]]

    def column(*names):
        for index, name in enumerate(header):
            if any(part in name for part in names):
                return index
        raise ValueError(f"{path}: no column named like {names} in {header}")

    name_column = column("instance", "name")
    cell_column = column("cell", "master")
    total_column = column("total")
    internal_column = column("internal")
    switching_column = column("switching")
    leakage_column = column("leakage")
    power = {}
    for row in rows[1:]:
        power[flat_netlist.clean(row[name_column])] = {
            "internal": float(row[internal_column]), "switching": float(row[switching_column]),
            "leakage": float(row[leakage_column]), "total": float(row[total_column]),
            "cell": row[cell_column]}
    return power


def classify(netlist) -> tuple:
    """Class and unit of each instance."""
    kind = {}
    unit = {}
    # Clock network: forward from the ports through buffers, inverters and gates
    clock_cells = set()
    frontier = list(CLOCK_PORTS)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            if units.CLOCK_GATE_CELL.match(cell) and pin == "CLK":
                clock_cells.add(inst)
                frontier.append(netlist.pins[inst]["GCLK"])
            elif units.BUFFER_CELL.match(cell) and pin == "A" and not cell.startswith("HB"):
                clock_cells.add(inst)
                frontier.extend(net2 for pin2, net2 in netlist.pins[inst].items() if pin2 == "Y")
    for inst, cell in netlist.cells.items():
        if cell in units.MACRO_CELLS:
            kind[inst] = "macros"
            unit[inst] = units.unit_of(inst)
        elif units.CLOCK_GATE_CELL.match(cell):
            kind[inst] = "clock gates"
            unit[inst] = units.unit_of(inst)
        elif inst in clock_cells:
            kind[inst] = "clock buffers"
        elif units.FLOP_CELL.match(cell):
            source, _ = units.clock_source(netlist, netlist.pins[inst]["CLK"])
            kind[inst] = "gated flops" if source == "gate" else "ungated flops"
            unit[inst] = units.unit_of(inst)
        else:
            kind[inst] = "combinational"

    # Clock buffers: the unit of most flops below
    below = {}

    def sinks_of(inst, depth=0):
        if inst in below:
            return below[inst]
        counter = collections.Counter()
        if depth < 64:
            for pin, net in netlist.pins[inst].items():
                if pin not in ("Y", "GCLK"):
                    continue
                for load, _ in netlist.loads.get(net, []):
                    if load in clock_cells:
                        counter.update(sinks_of(load, depth + 1))
                    elif load in unit:
                        counter[unit[load]] += 1
        below[inst] = counter
        return counter

    for inst in clock_cells:
        if kind[inst] == "clock buffers":
            counter = sinks_of(inst)
            unit[inst] = counter.most_common(1)[0][0] if counter else "clock tree, shared"

    # Combinational cells: the unit of most of their loads, through logic
    sys.setrecursionlimit(100000)
    votes = {}

    def vote_of(inst, stack=()):
        if inst in unit:
            return collections.Counter({unit[inst]: 1})
        if inst in votes:
            return votes[inst]
        votes[inst] = collections.Counter()
        counter = collections.Counter()
        for pin, net in netlist.pins[inst].items():
            if netlist.driver.get(net, (None, None))[0] != inst:
                continue
            for load, _ in netlist.loads.get(net, []):
                counter.update(vote_of(load))
        if not counter:
            counter["ports and constants"] = 1
        total = sum(counter.values())
        votes[inst] = collections.Counter({name: count / total for name, count in counter.items()})
        return votes[inst]

    for inst in netlist.cells:
        if inst not in unit:
            counter = vote_of(inst)
            unit[inst] = counter.most_common(1)[0][0]
    return kind, unit


def main() -> int:
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    table, netlist_path, platform_dir, prefix = sys.argv[1:]
    power = read_power(table)
    outputs = flat_netlist.read_liberty_outputs(units.liberty_files(platform_dir))
    netlist = flat_netlist.Netlist(netlist_path, outputs)
    kind, unit = classify(netlist)
    # Taps, fill and row ends are in the database but not in the netlist
    for name, entry in power.items():
        if name not in kind and PHYSICAL_CELL.match(entry["cell"]):
            kind[name] = "physical cells"
            unit[name] = "physical cells"
    missing = [name for name in power if name not in kind]
    if missing:
        print(f"power_breakdown: FAIL {len(missing)} instances of the table are not in the netlist, such as {missing[:3]}")
        return 1
    grand = sum(entry["total"] for entry in power.values())
    if grand <= 0:
        print("power_breakdown: FAIL the table's total is zero")
        return 1
    scale = 1e3 if grand < 1 else 1.0  # watts to mW when the table is in W
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_class = collections.Counter()
    cells_by_class = collections.Counter()
    with open(prefix + ".cells.tsv", "w") as out:
        out.write("# generated by scripts/power/power_breakdown.py\ninstance\tcell\tclass\tunit\ttotal_mw\n")
        for name, entry in power.items():
            value = entry["total"] * scale
            by_unit[unit[name]][kind[name]] += value
            by_class[kind[name]] += value
            cells_by_class[kind[name]] += 1
            out.write(f"{name}\t{entry['cell']}\t{kind[name]}\t{unit[name]}\t{value:.6f}\n")
    with open(prefix + ".classes.tsv", "w") as out:
        out.write("# generated by scripts/power/power_breakdown.py\nclass\tcells\tpower_mw\tshare\n")
        for name in CLASSES:
            out.write(f"{name}\t{cells_by_class[name]}\t{by_class[name]:.3f}\t{by_class[name] / (grand * scale):.3f}\n")
        out.write(f"total\t{sum(cells_by_class.values())}\t{grand * scale:.3f}\t1.000\n")
    with open(prefix + ".units.tsv", "w") as out:
        out.write("# generated by scripts/power/power_breakdown.py, mW by unit and class\n")
        out.write("unit\t" + "\t".join(CLASSES) + "\ttotal\n")
        for name in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
            row = by_unit[name]
            out.write(name + "\t" + "\t".join(f"{row[c]:.3f}" for c in CLASSES) + f"\t{sum(row.values()):.3f}\n")
    print(f"power_breakdown: PASS {len(power)} instances, {grand * scale:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
