#!/usr/bin/env python3
# ============================================================================
# flat_netlist.py    Reader of a flat structural Verilog netlist
# ============================================================================
"""Reads the flat netlists that Yosys and OpenROAD write: one module, cell
instances with named pin connections. Pin directions come from the
Liberty files given, so a cell that no file describes is an error."""

import gzip
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def connections(text: str):
    """(pin, net) pairs of one instance's named connections. A bus given as
    a concatenation yields one pair for each net in it; constants are left
    out."""
    pairs = []
    for match in CONNECTION.finditer(text):
        start = match.end()
        depth, index = 1, start
        while depth:
            if text[index] == "\\":
                while not text[index].isspace():
                    index += 1
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        value = text[start:index - 1].strip()
        if value.startswith("{"):
            value = value[1:-1]
        for item in value.split(","):
            item = item.strip()
            if item and "'" not in item:
                pairs.append((match.group(1), clean(item)))
    return pairs


def clean(name: str) -> str:
    """A name without its escape and trailing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty_outputs(paths) -> dict:
    """Each cell's output pins, from Liberty files (plain or gzip)."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            pins = set()
            starts = [(m.start(), m.group(1)) for m in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)]
            for (start, pin), (end, _) in zip(starts, starts[1:] + [(len(body), "")]):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[start:end])
                if direction and direction.group(1) == "output":
                    pins.add(pin)
            outputs.setdefault(cell, set()).update(pins)
    return outputs


class Netlist:
    """Instances of one flat module, with each net's driver and loads."""

    def __init__(self, path: str, outputs: dict):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), clean(match.group(2))
            if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
                continue
            if cell not in outputs:
                raise ValueError(f"{path}: cell {cell} of {name} is in no Liberty file")
            pins = {}
            for pin, net in connections(match.group(3)):
                pins.setdefault(pin, net)
                if pin in outputs[cell] or pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = cell
            self.pins[name] = pins
        if not self.cells:
            raise ValueError(f"{path}: no cell instance found")
