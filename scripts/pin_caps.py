#!/usr/bin/env python3
"""List the input pins of a timing model with the largest capacitance, and the delay of each pin's budget driver into it.

Reads a model that ``make views`` wrote, the drivers file of the same session and the corner's kit libraries, and
prints an RST table for doc/integration.rst. The delay is the driver's at an ideal input edge into the lumped pin
capacitance, less its delay at no load, as scripts/views_liberty.py takes it out of the model's arcs.

    python3 scripts/pin_caps.py build/views/ascella_ll_func_slow.lib build/views/work/drivers_func_slow.txt \
        --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/*SS*.lib.gz --top 6
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_liberty import group, lookup, read_driver_tables, read_drivers  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("model", type=Path)
    parser.add_argument("drivers", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--top", type=int, default=6)
    args = parser.parse_args()
    text = args.model.read_text()
    drivers = read_drivers(args.drivers)
    tables = read_driver_tables(args.liberty, sorted(set(drivers.values())))
    cell = re.search(r"^\s*cell\s*\(\s*\"?ascella_ll\"?\s*\)\s*\{", text, re.M)
    if not cell:
        sys.exit(f"pin_caps: {args.model.name} has no cell ascella_ll")
    body = group(text, cell.start())
    rows = []
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', body, re.M):
        pin = group(body, match.start())
        if not re.search(r"direction\s*:\s*input\s*;", pin):
            continue
        capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)\s*;", pin, re.M)
        if not capacitance:
            sys.exit(f"pin_caps: input pin {match.group(1)} of {args.model.name} has no capacitance")
        name = match.group(1)
        if name not in drivers:
            sys.exit(f"pin_caps: input pin {name} of {args.model.name} has no driver in {args.drivers.name}")
        load = float(capacitance.group(1))
        table = tables[drivers[name]]
        delay = {edge: lookup(table[edge], 0.0, load) - lookup(table[edge], 0.0, 0.0) for edge in ("rise", "fall")}
        rows.append((load, name, delay, drivers[name][0]))
    if len(rows) <= args.top:
        sys.exit(f"pin_caps: {args.model.name} has {len(rows)} input pins, not more than {args.top}")
    rows.sort(key=lambda row: (-row[0], row[1]))
    # The kit's tables are in fF and ps, and the model's loads are looked up in them as they stand
    unit = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)', text, re.I)
    time_unit = re.search(r'time_unit\s*:\s*"1ps"\s*;', text)
    if not unit or not time_unit:
        sys.exit(f"pin_caps: {args.model.name} is not in fF and ps")
    print(f"pin_caps: {args.model.name}, {len(rows)} input pins; every other pin is below "
          f"{rows[args.top][0]:.1f} fF (next {rows[args.top][1]})")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Pin")
    print("     - Capacitance (fF)")
    print("     - Driver delay into it, rise / fall (ps)")
    for load, name, delay, driver in rows[:args.top]:
        print(f"   * - ``{name}``")
        print(f"     - {load:.1f}")
        print(f"     - {delay['rise']:.1f} / {delay['fall']:.1f} ({driver})")


if __name__ == "__main__":
    main()
