# ==============================================================================
# check_lef.py    Holds the abstract LEF to the outline and pin plan
# ==============================================================================

# Run as: python3 scripts/check_lef.py LEF [DRAIN_PIN_ORDER]

import re
import sys

MACRO             = "termite_rop"
SIGNAL_LAYERS     = [f"M{level}" for level in range(1, 8)]
OBSTRUCTED_LAYERS = SIGNAL_LAYERS + ["M8"]
SUPPLY_LAYER      = "M9"
SUPPLY_USE        = {"VDD": "POWER", "VSS": "GROUND"}
PIN_EDGES         = {
    "west":        ["quad_*", "axil_*"],
    "south":       ["fab_*", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_*"],
    "notch_south": [],
    "notch_west":  [],
}
# Each supply strap must run to within this distance of both ends of its
# leg of the L
STRAP_END_UM = 5.0

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def passed(message):
    print("ok  ", message)


def nanometres(text):
    return round(float(text) * 1000)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

lef_path   = sys.argv[1]
order_path = sys.argv[2] if len(sys.argv) > 2 else "flow/drain_pin_order.txt"

size = None
pins = {}
obstructions = {}
section = None
pin = None
layer = None
in_macro = False
with open(lef_path) as lef:
    for line in lef:
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == MACRO
        elif not in_macro:
            continue
        elif keyword == "SIZE":
            size = (nanometres(words[1]), nanometres(words[3]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rectangle = tuple(nanometres(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, rectangle))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rectangle)
        elif keyword == "END" and len(words) == 2 and words[1] == MACRO:
            in_macro = False

if size is None:
    print(f"FAIL no MACRO {MACRO} with a SIZE in {lef_path}")
    sys.exit(1)
width, height = size

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------


def coverage(rectangles):
    """Cells of the grid that the rectangles' edges make, each as its
    lower-left corner, covered or not"""
    xs = sorted({0, width} | {value for r in rectangles for value in (r[0], r[2])})
    ys = sorted({0, height} | {value for r in rectangles for value in (r[1], r[3])})
    cells = {}
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cells[(left, bottom, right, top)] = any(
                r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in rectangles)
    return cells


def is_l(rectangles, notch_x, notch_y):
    """True when the rectangles cover the box exactly less the north-east
    notch from (notch_x, notch_y), and nothing outside the box"""
    for r in rectangles:
        if r[0] < 0 or r[1] < 0 or r[2] > width or r[3] > height:
            return False
    for (left, bottom, right, top), covered in coverage(rectangles).items():
        in_notch = left >= notch_x and bottom >= notch_y
        if covered == in_notch:
            return False
    return True


overlap = obstructions.get("OVERLAP", [])
open_cells = [cell for cell, covered in coverage(overlap).items() if not covered]
notch_x = min((cell[0] for cell in open_cells), default=width)
notch_y = min((cell[1] for cell in open_cells), default=height)
if (overlap and open_cells and is_l(overlap, notch_x, notch_y)
        and abs(width / height - 1.6) < 0.01 and abs(notch_x / width - 0.6) < 0.01
        and abs(notch_y / height - 0.5) < 0.01):
    passed(f"OVERLAP outline is the L, {width / 1000:.3f} x {height / 1000:.3f} um "
           f"with the notch from ({notch_x / 1000:.3f}, {notch_y / 1000:.3f})")
else:
    print("FAIL the OVERLAP obstruction is not the planned L with its notch at the north-east")
    print(f"check_lef: FAIL {lef_path} has no L outline to check the rest against")
    sys.exit(1)


def in_notch(rectangle):
    left, bottom, right, top = rectangle
    return right > notch_x and top > notch_y and left < width and bottom < height


# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

for name in OBSTRUCTED_LAYERS:
    if is_l(obstructions.get(name, []), notch_x, notch_y):
        passed(f"{name} obstructed over the L, the notch clear")
    else:
        fail(f"{name} obstruction is not exactly the L")

others = sorted(set(obstructions) - set(OBSTRUCTED_LAYERS) - {"OVERLAP"})
if others:
    fail(f"obstructions on {others}, which should carry none")
else:
    passed(f"no obstruction on {SUPPLY_LAYER} or any other layer")

intruders = [name for name, pin in pins.items() for _, r in pin["shapes"] if in_notch(r)]
intruders += [f"{name} obstruction" for name, shapes in obstructions.items() for r in shapes if in_notch(r)]
if intruders:
    fail(f"{len(intruders)} shapes in the notch, first {intruders[:5]}")
else:
    passed("no pin or obstruction in the notch")

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

drain_order = []
with open(order_path) as order_file:
    for line in order_file:
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            drain_order.append(name)
            PIN_EDGES[edge].append(name)


def required_edge(name):
    for edge, patterns in PIN_EDGES.items():
        for pattern in patterns:
            if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
                return edge
    return None


def pin_edge(rectangle):
    left, bottom, right, top = rectangle
    if left == 0:
        return "west"
    if bottom == 0:
        return "south"
    if top == notch_y and left >= notch_x:
        return "notch_south"
    if right == notch_x and bottom >= notch_y:
        return "notch_west"
    return "inside"


signal_pins = {name: pin for name, pin in pins.items() if name not in SUPPLY_USE}
misplaced = []
drain_positions = []
for name, pin in signal_pins.items():
    wanted = required_edge(name)
    if not pin["shapes"] or wanted is None or pin["use"] not in (None, "SIGNAL", "CLOCK"):
        misplaced.append(f"{name} (no shape, edge or signal use)")
        continue
    for layer, rectangle in pin["shapes"]:
        if pin_edge(rectangle) != wanted or layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {pin_edge(rectangle)} {layer}")
    left, bottom = pin["shapes"][0][1][:2]
    if wanted == "notch_south":
        drain_positions.append((width - left, name))
    elif wanted == "notch_west":
        drain_positions.append((width - notch_x + bottom, name))
if misplaced:
    fail(f"{len(misplaced)} signal pins off their edge, first {misplaced[:5]}")
else:
    passed(f"{len(signal_pins)} signal pins, each on its edge within {SIGNAL_LAYERS[-1]}")

missing = [name for name in drain_order if name not in signal_pins]
if missing:
    fail(f"{len(missing)} drain pins of {order_path} missing, first {missing[:5]}")
elif [name for _, name in sorted(drain_positions)] == drain_order:
    passed(f"{len(drain_order)} drain pins along the notch in the order of {order_path}")
else:
    fail(f"drain pins are not in the order of {order_path}")

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

for name, use in SUPPLY_USE.items():
    pin = pins.get(name)
    if pin is None or pin["use"] != use:
        fail(f"{name} is not a pin with USE {use}")
        continue
    straps = [r for layer, r in pin["shapes"] if layer == SUPPLY_LAYER]
    short = []
    for r in straps:
        leg_top = notch_y if r[2] > notch_x else height
        if (r[3] - r[1] < r[2] - r[0] or r[1] > STRAP_END_UM * 1000
                or r[3] < leg_top - STRAP_END_UM * 1000 or in_notch(r)):
            short.append(f"x {r[0] / 1000:.3f}")
    if not straps or len(straps) != len(pin["shapes"]) or short:
        fail(f"{name} pin shapes are not whole {SUPPLY_LAYER} straps over the L: {short[:5]}")
    else:
        passed(f"{name} USE {use}: {len(straps)} {SUPPLY_LAYER} straps, each across its leg of the L")

power = [r for _, r in pins.get("VDD", {"shapes": []})["shapes"]]
ground = [r for _, r in pins.get("VSS", {"shapes": []})["shapes"]]
touching = [(a, b) for a in power for b in ground
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]
if touching:
    fail(f"{len(touching)} VDD straps overlap VSS straps")

if failures:
    print(f"check_lef: FAIL {len(failures)} problems in {lef_path}")
    sys.exit(1)
print(f"check_lef: PASS {lef_path}")
