#!/usr/bin/env python3
# ============================================================================
# netlist_patch.py    Functional patch between two synthesized netlists
# ============================================================================
"""Finds the registers whose next state differs between the release netlist
and the patched netlist, and writes the fan-in cones that the routed
database needs as a Tcl patch.

Usage: netlist_patch.py OLD.v NEW.v LIBERTY_DIR OUT_DIR

Both netlists come from the same synthesis settings, so registers keep
their RTL names (the Yosys type suffix after '$' aside). Gate and net names
do not match, so every register's data input is compared by random
simulation over the same leaf values: register outputs, macro outputs,
clock gate outputs and input ports. A register, clock gate or port whose
signature differs, or that is new, is a changed sink, and its whole fan-in
cone is taken from the new netlist back to those leaves.
"""

import glob
import gzip
import json
import os
import random
import re
import sys
from typing import Dict, List, Tuple

PATTERN_BITS = 1 << 14
MASK = (1 << PATTERN_BITS) - 1
SEED = 0x1B1


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_liberty(directory: str) -> Dict[str, dict]:
    cells: Dict[str, dict] = {}
    files = sorted(glob.glob(os.path.join(directory, "*_SS_*.lib*")))
    for path in files:
        if "FAKE" in path or "SRAM" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text: str, inputs: List[str]):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        constant = MASK if expression.strip() == "1" else 0
        return lambda values: constant
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {text} names {unknown}")
    code = compile(f"({expression}) & MASK", "<liberty>", "eval")
    return lambda values: eval(code, {"MASK": MASK}, values)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def clean_net(token: str) -> str:
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return re.sub(r"\s+", "", token)


def split_bits(text: str) -> List[str]:
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:-1]
        parts = re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w$]+(?:\s*\[\d+\])?|\d+'b[01]", inner)
        return [clean_net(part) for part in parts]
    if text == "":
        return []
    return [clean_net(text)]


def read_netlist(path: str) -> dict:
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean_net(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].append(f"{name}[{bit}]")
            else:
                ports[direction].append(name)

    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_bits(net)
        instances.append({"master": master, "name": clean_net(name), "pins": pins})
    return {"ports": ports, "instances": instances}


def register_key(name: str) -> str:
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def leaf_value(key: str) -> int:
    generator = random.Random(f"{SEED}:{key}")
    return generator.getrandbits(PATTERN_BITS)


def analyse(netlist: dict, cells: Dict[str, dict]) -> dict:
    """Leaves, sinks and gate order of one netlist."""
    drivers: Dict[str, Tuple[int, str]] = {}
    leaves: Dict[str, str] = {}
    sinks: Dict[str, str] = {}
    gates = []

    for bit in netlist["ports"]["input"]:
        leaves[bit] = f"port:{bit}"
    for bit in netlist["ports"]["output"]:
        sinks[f"port:{bit}"] = bit

    for index, instance in enumerate(netlist["instances"]):
        master = instance["master"]
        pins = instance["pins"]
        cell = cells.get(master)
        if cell is None:
            # Macro: every output bit is a leaf, every input bit a sink
            for pin, bits in pins.items():
                for position, net in enumerate(reversed(bits)):
                    key = f"macro:{instance['name']}/{pin}[{position}]"
                    if pin.startswith("dout"):
                        leaves[net] = key
                    else:
                        sinks[key] = net
            continue
        if cell["sequential"]:
            if "GCLK" in pins:
                leaves[pins["GCLK"][0]] = f"gate:{instance['name']}"
                for pin in ("ENA", "SE"):
                    sinks[f"gate:{instance['name']}/{pin}"] = pins[pin][0]
                continue
            key = register_key(instance["name"])
            for pin in ("QN", "Q"):
                if pin in pins and pins[pin]:
                    leaves[pins[pin][0]] = f"flop:{key}/{pin}"
            sinks[f"flop:{key}"] = pins["D"][0]
            continue
        for pin in cell["outputs"]:
            if pin in pins and pins[pin]:
                drivers[pins[pin][0]] = (index, pin)
        gates.append(index)

    return {"drivers": drivers, "leaves": leaves, "sinks": sinks, "gates": gates}


def simulate(netlist: dict, cells: Dict[str, dict], info: dict, blind=frozenset()) -> Dict[str, int]:
    values: Dict[str, int] = {}
    for net, key in info["leaves"].items():
        values[net] = leaf_value("flop:unmatched" if key.rsplit("/", 1)[0] in blind else key)
    values["1'b0"] = 0
    values["1'b1"] = MASK
    functions = {}

    def evaluate(net: str, stack: List[str]) -> int:
        if net in values:
            return values[net]
        if net not in info["drivers"]:
            raise ValueError(f"net {net} has no driver")
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            index, pin = info["drivers"][current]
            instance = netlist["instances"][index]
            cell = cells[instance["master"]]
            missing = [instance["pins"][name][0] for name in cell["inputs"]
                       if instance["pins"][name][0] not in values]
            if missing:
                for item in missing:
                    if item not in info["drivers"] and item not in values:
                        raise ValueError(f"net {item} has no driver")
                if len(pending) > 100000:
                    raise ValueError("combinational loop")
                pending.extend(missing)
                continue
            arguments = {name: values[instance["pins"][name][0]] for name in cell["inputs"]}
            for output, function in cell["outputs"].items():
                if output in instance["pins"] and instance["pins"][output]:
                    compiled = functions.get((instance["master"], output))
                    if compiled is None:
                        compiled = compile_function(function, cell["inputs"])
                        functions[(instance["master"], output)] = compiled
                    values[instance["pins"][output][0]] = compiled(arguments)
            pending.pop()
        return values[net]

    signatures = {}
    for key, net in info["sinks"].items():
        signatures[key] = evaluate(net, [])
    return signatures


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def fan_in_cone(netlist: dict, info: dict, nets: List[str]) -> List[int]:
    cone = []
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in info["leaves"] or net.startswith("1'b") or net not in info["drivers"]:
            continue
        index, _ = info["drivers"][net]
        if index in seen:
            continue
        seen.add(index)
        cone.append(index)
        instance = netlist["instances"][index]
        for pin, bits in instance["pins"].items():
            pending.extend(bits)
    return sorted(cone)


def tcl_quote(text: str) -> str:
    return "{" + text + "}"


def main() -> int:
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    old_path, new_path, liberty_dir, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    cells = read_liberty(liberty_dir)
    old = read_netlist(old_path)
    new = read_netlist(new_path)
    old_info = analyse(old, cells)
    new_info = analyse(new, cells)

    # Leaves of the new netlist must all exist in the old one, except the
    # outputs of new registers
    old_leaf_keys = set(old_info["leaves"].values())

    # Registers that Yosys left without a name, or whose name changed when
    # it merged equal registers, are matched by their data input, with the
    # outputs of every unmatched register given one common value
    old_unmatched = [key for key in old_info["sinks"] if key.startswith("flop:") and key not in new_info["sinks"]]
    new_unmatched = [key for key in new_info["sinks"] if key.startswith("flop:") and key not in old_info["sinks"]]
    if old_unmatched and new_unmatched:
        blind_keys = set(old_unmatched) | set(new_unmatched)
        old_blind = simulate(old, cells, old_info, blind=blind_keys)
        new_blind = simulate(new, cells, new_info, blind=blind_keys)
        by_signature = {}
        for key in old_unmatched:
            by_signature.setdefault(old_blind[key], []).append(key)
        renames = {}
        for key in new_unmatched:
            matches = by_signature.get(new_blind[key], [])
            if len(matches) > 1:
                raise SystemExit(f"netlist_patch: register {key} matches {matches}")
            if matches:
                renames[key] = matches[0]
        if len(set(renames.values())) != len(renames):
            raise SystemExit("netlist_patch: two registers match one release register")
        for key, target in renames.items():
            new_info["sinks"][target] = new_info["sinks"].pop(key)
        for net, key in list(new_info["leaves"].items()):
            flop = key.rsplit("/", 1)[0]
            if flop in renames:
                new_info["leaves"][net] = renames[flop] + "/" + key.rsplit("/", 1)[1]
        for key, target in sorted(renames.items()):
            print(f"netlist_patch: {key[5:]} is the release register {target[5:]}")

    new_flops = sorted(key[5:] for key in new_info["sinks"]
                       if key.startswith("flop:") and key not in old_info["sinks"])
    removed = sorted(key for key in old_info["sinks"] if key not in new_info["sinks"])
    for key in new_info["leaves"].values():
        if key not in old_leaf_keys and not (key.startswith("flop:") and key[5:].rsplit("/", 1)[0] in new_flops):
            raise SystemExit(f"netlist_patch: leaf {key} of the new netlist is not in the release netlist")

    old_signatures = simulate(old, cells, old_info)
    new_signatures = simulate(new, cells, new_info)
    changed = sorted(key for key, value in new_signatures.items()
                     if key in old_signatures and old_signatures[key] != value)
    added = sorted(key for key in new_signatures if key not in old_signatures)

    for key in changed + added:
        if key.startswith("port:") or key.startswith("macro:"):
            raise SystemExit(f"netlist_patch: {key} changed; the patch may change only registers and clock gates")
    if removed:
        raise SystemExit(f"netlist_patch: the patch removes {removed}; not supported")

    # Instances of the new netlist that the patch needs
    sink_nets = [new_info["sinks"][key] for key in changed + added]
    cone = fan_in_cone(new, new_info, sink_nets)
    flop_instances = [index for index, instance in enumerate(new["instances"])
                      if register_key(instance["name"]) in new_flops
                      and cells.get(instance["master"], {}).get("sequential")]

    # Each net of the patch is either a new net or a leaf of the database
    patch_nets: Dict[str, str] = {}
    net_count = 0

    def net_reference(net: str) -> str:
        nonlocal net_count
        if net in patch_nets:
            return patch_nets[net]
        if net.startswith("1'b"):
            raise SystemExit(f"netlist_patch: constant {net} on a patch gate")
        key = new_info["leaves"].get(net)
        if key is not None and not (key.startswith("flop:") and key[5:].rsplit("/", 1)[0] in new_flops):
            reference = f"[leaf_net {tcl_quote(key)}]"
        else:
            reference = f"[patch_net {net_count}]"
            net_count += 1
        patch_nets[net] = reference
        return reference

    lines = [
        "# generated by eco/netlist_patch.py",
        f"# release netlist {os.path.basename(old_path)}, patched netlist {os.path.basename(new_path)}",
        f"# {len(changed)} changed sinks, {len(added)} new registers, {len(cone)} cone gates",
        "",
    ]
    for index in cone:
        instance = new["instances"][index]
        lines.append(f"patch_cell {instance['master']} {tcl_quote(instance['name'])}")
        for pin, bits in sorted(instance["pins"].items()):
            if not bits:
                continue
            lines.append(f"patch_connect {pin} {net_reference(bits[0])}")
    for index in flop_instances:
        instance = new["instances"][index]
        clock_net = instance["pins"]["CLK"][0]
        clock_key = new_info["leaves"].get(clock_net)
        if clock_key is None or not (clock_key.startswith("port:") or clock_key.startswith("gate:")):
            raise SystemExit(f"netlist_patch: register {instance['name']} is clocked by {clock_net}")
        lines.append(f"patch_flop {instance['master']} {tcl_quote(instance['name'])} {tcl_quote(clock_key)}")
        for pin in ("D", "QN"):
            if instance["pins"].get(pin):
                lines.append(f"patch_connect {pin} {net_reference(instance['pins'][pin][0])}")
    for key in changed:
        kind, name = key.split(":", 1)
        net = new_info["sinks"][key]
        if kind == "flop":
            lines.append(f"patch_sink flop {tcl_quote(name)} D {net_reference(net)}")
        else:
            gate, pin = name.rsplit("/", 1)
            lines.append(f"patch_sink gate {tcl_quote(gate)} {pin} {net_reference(net)}")
    lines.append(f"patch_done {net_count}")

    with open(os.path.join(out_dir, "patch.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = {
        "changed_sinks": changed,
        "new_registers": new_flops,
        "cone_gates": len(cone),
        "new_flops": len(flop_instances),
        "new_nets": net_count,
        "patterns": PATTERN_BITS,
    }
    with open(os.path.join(out_dir, "patch_summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"netlist_patch: {len(changed)} changed sinks, {len(new_flops)} new registers, "
          f"{len(cone)} cone gates, {net_count} new nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
