#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import sys
from pathlib import Path

VIEWS = ["ascella_ll.gds", "ascella_ll.lef", "ascella_ll.v",
         "ascella_ll_slow.lib", "ascella_ll_fast.lib",
         "ascella_ll_slow.spef", "ascella_ll_fast.spef",
         "ascella_ll_func.sdc", "ascella_ll_shift.sdc"]

# ASAP7 masters that carry no logic
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", re.M)

failures = []


def fail(message):
    print(f"VIEWS FAIL: {message}")
    failures.append(message)


def read_database(path):
    die = None
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "die":
            die = [float(value) for value in fields[1:]]
        elif len(fields) == 4 and fields[0] == "pin":
            pins[fields[1]] = fields[2]
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if die is None:
        raise ValueError(f"{path}: no die line")
    return die, pins


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = dict(re.findall(r"^\s+PIN\s+(\S+)\s*\n\s+DIRECTION\s+(\w+)\s*;", text, re.M))
    pin_count = len(re.findall(r"^\s+PIN\s+\S+", text, re.M))
    if len(pins) != pin_count:
        raise ValueError(f"{path}: {pin_count - len(pins)} PIN entries without a DIRECTION line")
    return macro.group(1) if macro else None, size, pins


def compare_names(view, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        fail(f"{view} lacks {len(missing)} block terminals: {' '.join(missing[:8])}")
    if extra:
        fail(f"{view} has {len(extra)} pins that the database lacks: {' '.join(extra[:8])}")
    return not missing and not extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True, help="die and terminals written by flow/views.tcl")
    parser.add_argument("--lef", type=Path, help="abstract to check in place of the one in --views")
    args = parser.parse_args()

    # Check that every view is there
    for name in VIEWS:
        path = args.views / name
        if not path.is_file():
            fail(f"{name} is missing")
        elif path.stat().st_size == 0:
            fail(f"{name} is empty")
        else:
            print(f"views: {name} {path.stat().st_size} bytes")

    # Read the database record
    try:
        die, terminals = read_database(args.database)
    except (OSError, ValueError) as error:
        fail(f"database record: {error}")
        return finish()
    print(f"views: database die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(terminals)} terminals")

    # Compare the abstract with the database
    lef = args.lef or args.views / "ascella_ll.lef"
    try:
        macro, size, pins = read_lef(lef)
    except (OSError, ValueError) as error:
        fail(f"abstract: {error}")
        return finish()
    if macro != "ascella_ll":
        fail(f"{lef.name} has macro {macro}, not ascella_ll")
    if size is None:
        fail(f"{lef.name} has no SIZE")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        # Compare to 1 nm, the database unit.
        if abs(width - (die[2] - die[0])) > 0.0005 or abs(height - (die[3] - die[1])) > 0.0005:
            fail(f"{lef.name} SIZE {width} BY {height} differs from the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
        else:
            print(f"views: {lef.name} SIZE {width} BY {height} equals the die")
    if compare_names(lef.name, pins, terminals):
        turned = [name for name, direction in pins.items() if direction.lower() != terminals[name]]
        if turned:
            fail(f"{lef.name} gives {len(turned)} pins another direction: {' '.join(sorted(turned)[:8])}")
        else:
            print(f"views: {lef.name} has the {len(pins)} block terminals with their directions")

    # Compare the timing models' pins with the database
    for corner in ("slow", "fast"):
        path = args.views / f"ascella_ll_{corner}.lib"
        if not path.is_file():
            continue
        text = path.read_text()
        if not re.search(r'^\s*cell\s*\(\s*"?ascella_ll"?\s*\)', text, re.M):
            fail(f"{path.name} has no cell ascella_ll")
        if compare_names(path.name, re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M), terminals):
            print(f"views: {path.name} has the {len(terminals)} block terminals")

    # Check that the netlist holds no physical-only cells
    netlist = args.views / "ascella_ll.v"
    if netlist.is_file():
        text = netlist.read_text()
        if not re.search(r"^module\s+ascella_ll\b", text, re.M):
            fail("ascella_ll.v has no module ascella_ll")
        physical = PHYSICAL_ONLY.findall(text)
        if physical:
            fail(f"ascella_ll.v holds {len(physical)} physical-only cells")
        else:
            print("views: ascella_ll.v holds no physical-only cells")

    return finish()


def finish():
    if failures:
        print(f"views: {len(failures)} failures")
        return 1
    print("views: every view checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
