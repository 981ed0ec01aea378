#!/usr/bin/env python3
# Supply pins, port drivers and output arcs of a timing model

import argparse
import gzip
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
TIMING = re.compile(r"^(\s*)timing\(\)\s*\{\n(.*?)^\1\}\n", re.M | re.S)
TABLE = re.compile(r'(cell_(rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\(")([^"]+)("\);)')


def interpolate(axis, values, x):
    for index in range(1, len(axis)):
        if x <= axis[index] or index == len(axis) - 1:
            low, high = axis[index - 1], axis[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (x - low) / (high - low)
    return values[0]


def read_outputs(path):
    outputs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 6:
            key = fields[0]
        elif len(fields) == 8 and fields[0] == "through":
            key = (fields[1], fields[2])
        else:
            sys.exit(f"views_liberty: {path.name}:{number}: unparsed line '{line}'")
        load, late_rise, late_fall, early_rise, early_fall = (float(value) for value in fields[-5:])
        outputs[key] = (load, {"rise": late_rise, "fall": late_fall}, {"rise": early_rise, "fall": early_fall})
    return outputs


def read_drivers(path):
    drivers = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"views_liberty: {path.name}:{number}: unparsed line '{line}'")
        drivers[fields[0]] = (fields[1], fields[2])
    return drivers


def group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.strip()) if value]


# Read each driving cell's delay tables from the corner's libraries
def read_driver_tables(paths, cells):
    tables = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else path.open()).read()
        templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            templates[match.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", match.group(2))
        for cell, pin in cells:
            match = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text, re.M)
            if not match:
                continue
            if (cell, pin) in tables:
                sys.exit(f"views_liberty: {cell} is in more than one library")
            body = group(text, match.start())
            output = re.search(r"^\s*pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", body, re.M)
            pin_text = group(body, output.start()) if output else ""
            timings = [group(pin_text, item.start()) for item in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", pin_text, re.M)]
            if len(timings) != 1:
                sys.exit(f"views_liberty: {cell} pin {pin} has {len(timings)} timing groups, expected one from a single input")
            found = {}
            for edge in ("rise", "fall"):
                table = re.search(r"cell_" + edge + r"\s*\(\s*(\w+)\s*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                                  r"\s*values\s*\((.*?)\);", timings[0], re.S)
                variables = templates.get(table.group(1)) if table else None
                if not variables or sorted(variables) != ["input_net_transition", "total_output_net_capacitance"]:
                    sys.exit(f"views_liberty: {cell} pin {pin} has no cell_{edge} table over slew and load")
                rows = [numbers(row) for row in re.findall(r'"([^"]+)"', table.group(4))]
                axes = (numbers(table.group(2)), numbers(table.group(3)))
                if variables[0] == "total_output_net_capacitance":
                    axes = axes[::-1]
                    rows = [list(column) for column in zip(*rows)]
                found[edge] = (axes[0], axes[1], rows)
            tables[(cell, pin)] = found
    missing = sorted(f"{cell}/{pin}" for cell, pin in cells if (cell, pin) not in tables)
    if missing:
        sys.exit(f"views_liberty: no library has the driving cell {' '.join(missing)}")
    return tables


# Look up a table as the timer does, extrapolating from the outer segment
def lookup(table, slew, load):
    def segment(axis, x):
        index = 0
        while index < len(axis) - 2 and x >= axis[index + 1]:
            index += 1
        return index, (x - axis[index]) / (axis[index + 1] - axis[index])
    slews, loads, rows = table
    i, u = segment(slews, slew)
    j, v = segment(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def shift_values(body, offsets):
    def shift(match):
        offset = offsets.get(match.group(1))
        if offset is None:
            return match.group(0)
        values = re.sub(r"-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + offset:.5f}", match.group(3))
        return match.group(1) + match.group(2) + values + match.group(4)
    return re.sub(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)(\s*\(\w+\)\s*\{.*?values\s*\()(.*?)(\);)",
                  shift, body, flags=re.S)


def anchor(body, load, targets):
    def shift(match):
        edge = match.group(2)
        axis = [float(value) for value in match.group(3).split(",")]
        values = [float(value) for value in match.group(4).split(",")]
        offset = targets[edge] - interpolate(axis, values, load)
        return match.group(1) + ",".join(f"{value + offset:.5f}" for value in values) + match.group(5)
    return TABLE.sub(shift, body)


# Set the arcs back by the delay that the chip adds at each pin
# The chip's own driver into the lumped pin capacitance precedes every arc from an input. Data inputs lose that delay
# from setup and gain it on hold, clock inputs the other way round, and the chip derates it late on the data and
# launch side and early on the capture side.
def set_back(content, delays, early, late, side):
    factor = late if side == "late" else early
    count = 0

    def delay(pin, edge):
        return delays.get(pin, {}).get(edge, 0.0)

    def pin_group(match):
        nonlocal count
        name = match.group(2)

        def timing_group(item):
            nonlocal count
            text = item.group(0)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            sense = re.search(r"timing_sense\s*:\s*(\w+)\s*;", text)
            kind = kind.group(1) if kind else "combinational"
            related = related.group(1) if related else None
            clock_edge = "fall" if kind.endswith("_falling") or kind == "falling_edge" else "rise"
            if re.match(r"(setup|recovery)_(rising|falling)$", kind):
                offsets = {f"{edge}_constraint": early * delay(related, clock_edge) - late * delay(name, edge)
                           for edge in ("rise", "fall")}
            elif re.match(r"(hold|removal)_(rising|falling)$", kind):
                offsets = {f"{edge}_constraint": early * delay(name, edge) - late * delay(related, clock_edge)
                           for edge in ("rise", "fall")}
            elif kind in ("rising_edge", "falling_edge"):
                offsets = {f"cell_{edge}": -factor * delay(related, clock_edge) for edge in ("rise", "fall")}
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                scale = early if kind.startswith("min") else late
                offsets = {f"cell_{edge}": -scale * delay(name, edge) for edge in ("rise", "fall")}
            elif kind == "combinational" and related:
                edges = {"positive_unate": {"rise": ["rise"], "fall": ["fall"]},
                         "negative_unate": {"rise": ["fall"], "fall": ["rise"]}}.get(sense.group(1) if sense else None,
                                                                                    {"rise": ["rise", "fall"], "fall": ["rise", "fall"]})
                pick = min if side == "late" else max
                offsets = {f"cell_{edge}": -factor * pick(delay(related, source) for source in edges[edge]) for edge in ("rise", "fall")}
            else:
                sys.exit(f"views_liberty: pin {name} has an arc of type {kind} that the driver correction does not know")
            if any(abs(offset) > 0 for offset in offsets.values()):
                count += 1
            return shift_values(text, offsets)

        return match.group(1) + TIMING.sub(timing_group, match.group(0)[len(match.group(1)):])

    content = re.sub(r'^(\s*)pin\("([^"]+)"\)\s*\{\n(.*?)^\1\}\n', pin_group, content, flags=re.M | re.S)
    return content, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path, help="Liberty file written by write_timing_model, changed in place")
    parser.add_argument("--area", type=float, required=True, help="outline area in um2")
    parser.add_argument("--outputs", type=Path, required=True,
                        help="late and early arrival of each output at its load, from flow/views_corner.tcl")
    parser.add_argument("--drivers", type=Path, required=True, help="driving cell and pin of each input port")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="libraries of the corner")
    parser.add_argument("--early", type=float, required=True, help="early derate of the block's constraints")
    parser.add_argument("--late", type=float, required=True, help="late derate of the block's constraints")
    args = parser.parse_args()
    text = args.model.read_text()
    outputs = read_outputs(args.outputs)
    drivers = read_drivers(args.drivers)
    tables = read_driver_tables(args.liberty, sorted(set(drivers.values())))

    # Find each driven pin's delay into its capacitance at an ideal input edge, less the delay at no load
    # That is the driving-cell delay that the timer adds at a port.
    delays = {}
    for name, driver in drivers.items():
        capacitance = re.search(r'^\s*pin\("' + re.escape(name) + r'"\)\s*\{[^{}]*?capacitance\s*:\s*([0-9.]+)\s*;', text, re.M)
        if not capacitance:
            sys.exit(f"views_liberty: {args.model.name} has no input pin {name} with a capacitance")
        load = float(capacitance.group(1))
        delays[name] = {edge: lookup(tables[driver][edge], 0.0, load) - lookup(tables[driver][edge], 0.0, 0.0)
                        for edge in ("rise", "fall")}

    # Name the supply voltages after the nominal one
    nominal = re.search(r"^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\n", text, re.M)
    if not nominal:
        sys.exit(f"views_liberty: {args.model.name} has no nom_voltage")
    indent, voltage = nominal.group(1), nominal.group(2)
    voltage_map = f"{indent}voltage_map (VDD, {voltage});\n{indent}voltage_map (VSS, 0.0);\n"
    text = text[:nominal.end()] + voltage_map + text[nominal.end():]

    # Turn the supply inputs into pg_pin groups
    # write_timing_model lists every block terminal as a pin, supplies too, which would make them signal inputs.
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*[0-9.]+\s*;\s*\}\n', re.M)
        text, count = pattern.subn(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                                                 f'{match.group(1)}  voltage_name : {name};\n'
                                                 f'{match.group(1)}  pg_type : {kind};\n'
                                                 f'{match.group(1)}}}\n', text)
        if count != 1:
            sys.exit(f"views_liberty: {args.model.name} has {count} input pins {name}, expected 1")

    # Set each output's arcs to flat timing at the output's load, late here and early in a copy
    # write_timing_model gives one table per arc, taken from the latest path, so a chip would time hold against the
    # block's slowest output path. The early copy is read as the corner's min library and carries the fastest one.
    # An output with more than one clocked arc, or an arc that flat timing did not find, keeps the tool's tables.
    texts = {"late": [], "early": []}
    anchored = []
    kept = []
    position = 0
    for match in re.finditer(r'^(\s*)pin\("([^"]+)"\)\s*\{\n(.*?)^\1\}\n', text, re.M | re.S):
        name, body = match.group(2), match.group(3)
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        groups = list(TIMING.finditer(body))
        clocked = [group for group in groups if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", group.group(2))]
        if not groups:
            continue
        targets = []
        for group in groups:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group.group(2))
            through = re.search(r"timing_type\s*:\s*combinational\s*;", group.group(2))
            key = (related.group(1), name) if through and related else name
            targets.append(outputs.get(key) if (through or len(clocked) == 1) else None)
        if None in targets:
            kept.append(name)
            continue
        capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)\s*;", body, re.M)
        for side in ("late", "early"):
            changed = body
            for group, (load, late, early) in reversed(list(zip(groups, targets))):
                load += float(capacitance.group(1)) if capacitance else 0.0
                changed = changed[:group.start(2)] + anchor(group.group(2), load, late if side == "late" else early) + changed[group.end(2):]
            texts[side].append(text[position:match.start(3)] + changed)
        position = match.end(3)
        anchored.append(name)
    if not anchored:
        sys.exit(f"views_liberty: {args.model.name}: no output arc matched {args.outputs.name}")
    late_text = "".join(texts["late"]) + text[position:]
    early_text = "".join(texts["early"]) + text[position:]
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", early_text, re.M)
    early_text = early_text[:library.start(1)] + library.group(1) + "_early" + early_text[library.end(1):]

    late_text, set_back_count = set_back(late_text, delays, args.early, args.late, "late")
    early_text, _ = set_back(early_text, delays, args.early, args.late, "early")

    # Relate every signal pin to the supplies, and give the cell its outline, which is what it takes in the floorplan
    early_path = args.model.with_name(args.model.stem + "_early.lib")
    for path, content in ((args.model, late_text), (early_path, early_text)):
        content, count = re.subn(r'^(\s*)(pin\("[^"]+"\)\s*\{\n)',
                                 lambda match: f"{match.group(1)}{match.group(2)}{match.group(1)}  related_power_pin : VDD;\n"
                                               f"{match.group(1)}  related_ground_pin : VSS;\n", content, flags=re.M)
        content, areas = re.subn(r"^(\s*area\s*:\s*)[0-9.]+\s*;?\s*$", lambda match: f"{match.group(1)}{args.area:.4f};",
                                 content, count=1, flags=re.M)
        if count == 0 or areas != 1:
            sys.exit(f"views_liberty: {path.name} has {count} signal pins and {areas} cell areas")
        path.write_text(content)
    largest = max(delays, key=lambda name: max(delays[name].values()))
    print(f"views_liberty: {args.model.name} and {early_path.name}: VDD and VSS as pg_pin, {count} signal pins related "
          f"to them, {len(anchored)} outputs set to flat timing, {len(kept)} kept ({' '.join(kept[:6])}), "
          f"{set_back_count} arcs set back by the driver delay of {len(delays)} pins (largest {max(delays[largest].values()):.2f} ps "
          f"at {largest}), area {args.area:.2f} um2")


if __name__ == "__main__":
    main()
