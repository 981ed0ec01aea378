#!/usr/bin/env python3
# Supply pins and output arcs of a timing model

import argparse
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


def anchor(body, load, targets):
    def shift(match):
        edge = match.group(2)
        axis = [float(value) for value in match.group(3).split(",")]
        values = [float(value) for value in match.group(4).split(",")]
        offset = targets[edge] - interpolate(axis, values, load)
        return match.group(1) + ",".join(f"{value + offset:.5f}" for value in values) + match.group(5)
    return TABLE.sub(shift, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path, help="Liberty file written by write_timing_model, changed in place")
    parser.add_argument("--area", type=float, required=True, help="outline area in um2")
    parser.add_argument("--outputs", type=Path, required=True,
                        help="late and early arrival of each output at its load, from flow/views_corner.tcl")
    args = parser.parse_args()
    text = args.model.read_text()
    outputs = read_outputs(args.outputs)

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
    print(f"views_liberty: {args.model.name} and {early_path.name}: VDD and VSS as pg_pin, {count} signal pins related "
          f"to them, {len(anchored)} outputs set to flat timing, {len(kept)} kept ({' '.join(kept[:6])}), "
          f"area {args.area:.2f} um2")


if __name__ == "__main__":
    main()
