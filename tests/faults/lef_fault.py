# ==============================================================================
# lef_fault.py    Bad abstracts for check_lef.py
# ==============================================================================

# Run as: python3 tests/faults/lef_fault.py LEF OUT_DIR
#
# Writes three copies of the abstract, each with one fault, and passes only
# when check_lef.py fails on each of them for that fault.

import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_lef.py")

lef_path, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
with open(lef_path) as lef:
    text = lef.read()


def pin_rectangle(name):
    match = re.search(rf"  PIN {re.escape(name)}\n.*?RECT +([\d. ]+?) ;", text, re.S)
    return match.group(1)


def moved(rectangle, dx):
    left, bottom, right, top = (float(value) for value in rectangle.split())
    return f"{left + dx:.3f} {bottom:.3f} {right + dx:.3f} {top:.3f}"


# drain_valid 1 um into the block, off the notch's west edge
valid = pin_rectangle("drain_valid")
off_edge = text.replace(f"RECT  {valid} ;", f"RECT  {moved(valid, -1.0)} ;", 1)

# An M3 obstruction over the notch
over_notch = text.replace("    LAYER M3 ;\n", "    LAYER M3 ;\n      RECT 150.000 90.000 160.000 100.000 ;\n", 1)

# drain_data[0] and drain_data[1] swapped along the notch's south edge
first, second = pin_rectangle("drain_data[0]"), pin_rectangle("drain_data[1]")
swapped = text.replace(f"RECT  {first} ;", "FIRST", 1).replace(f"RECT  {second} ;", f"RECT  {first} ;", 1)
swapped = swapped.replace("FIRST", f"RECT  {second} ;", 1)

faults = [
    ("off_edge", off_edge, "signal pins off their edge, first ['drain_valid on inside M4']"),
    ("over_notch", over_notch, "M3 obstruction is not exactly the L"),
    ("swapped", swapped, "drain pins are not in the order"),
]
caught = 0
for name, bad_text, expected in faults:
    if bad_text == text:
        print(f"lef_fault: {name} was not planted")
        continue
    bad_path = os.path.join(out_dir, f"{name}.lef")
    with open(bad_path, "w") as bad:
        bad.write(bad_text)
    result = subprocess.run([sys.executable, CHECK, bad_path],
                            capture_output=True, text=True)
    if result.returncode != 0 and expected in result.stdout:
        caught += 1
        print(f"lef_fault: {name} caught: {expected}")
    else:
        print(f"lef_fault: {name} not caught as expected")
        print(result.stdout)

print(f"lef_fault: {caught} of {len(faults)} bad abstracts caught")
sys.exit(0 if caught == len(faults) else 1)
