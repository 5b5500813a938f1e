#!/usr/bin/env python3
# ==============================================================================
# drain_model_result.py    Drain link arcs of a block model against budget
# ==============================================================================

# Usage: drain_model_result.py LIMITS MODEL_LIB CORNER INSERTION_PS [CONSTANT_PORT...]
#
# The drain link's partner has the specification's 330 ps of each core_clk
# period, and the clock uncertainty applies on top, so the block keeps
#
#   clock-to-output of every drain_* output, at the port load   <= T - 330 - 28
#   setup of drain_ready                                        <= T - 330 - 28
#   clock-to-output, fastest edge (minimum output delay 0)      >= 10
#   hold of drain_ready (minimum input delay 0)                 <= -10
#
# with T = 938 ps, 28 ps the setup and 10 ps the hold uncertainty, all read
# from the limits file. Output arcs are looked up at the limits' port load.
#
# The model's arcs count from the clock pin, while the budget counts from
# the mean core_clk arrival at the registers. The arcs are therefore moved
# by that insertion before they are judged: clock-to-output and hold less
# the insertion, setup plus the insertion. Every other port must have an
# arc too, unless it is held at a constant.

import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import parse_group, tokens  # noqa: E402

DRAIN_OUTPUTS = {"drain_valid": 1, "drain_data": 256, "drain_last": 1, "drain_tile_x": 8,
                 "drain_tile_y": 8, "drain_luma_addr": 34, "drain_chroma_addr": 34, "drain_pitch": 10}


def fail(message):
    print(f"check_drain_models: FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 5:
    fail("usage: drain_model_result.py LIMITS MODEL_LIB CORNER INSERTION_PS [CONSTANT_PORT...]")
limits_path, model_path, corner, insertion_text = sys.argv[1:5]
constant_ports = set(sys.argv[5:])
try:
    insertion = float(insertion_text)
except ValueError:
    insertion = float("nan")
if not math.isfinite(insertion):
    fail(f"{corner}: clock insertion '{insertion_text}' is not a number")

# ------------------------------------------------------------------------------
# Budget from the limits
# ------------------------------------------------------------------------------

try:
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    clock = next(entry for entry in limits["timing"]["clock"]
                 if "core_clk" in entry["name"] and "func" in entry["modes"])
    drain = next(entry for entry in limits["timing"]["port"]
                 if entry["name"] == ["drain_*"] and "func" in entry["modes"])
    load_ff = next(entry["load_ff"] for entry in limits["timing"]["port"] if "load_ff" in entry)
except (OSError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read the drain budget from {limits_path}: {error}")

period = 1000.0 * clock["period_ns"]
hold_uncertainty, setup_uncertainty = (1000.0 * value for value in clock["uncertainty_ns"])
output_budget = 1000.0 * drain["output_ns"][1]
input_budget = 1000.0 * drain["input_ns"][1]
output_limit = period - output_budget - setup_uncertainty
setup_limit = period - input_budget - setup_uncertainty

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

try:
    with open(model_path) as model_file:
        text = model_file.read()
except OSError as error:
    fail(f"cannot read {model_path}: {error}")
_, groups = parse_group(tokens(text, 0))
libraries = [group for group in groups if group[0] == "library"]
if len(libraries) != 1:
    fail(f"{model_path} holds no single library")
_, _, library_attributes, library_groups = libraries[0]
if library_attributes.get("time_unit") != "1ps":
    fail(f"{model_path} has time unit {library_attributes.get('time_unit')}, expected 1ps")
if library_attributes.get("capacitive_load_unit") not in (["1", "fF"], ["1", "ff"]):
    fail(f"{model_path} has capacitance unit {library_attributes.get('capacitive_load_unit')}")
templates = {args[0]: attributes for name, args, attributes, _ in library_groups
             if name == "lu_table_template"}
cells = [group for group in library_groups if group[0] == "cell"]
if len(cells) != 1:
    fail(f"{model_path} holds {len(cells)} cells, expected the block alone")


def pins_of(groups):
    for name, args, attributes, subgroups in groups:
        if name == "pin":
            yield args[0], attributes, subgroups
        elif name == "bus":
            yield from pins_of(subgroups)


def numbers(strings):
    return [float(value) for string in strings for value in string.split(",") if value.strip()]


def lookup(table_args, table_attributes, load):
    """One-dimensional table over output load, interpolated linearly"""
    template = templates.get(table_args[0], {})
    if table_args[0] == "scalar":
        return numbers(table_attributes["values"])[0]
    if template.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template:
        fail(f"table template {table_args[0]} is not a load table")
    loads = numbers(table_attributes.get("index_1", template.get("index_1")))
    values = numbers(table_attributes["values"])
    if len(loads) != len(values) or len(loads) < 2:
        fail(f"table of {len(values)} values over {len(loads)} loads")
    for index in range(len(loads) - 1):
        if load <= loads[index + 1] or index == len(loads) - 2:
            low, high = loads[index], loads[index + 1]
            fraction = (load - low) / (high - low)
            return values[index] + fraction * (values[index + 1] - values[index])


pins = {name: (attributes, subgroups) for name, attributes, subgroups in pins_of(cells[0][3])}

# ------------------------------------------------------------------------------
# Arcs of every port
# ------------------------------------------------------------------------------

problems = [f"{name} has no timing arc" for name, (_, subgroups) in pins.items()
            if name not in constant_ports and not any(group[0] == "timing" for group in subgroups)]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

slowest = (float("-inf"), "")
fastest = (float("inf"), "")
for base, width in DRAIN_OUTPUTS.items():
    names = [base] if width == 1 else [f"{base}[{bit}]" for bit in range(width)]
    for name in names:
        if name not in pins:
            problems.append(f"{name} is not in the model")
            continue
        arcs = [(attributes, subgroups) for kind, _, attributes, subgroups in pins[name][1]
                if kind == "timing" and attributes.get("related_pin") == "core_clk"
                and attributes.get("timing_type") == "rising_edge"]
        if len(arcs) != 1:
            problems.append(f"{name} has {len(arcs)} arcs from core_clk")
            continue
        delays = [lookup(args, attributes, load_ff) for kind, args, attributes, _ in arcs[0][1]
                  if kind in ("cell_rise", "cell_fall")]
        if len(delays) != 2:
            problems.append(f"{name} lacks a rise or fall delay")
            continue
        if max(delays) > slowest[0]:
            slowest = (max(delays), name)
        if min(delays) < fastest[0]:
            fastest = (min(delays), name)
        if max(delays) - insertion > output_limit:
            problems.append(f"{name} clock-to-output {max(delays) - insertion:.1f} ps > {output_limit:.0f} ps")
        if min(delays) - insertion < hold_uncertainty:
            problems.append(f"{name} fastest clock-to-output {min(delays) - insertion:.1f} ps "
                            f"< {hold_uncertainty:.0f} ps")

# ------------------------------------------------------------------------------
# drain_ready
# ------------------------------------------------------------------------------

constraints = {}
if "drain_ready" not in pins:
    problems.append("drain_ready is not in the model")
else:
    for kind, _, attributes, subgroups in pins["drain_ready"][1]:
        if kind == "timing" and attributes.get("related_pin") == "core_clk":
            values = [lookup(args, table, load_ff) for table_kind, args, table, _ in subgroups
                      if table_kind in ("rise_constraint", "fall_constraint")]
            if values:
                constraints[attributes.get("timing_type")] = max(values)
    if set(constraints) != {"setup_rising", "hold_rising"}:
        problems.append(f"drain_ready has arcs {sorted(constraints)}, expected setup and hold")
    else:
        setup = constraints["setup_rising"] + insertion
        hold = constraints["hold_rising"] - insertion
        if setup > setup_limit:
            problems.append(f"drain_ready setup {setup:.1f} ps > {setup_limit:.0f} ps")
        if hold > -hold_uncertainty:
            problems.append(f"drain_ready hold {hold:.1f} ps > {-hold_uncertainty:.0f} ps")

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Each figure from the register arrival, and in parentheses from the clock pin
nan = float("nan")
setup_pin = constraints.get("setup_rising", nan)
hold_pin = constraints.get("hold_rising", nan)
figures = (f"{corner}: insertion {insertion:.1f} ps, drain outputs clock-to-output "
           f"{fastest[0] - insertion:.1f} to {slowest[0] - insertion:.1f} ps "
           f"({fastest[0]:.1f} to {slowest[0]:.1f} at the pin) at {load_ff:g} fF "
           f"(slowest {slowest[1]}, limit {output_limit:.0f}, floor {hold_uncertainty:.0f}), "
           f"drain_ready setup {setup_pin + insertion:.1f} ps ({setup_pin:.1f} at the pin, "
           f"limit {setup_limit:.0f}), hold {hold_pin - insertion:.1f} ps ({hold_pin:.1f} at the pin, "
           f"limit {-hold_uncertainty:.0f})")
if problems:
    for problem in problems[:20]:
        print(f"  {corner}: {problem}")
    count = f"{len(problems)} arc{'' if len(problems) == 1 else 's'}"
    fail(f"{count} outside the drain budget or missing; {figures}")
print(f"check_drain_models: PASS {figures}")
