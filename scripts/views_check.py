#!/usr/bin/env python3
# Hand-off view acceptance

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
COMPARED = CORNERS
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
STATUSES = {"timed", "none", "clock", "constant"}

failures = []


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)
    return passed


def views_list():
    names = ["ascella_ll.gds", "ascella_ll.lef", "ascella_ll.v", "ascella_ll_func.sdc", "ascella_ll_shift.sdc"]
    names += [f"ascella_ll_{corner}.spef" for corner in CORNERS]
    names += [f"ascella_ll_{mode}_{corner}{side}.lib" for mode in MODES for corner in CORNERS for side in ("", "_early")]
    return names


def read_outline(path):
    match = re.search(r"DIE_AREA\s*=\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", path.read_text())
    if not match:
        raise ValueError(f"{path}: no DIE_AREA")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def read_kit(kit):
    types = {}
    tech = sorted((kit / "lef").glob("*tech*.lef"))
    if len(tech) != 1:
        raise ValueError(f"expected one technology LEF in {kit / 'lef'}, found {len(tech)}")
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)\s*;", tech[0].read_text(), re.M):
        types[name] = kind
    layers = {}
    properties = sorted((kit / "KLayout").glob("*.lyp"))
    if len(properties) != 1:
        raise ValueError(f"expected one layer property file in {kit / 'KLayout'}, found {len(properties)}")
    for layer, datatype, name, purpose in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+(drawing|pin|label)</name>",
                                                      properties[0].read_text()):
        layers[(name, purpose)] = (int(layer), int(datatype))
    if not types or not layers:
        raise ValueError("no layers found in the kit")
    return types, layers


def read_lef(path):
    lines = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
    lef = {"macro": None, "class": None, "size": None, "symmetry": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            lef["macro"] = words[1]
        elif key == "CLASS" and pin is None:
            lef["class"] = words[1]
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "SYMMETRY":
            lef["symmetry"] = words[1:]
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise ValueError(f"{path.name}:{number}: RECT outside a pin or OBS")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in lef["pins"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1 and layer is not None and pin is None:
            in_obs = False
        elif key not in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "FOREIGN", "ORIGIN", "PORT",
                         "SHAPE", "CLASS"}:
            raise ValueError(f"{path.name}:{number}: unparsed line '{line}'")
    return lef


def check_lef(lef, outline, types):
    signal = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    verdict(lef["macro"] == "ascella_ll" and lef["class"] == "BLOCK", f"abstract: MACRO {lef['macro']}, CLASS {lef['class']}")
    size = lef["size"]
    # Compare to 1 nm, the database unit.
    verdict(size is not None and abs(size[0] - outline[0]) < 0.0005 and abs(size[1] - outline[1]) < 0.0005,
            f"abstract: SIZE {size} against the frozen outline {outline[0]:.3f} x {outline[1]:.3f} um")
    verdict(lef["symmetry"] == ["Y"], f"abstract: SYMMETRY {' '.join(lef['symmetry'] or ['none'])}, which allows R0 and MY")
    undirected = sorted(name for name, pin in lef["pins"].items() if pin["direction"] is None or not pin["shapes"])
    verdict(not undirected, f"abstract: {len(undirected)} pins without a direction or a shape {' '.join(undirected[:8])}")

    # Check that every signal pin sits on the outline
    width, height = size or outline
    inside = sorted(name for name, pin in signal.items()
                    if not all(box[0] <= 0 or box[1] <= 0 or box[2] >= width - 0.0005 or box[3] >= height - 0.0005
                               for _, box in pin["shapes"]))
    verdict(not inside, f"abstract: {len(signal) - len(inside)} of {len(signal)} signal pins on the outline {' '.join(inside[:8])}")

    # Check the supply pins and what covers them
    for name, (use, _) in SUPPLIES.items():
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        verdict(pin is not None and pin["use"] == use and pin["direction"] == "INOUT",
                f"abstract: {name} USE {pin['use'] if pin else 'missing'} on {' '.join(layers)}, {len(pin['shapes']) if pin else 0} shapes")
    foreign = sorted(layer for layer in lef["obs"] if types.get(layer) != "ROUTING")
    verdict(not foreign, f"abstract: obstructions on layers that are no routing layers: {' '.join(foreign) or 'none'}")
    covered = [(name, layer) for name in SUPPLIES if name in lef["pins"] for layer, box in lef["pins"][name]["shapes"]
               if any(overlaps(box, other) for other in lef["obs"].get(layer, []))]
    verdict(not covered, f"abstract: {len(covered)} supply pin shapes lie under an obstruction")
    return signal


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_gds(path, lef, layers, types):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "ascella_ll":
        verdict(False, f"layout: top cells {' '.join(cell.name for cell in tops)}, expected ascella_ll alone")
        return
    top = tops[0]
    dbu = layout.dbu

    def box(values):
        return kdb.Box(*(round(value / dbu) for value in values))

    # Compare the outline
    width, height = lef["size"]
    verdict(top.bbox() == box((0, 0, width, height)), f"layout: extent {top.dbbox()} equals the abstract's SIZE")

    # Compare pin shapes and labels layer by layer
    pin_layers = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]})
    labels = {}
    for layer in pin_layers:
        if (layer, "pin") not in layers or (layer, "label") not in layers:
            verdict(False, f"layout: the kit maps no pin or label layer for {layer}")
            continue
        shapes = set()
        for shape in top.shapes(layout.layer(*layers[(layer, "pin")])).each():
            if shape.is_box() or shape.is_polygon():
                shapes.add(shape.bbox())
        expected = {box(values) for pin in lef["pins"].values() for shape_layer, values in pin["shapes"] if shape_layer == layer}
        verdict(shapes == expected, f"layout: {len(shapes)} pin shapes on {layer}, the abstract has {len(expected)} "
                                    f"({len(expected - shapes)} missing, {len(shapes - expected)} extra)")
        for shape in top.shapes(layout.layer(*layers[(layer, "label")])).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))
    unlabelled = sorted(name for name in lef["pins"] if name not in labels)
    unknown = sorted(name for name in labels if name not in lef["pins"])
    verdict(not unlabelled, f"layout: {len(lef['pins']) - len(unlabelled)} of {len(lef['pins'])} abstract pins have a label {' '.join(unlabelled[:8])}")
    verdict(not unknown, f"layout: {len(unknown)} labels name no abstract pin {' '.join(unknown[:8])}")
    misplaced = sorted(name for name, found in labels.items() if name in lef["pins"] and not all(
        any(shape_layer == layer and box(values).contains(point) for shape_layer, values in lef["pins"][name]["shapes"])
        for layer, point in found))
    verdict(not misplaced, f"layout: {len(misplaced)} labels lie outside their pin's shape on its layer {' '.join(misplaced[:8])}")

    # Check that the abstract covers every routing layer that the layout draws on
    for layer in sorted((name for name, kind in types.items() if kind == "ROUTING"), key=lambda name: (len(name), name)):
        if (layer, "drawing") not in layers:
            continue
        index = layout.find_layer(*layers[(layer, "drawing")])
        if index is None:
            continue
        drawn = kdb.Region(top.begin_shapes_rec(index))
        if drawn.is_empty():
            continue
        cover = kdb.Region()
        for values in lef["obs"].get(layer, []):
            cover.insert(box(values))
        for pin in lef["pins"].values():
            for shape_layer, values in pin["shapes"]:
                if shape_layer == layer:
                    cover.insert(box(values))
        bare = drawn - cover
        verdict(bare.is_empty(), f"layout: {layer} drawn shapes covered by the abstract's obstructions and pins"
                                 + ("" if bare.is_empty() else f", {bare.count()} pieces bare, first at {bare.bbox().to_dtype(dbu)}"))


def read_liberty(path):
    text = path.read_text()
    library = re.search(r'^library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cell = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    pins = {}
    # Take each pin's direction, or its bus's when the pin has none.
    bus_direction = None
    pin_name = None
    for line in text.splitlines():
        bus = re.match(r'\s*bus\s*\(\s*"?([^")]+?)"?\s*\)', line)
        pin = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if bus:
            bus_direction = None
            pin_name = None
        elif pin:
            pin_name = pin.group(1)
            pins[pin_name] = bus_direction
        elif direction:
            if pin_name is None:
                bus_direction = direction.group(1)
            else:
                pins[pin_name] = direction.group(1)
    supplies = dict(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)\s*;', text))
    maps = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)", text))
    return (library.group(1) if library else None), cell, pins, supplies, maps


def check_liberty(views, signal):
    for name in (f"ascella_ll_{mode}_{corner}{side}" for mode in MODES for corner in CORNERS for side in ("", "_early")):
        path = views / f"{name}.lib"
        if path.is_file():
            library, cells, pins, supplies, maps = read_liberty(path)
            verdict(library == name and cells == ["ascella_ll"],
                    f"{path.name}: library {library}, cells {' '.join(cells)}")
            verdict(supplies == {name: kind for name, (_, kind) in SUPPLIES.items()} and set(maps) == set(SUPPLIES)
                    and not set(pins) & set(SUPPLIES),
                    f"{path.name}: supplies {' '.join(f'{name} {kind}' for name, kind in sorted(supplies.items())) or 'none'} as pg_pin, "
                    f"voltage map {' '.join(sorted(maps)) or 'none'}, supply signal pins {' '.join(sorted(set(pins) & set(SUPPLIES))) or 'none'}")
            compare_pins(path.name, {name: (direction or "").lower() for name, direction in pins.items() if name not in SUPPLIES},
                         signal)


def compare_pins(view, found, signal):
    expected = {name: pin["direction"].lower() for name, pin in signal.items()}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    verdict(not missing and not extra and not turned,
            f"{view}: {len(found)} signal pins against the abstract's {len(expected)}"
            + (f", lacks {len(missing)} pins of the abstract: {' '.join(missing[:8])}" if missing else "")
            + (f", has {len(extra)} pins the abstract lacks: {' '.join(extra[:8])}" if extra else "")
            + (f", {len(turned)} in another direction: {' '.join(turned[:8])}" if turned else ""))


def check_netlist(path, signal):
    text = path.read_text()
    module = re.search(r"^module\s+ascella_ll\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not verdict(module is not None, f"{path.name}: module ascella_ll"):
        return
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    compare_pins(path.name, ports, signal)
    physical = re.findall(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", text, re.M)
    verdict(not physical, f"{path.name}: {len(physical)} physical-only cells")


def read_table(path):
    table = {"verdicts": [], "ports": {}, "sdc": None, "end": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "verdict" and len(fields) == 3 and fields[1] in ("pass", "fail"):
            table["verdicts"].append((fields[1] == "pass", fields[2]))
        elif fields[0] == "port" and len(fields) == 7:
            name, direction, status, setup, hold, behind = fields[1:]
            table["ports"][name] = (direction, status, None if setup == "-" else float(setup),
                                    None if hold == "-" else float(hold), behind)
        elif fields[0] == "sdc" and len(fields) == 4:
            table["sdc"] = tuple(int(value) for value in fields[1:])
        elif fields[0] == "end" and len(fields) == 1:
            table["end"] = True
        else:
            raise ValueError(f"{path.name}:{number}: unparsed line '{line}'")
    return table


# Find the ports that a bound without clock latency times, which a model cannot carry
def bounded_ports(path):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            ports.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    return ports


def tied_outputs(path):
    return set(re.findall(r"^\s*TIE(?:HI|LO)\w*\s+\S+\s*\(\s*\.\w+\(([^)\s]+)\)\s*\);", path.read_text(), re.M))


def check_tables(check, bound, signal, views):
    tables = {}
    names = ["strip_all_all"] + [f"model_{mode}_{corner}" for mode in MODES for corner in CORNERS] \
        + [f"flat_{mode}_{corner}" for mode in MODES for corner in COMPARED]
    for name in names:
        path = check / f"{name}.txt"
        try:
            table = read_table(path)
        except (OSError, ValueError) as error:
            verdict(False, f"{name}: {error}")
            continue
        if not verdict(table["end"], f"{name}: session ran to its end"):
            continue
        for passed, text in table["verdicts"]:
            verdict(passed, f"{name}: {text}")
        tables[name] = table

    # Check that every port is timed, constant, a clock, or reaches nothing in the layout either
    clocks = {port for name, table in tables.items() for port, entry in table["ports"].items() if entry[1] == "clock"}
    tied = tied_outputs(views / "ascella_ll.v") if (views / "ascella_ll.v").is_file() else set()
    for name, table in tables.items():
        if not table["ports"]:
            continue
        mode = name.split("_")[1]
        flat = tables.get(f"flat_{mode}_slow")
        counts = {}
        for entry in table["ports"].values():
            counts[entry[1]] = counts.get(entry[1], 0) + 1
        # A port that no constraint reaches is "none" here and fails below, in flat timing unless it reaches
        # nothing and in a model unless flat timing has it untimed too.
        unknown = sorted(port for port, entry in table["ports"].items() if entry[1] not in STATUSES)
        verdict(not unknown, f"{name}: {', '.join(f'{count} {status}' for status, count in sorted(counts.items()))}"
                             + (f"; unknown status at {' '.join(unknown[:8])}" if unknown else ""))
        compare_pins(f"{name} ports", {port: entry[0] for port, entry in table["ports"].items()}, signal)
        if flat is None:
            verdict(False, f"{name}: no flat timing of {mode} to hold it to")
            continue
        bounded = bounded_ports(views / f"ascella_ll_{mode}.sdc") if (views / f"ascella_ll_{mode}.sdc").is_file() else set()
        differ = sorted(port for port, entry in table["ports"].items()
                        if port in flat["ports"] and entry[1] != flat["ports"][port][1] and port not in bounded)
        loose = sorted(port for port, entry in table["ports"].items()
                       if port in flat["ports"] and entry[1] != flat["ports"][port][1] and port in bounded)
        verdict(not differ, f"{name}: {len(differ)} ports whose status differs from flat timing "
                            + " ".join(f"{port} ({table['ports'][port][1]}, flat {flat['ports'][port][1]})" for port in differ[:6]))
        if loose:
            print(f"views: {name}: {len(loose)} ports bounded without clock latency differ in status, not judged: {' '.join(loose[:8])}")
        if name.startswith("flat_"):
            unexplained = sorted(port for port, entry in table["ports"].items() if entry[1] == "none" and not (
                (entry[0] == "input" and entry[4] == "0") or (entry[0] == "output" and port in tied) or port in clocks))
            verdict(not unexplained, f"{name}: {len(unexplained)} untimed ports that reach logic "
                                     + " ".join(f"{port} ({table['ports'][port][4]})" for port in unexplained[:6]))

    # Compare the models' port slacks with flat timing
    # Only ports with a budget against a clock are compared. A bound that ignores clock latency, as on the resets,
    # the lane locks and the ports that the tester holds still, becomes an arc that counts the block's own latency.
    for mode in MODES:
        try:
            bounded = bounded_ports(views / f"ascella_ll_{mode}.sdc")
        except OSError as error:
            verdict(False, f"{mode}: {error}")
            continue
        for corner in COMPARED:
            model = tables.get(f"model_{mode}_{corner}")
            flat = tables.get(f"flat_{mode}_{corner}")
            if model is None or flat is None:
                verdict(False, f"{mode} {corner}: no model or flat table to compare")
                continue
            rows = {"setup": [], "hold": []}
            for port, entry in sorted(model["ports"].items()):
                other = flat["ports"].get(port)
                if other is None or entry[1] != "timed" or other[1] != "timed" or port in bounded:
                    continue
                for index, side in ((2, "setup"), (3, "hold")):
                    mine, theirs = entry[index], other[index]
                    if mine is None and theirs is None:
                        continue
                    difference = float("inf") if mine is None or theirs is None else mine - theirs
                    rows[side].append((abs(difference), difference, port, mine, theirs))
            print(f"views: {mode} {corner}: {len(bounded)} ports bounded without clock latency are not compared")
            for side in ("setup", "hold"):
                if not rows[side]:
                    verdict(False, f"{mode} {corner} {side}: no port compared")
                    continue
                size, difference, port, mine, theirs = max(rows[side])
                optimistic = max(row[1] for row in rows[side])
                verdict(size <= bound, f"{mode} {corner} {side}: largest model-to-flat difference {difference:+.2f} ps at {port} "
                                       f"(model {mine}, flat {theirs}), most optimistic {optimistic:+.2f} ps, "
                                       f"over {len(rows[side])} ports, bound {bound} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--check", type=Path, required=True, help="tables of flow/views_accept.tcl")
    parser.add_argument("--kit", type=Path, required=True, help="platform folder of the PDK")
    parser.add_argument("--outline", type=Path, required=True, help="frozen outline, flow/outline.mk")
    parser.add_argument("--bound", type=float, required=True, help="largest model-to-flat slack difference in ps")
    args = parser.parse_args()

    # Check that every view is there
    for name in views_list():
        path = args.views / name
        verdict(path.is_file() and path.stat().st_size > 0,
                f"{name} {path.stat().st_size if path.is_file() else 0} bytes")

    try:
        outline = read_outline(args.outline)
        types, layers = read_kit(args.kit)
        lef = read_lef(args.views / "ascella_ll.lef")
    except (OSError, ValueError) as error:
        verdict(False, f"abstract: {error}")
        return finish()

    print("views: abstract")
    signal = check_lef(lef, outline, types)
    print("views: layout")
    try:
        check_gds(args.views / "ascella_ll.gds", lef, layers, types)
    except (OSError, RuntimeError) as error:
        verdict(False, f"layout: {error}")
    print("views: timing models and netlist")
    check_liberty(args.views, signal)
    if (args.views / "ascella_ll.v").is_file():
        check_netlist(args.views / "ascella_ll.v", signal)
    print("views: sessions")
    check_tables(args.check, args.bound, signal, args.views)
    return finish()


def finish():
    print(f"views: {len(failures)} failures" if failures else "views: every view accepted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
