#!/usr/bin/env python3
# ============================================================================
# units.py    Units, register banks and clock classes of flat instance names
# ============================================================================
"""Shared by bank_duty.py and power_breakdown.py. A flop keeps its RTL name
through synthesis and layout, for example
'pipeline.read.quad_luma[3]$_DFF_P_'; its bank is the RTL register
('pipeline.read.quad_luma') and its unit the first levels of the path."""

import glob
import os
import re

# Instance path prefixes and the units they belong to, first match wins
UNITS = [
    ("pipeline.input_stage.", "input stage"),
    ("pipeline.skid.", "skid buffer"),
    ("pipeline.tracker.", "hazard tracker"),
    ("pipeline.read.", "read stage"),
    ("pipeline.destination.", "destination converter"),
    ("pipeline.convert_delay.", "pipeline delays"),
    ("pipeline.source_delay.", "pipeline delays"),
    ("pipeline.blend_lanes", "blend lanes"),
    ("pipeline.forward.", "forward converter"),
    ("pipeline.write.", "write stage"),
    ("pipeline.", "pipeline, other"),
    ("control.", "tile control"),
    ("queue.", "tile queue"),
    ("mover.", "tile mover"),
    ("buffer.", "tile buffer"),
    ("configuration.", "configuration"),
    ("core_reset_sync.", "resets"),
]

FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO_CELLS = ("sram_1r1w_128x64",)


def unit_of(name: str) -> str:
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "unattributed"


def rtl_name(name: str) -> str:
    """A flop's RTL bit name, without Yosys's cell type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def bank_of(name: str):
    """(bank, bit) of a flop name; bit is None for a one-bit register."""
    base = rtl_name(name)
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, None


def liberty_files(platform_dir: str, corner: str = "TT") -> list:
    """The kit's Liberty files of one corner and the SRAM view."""
    files = [path for path in glob.glob(os.path.join(platform_dir, "lib", "NLDM", f"*_{corner}_*"))
             if "FAKE" not in path]
    files.append(f"views/sram_1r1w_128x64_{corner.lower()}.lib")
    if len(files) < 5:
        raise ValueError(f"no Liberty files of corner {corner} in {platform_dir}")
    return files


def clock_source(netlist, net: str, limit: int = 64):
    """The source of a clock net, traced back through buffers and inverters:
    ('gate', instance) for a clock gate, ('port', name) for a port."""
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        inst, _pin = driver
        cell = netlist.cells[inst]
        if CLOCK_GATE_CELL.match(cell):
            return ("gate", inst)
        if not BUFFER_CELL.match(cell):
            return ("logic", inst)
        pins = netlist.pins[inst]
        net = pins.get("A")
        if net is None:
            return ("logic", inst)
    raise ValueError(f"clock trace from {net} does not end")


def clock_port(netlist, net: str, limit: int = 128) -> str:
    """The clock port that a clock net comes from, through gates too."""
    for _ in range(limit):
        kind, name = clock_source(netlist, net)
        if kind == "port":
            return name
        if kind == "logic":
            return "logic"
        net = netlist.pins[name].get("CLK")
    raise ValueError(f"clock trace from {net} does not end")
