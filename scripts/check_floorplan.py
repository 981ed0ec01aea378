#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION = 53.0
# Allow 3 points above the target, because placement adds port and repair buffers to the floorplan's cells.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 3.0
PIN_HALO = 2.0
SIDE_HALO = 1.0
ASPECT = 4.5
ASPECT_TOLERANCE = 0.01
QUARTER_TURNS = {"E", "W", "FE", "FW"}
CLOCK_MUXES = {
    "u_core_clock_mux.u_mux": "core_clk",
    "u_rx_clock_mux0.u_mux": "rx_clk0",
    "u_rx_clock_mux1.u_mux": "rx_clk1",
    "u_rx_clock_mux2.u_mux": "rx_clk2",
    "u_rx_clock_mux3.u_mux": "rx_clk3",
    "u_hclk_mux.u_mux": "hclk",
}
# Chain i shifts lane i for i below 4, hclk at 4 and core_clk from 5 on. shift.sdc times each chain's ports by this order.
CHAIN_DOMAINS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"] + ["core_clk"] * 11


class Unreadable(Exception):
    pass


failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


# Makefile settings

def read_config(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line or line.startswith(("-include", "include", "ifeq", "ifneq", "else", "endif")):
            continue
        if re.fullmatch(r"export\s+\w+", line):
            continue
        match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|:=|=|\+=)\s*(.*)$", line)
        if not match:
            raise Unreadable(f"{path}: cannot read '{line}'")
        name, operator, value = match.groups()
        if operator == "?=" and name in settings:
            continue
        settings[name] = (settings.get(name, "") + " " + value).strip() if operator == "+=" else value.strip()
    return settings


def expand(value, settings):
    def lookup(match):
        name = match.group(1)
        if name in settings:
            return expand(settings[name], settings)
        if name in os.environ:
            return os.environ[name]
        raise Unreadable(f"flow setting refers to unknown $({name})")
    return re.sub(r"\$\((\w+)\)", lookup, value)


# LEF

def read_lef(path, masters):
    master = None
    pin = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"size": None, "class": None, "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            master["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append(tuple(float(word) for word in words[1:5]))
        elif pin is not None and words[0] == "END" and len(words) > 1:
            pin = None


# DEF

def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {section} section")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unreadable("DEF has no UNITS")
    units = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Unreadable("DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(value) / units for value in match.groups())

    for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, step = (int(match.group(index)) / units for index in (3, 4, 8))
        design["rows"].append((x, y, x + int(match.group(6)) * step))
    if not design["rows"]:
        raise Unreadable("DEF has no ROW")

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"component '{' '.join(words)}'")
        component = {"master": words[2], "place": None}
        if "PLACED" in words or "FIXED" in words:
            index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise Unreadable(f"component {words[1]} placement")
            component["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        design["components"][words[1]] = component

    for words in statements(text, "PINS"):
        if words[0] != "-":
            raise Unreadable(f"pin '{' '.join(words)}'")
        pin = {"use": "SIGNAL", "layers": set(), "place": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][words[1]] = pin

    for words in statements(text, "BLOCKAGES"):
        if words[:3] == ["-", "PLACEMENT", "RECT"]:
            numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(tuple(numbers[:4]))
        elif words[:2] != ["-", "LAYER"]:
            raise Unreadable(f"blockage '{' '.join(words)}'")

    for words in statements(text, "NETS"):
        if words[0] != "-":
            raise Unreadable(f"net '{' '.join(words)}'")
        net = {"pins": [], "layers": set()}
        index = 2
        while index < len(words) and words[index] == "(":
            net["pins"].append((words[index + 1], words[index + 2]))
            if words[index + 3] != ")":
                raise Unreadable(f"net {words[1]} connection")
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(words):
                net["layers"].add(words[position + 1])
        design["nets"][words[1]] = net
    return design


# Geometry

def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in QUARTER_TURNS:
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_side(component, masters):
    master = masters[component["master"]]
    box = placed_box(component, masters)
    sums = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            x, y = transform(((x1 + x2) / 2, (y1 + y2) / 2), master["size"], component["place"][2])
            width, height = box[2] - box[0], box[3] - box[1]
            sums["west"] += x
            sums["east"] += width - x
            sums["south"] += y
            sums["north"] += height - y
    return min(sums, key=sums.get)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"layer {name} is not a metal layer")
    return int(match.group(1))


# Checks

def check_placed(design, masters):
    unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if unknown:
        raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced"
           + (f", such as {unplaced[0]}" if unplaced else ""))


def check_outline(design):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    ratio = width / height
    report("outline", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
           f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 with the long edges north and south (target {ASPECT}:1)")


def core_box(design):
    rows = design["rows"]
    heights = sorted({y for _, y, _ in rows})
    top = heights[-1] + min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(x2 for _, _, x2 in rows), top)


def check_utilization(design, masters):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] and master["class"].startswith("CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / core_area
    report("utilization", UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION + UTILIZATION_ABOVE,
           f"{utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
           f"(target {UTILIZATION}%, -{UTILIZATION_BELOW} to +{UTILIZATION_ABOVE} points)")


def macro_groups(design, masters):
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    unplaced = [name for name, component in macros.items() if component["place"] is None]
    if unplaced:
        raise Unreadable(f"macro {unplaced[0]} is not placed")
    receive = sorted((name for name in macros if name.startswith("u_rx_buffer.")), key=lambda name: macros[name]["place"][0])
    transmit = sorted((name for name in macros if name not in receive), key=lambda name: macros[name]["place"][0])
    return macros, receive, transmit


def check_macros(design, masters):
    macros, receive, transmit = macro_groups(design, masters)
    core = core_box(design)
    middle = (core[0] + core[2]) / 2
    report("macro count", len(receive) == 4 and len(transmit) == 5,
           f"{len(receive)} receive banks, {len(transmit)} transmit-side macros (4 and 5 planned)")

    # Check orientation, pin sides and halves
    for group, facing, half in ((transmit, "east", "west"), (receive, "west", "east")):
        for name in group:
            component = macros[name]
            orient = component["place"][2]
            box = placed_box(component, masters)
            centre = (box[0] + box[2]) / 2
            in_half = centre < middle if half == "west" else centre > middle
            side = pin_side(component, masters)
            upright = orient not in QUARTER_TURNS
            report(f"macro {name}", upright and side == facing and in_half and inside(box, core),
                   f"{component['master']} {orient}, pins face {side} (planned {facing}, upright), "
                   f"centre at {centre:.1f} um in the {'west' if centre < middle else 'east'} half (planned {half})")


def check_halos(design, masters):
    macros, receive, transmit = macro_groups(design, masters)
    core = core_box(design)
    zones = []
    for name, component in macros.items():
        box = placed_box(component, masters)
        side = pin_side(component, masters)
        zone = [box[0] - SIDE_HALO, box[1] - SIDE_HALO, box[2] + SIDE_HALO, box[3] + SIDE_HALO]
        if side == "north":
            zone[3] = box[3] + PIN_HALO
        elif side == "south":
            zone[1] = box[1] - PIN_HALO
        elif side == "west":
            zone[0] = box[0] - PIN_HALO
        else:
            zone[2] = box[2] + PIN_HALO
        zone = (max(zone[0], core[0]), max(zone[1], core[1]), min(zone[2], core[2]), min(zone[3], core[3]))
        zones.append((name, zone))
        covered = any(inside(zone, blockage) for blockage in design["blockages"])
        report(f"keep-out {name}", covered, f"{PIN_HALO} um on the pin side, {SIDE_HALO} um elsewhere, "
               + ("covered by a placement blockage" if covered else "no placement blockage covers it"))

    # Find cells inside a keep-out
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        box = placed_box(component, masters)
        for macro, zone in zones:
            if overlap(box, zone):
                intruders.append(f"{name} ({component['master']}) by {macro}")
    report("keep-out cells", not intruders, f"{len(intruders)} cells inside a macro keep-out"
           + (f", such as {intruders[0]}" if intruders else ""))


def port_group(name):
    lane = re.fullmatch(r"(?:rx_data|tx_data)(\d)\[\d+\]|rx_(?:clk|locked)\[(\d)\]", name)
    if lane:
        return "south", int(lane.group(1) or lane.group(2))
    if re.match(r"(req|rsp)_", name) or name in ("core_clk", "core_rst_n"):
        return "north", None
    if name in ("hclk", "hresetn", "hsel", "hwrite", "hready", "hreadyout", "hresp") or re.fullmatch(r"(haddr|htrans|hsize|hwdata|hrdata)\[\d+\]", name):
        return "west", None
    if name in ("scan_clk", "scan_en", "test_mode") or re.fullmatch(r"scan_(in|out)\[\d+\]", name):
        return "east", None
    return None, None


def check_pins(design, top_layer):
    x1, y1, x2, y2 = design["die"]
    wrong = []
    lanes = {lane: [] for lane in range(4)}
    placed = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, lane = port_group(name)
        if side is None:
            raise Unreadable(f"port {name} has no planned edge")
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        found = min(distances, key=distances.get)
        if found != side:
            wrong.append(f"{name} on {found}")
        if any(layer_number(layer) > top_layer for layer in pin["layers"]):
            wrong.append(f"{name} on {'/'.join(sorted(pin['layers']))}")
        if lane is not None:
            lanes[lane].append((x, name))
        placed += 1
    report("pin sides", not wrong, f"{placed} signal ports checked, {len(wrong)} off their edge or layer"
           + (f": {', '.join(wrong[:4])}" if wrong else " (PHY south, transaction layer north, AHB west, test east)"))

    # Check lane order and clock positions
    order_ok = all(lanes[lane] and lanes[lane + 1] and max(lanes[lane])[0] < min(lanes[lane + 1])[0] for lane in range(3))
    report("lane order", order_ok, "lanes 0 to 3 run west to east" if order_ok else "lane pins overlap or run out of order")
    for lane in range(4):
        data = [x for x, name in lanes[lane] if name.startswith("rx_data")]
        clock = [x for x, name in lanes[lane] if name == f"rx_clk[{lane}]"]
        beside = bool(data and clock) and min(data) <= clock[0] <= max(data)
        report(f"rx_clk[{lane}]", beside, "among its lane's receive pins" if beside else "away from its lane's receive pins")
    middle = (x1 + x2) / 2
    core_pins = [design["pins"][name]["place"][0] for name in ("core_clk", "core_rst_n") if design["pins"].get(name, {}).get("place")]
    centred = len(core_pins) == 2 and all(abs(x - middle) <= 0.05 * (x2 - x1) for x in core_pins)
    report("core_clk", centred, "core_clk and core_rst_n within 5% of the middle of the north edge" if centred
           else "core_clk or core_rst_n away from the middle of the north edge")


def check_layers(design, settings, top_layer):
    maximum = expand(settings.get("MAX_ROUTING_LAYER", ""), settings)
    minimum = expand(settings.get("MIN_ROUTING_LAYER", ""), settings)
    if not maximum or not minimum:
        raise Unreadable("flow/config.mk sets no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
    report("routing layers", layer_number(maximum) <= top_layer,
           f"flow routes signals on {minimum} to {maximum}, limit M1 to M{top_layer}")
    high = sorted(name for name, net in design["nets"].items()
                  if any(layer_number(layer) > top_layer for layer in net["layers"]))
    report("signal wires", not high, f"{len(high)} signal nets use a layer above M{top_layer}"
           + (f", such as {high[0]}" if high else ""))


def check_chains(design, masters):
    sinks = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            direction = masters[design["components"][instance]["master"]]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise Unreadable(f"{instance} has no pin {pin} in its LEF")
            if direction == "OUTPUT":
                drivers[net_name] = (instance, pin)
            sinks.setdefault(net_name, []).append((instance, pin))
    net_of = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            net_of[(instance, pin)] = net_name

    def is_scan_flop(instance):
        return design["components"][instance]["master"].startswith("SDF")

    def is_buffer(instance):
        return re.match(r"(BUF|HB|INV)", design["components"][instance]["master"]) is not None

    # Trace a clock pin back to its domain's mux
    def domain(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] in CLOCK_MUXES:
                return CLOCK_MUXES[driver[0]]
            master = design["components"][driver[0]]["master"]
            if is_buffer(driver[0]):
                net = net_of.get((driver[0], "A"))
            elif master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            else:
                return None
        return None

    # Follow a net through buffers to the scan inputs and ports that it reaches
    def reached(net):
        flops, ports, seen, pending = [], [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            ports += [pin for instance, pin in design["nets"][current]["pins"] if instance == "PIN"]
            for instance, pin in sinks.get(current, []):
                if pin == "SI" and is_scan_flop(instance):
                    flops.append(instance)
                elif is_buffer(instance) and pin == "A":
                    pending.append(net_of.get((instance, "Y")))
        return flops, ports

    chains = []
    problems = []
    index = 0
    while f"scan_in[{index}]" in design["pins"]:
        net = next((name for name, item in design["nets"].items() if ("PIN", f"scan_in[{index}]") in item["pins"]), None)
        flops, seen, length, domains = [], set(), 0, set()
        while net is not None:
            following, ports = reached(net)
            if f"scan_out[{index}]" in ports:
                break
            if len(following) != 1:
                problems.append(f"chain {index} reaches {len(following)} scan inputs after {length} flops")
                flops = None
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"chain {index} loops at {flop}")
                flops = None
                break
            flops.append(flop)
            seen.add(flop)
            domains.add(domain(flop))
            length += 1
            net = net_of.get((flop, "QN")) or net_of.get((flop, "Q"))
        if net is None and flops is not None:
            problems.append(f"chain {index} ends before scan_out[{index}]")
            flops = None
        chains.append((index, flops, domains))
        index += 1

    on_chains = [flop for _, flops, _ in chains if flops for flop in flops]
    all_scan = [name for name in design["components"] if is_scan_flop(name)]
    for index, flops, domains in chains:
        if flops is None:
            continue
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {index} spans {sorted(str(name) for name in domains)}")
            continue
        if not flops:
            problems.append(f"chain {index} holds no flop")
            continue
        found = next(iter(domains))
        print(f"  chain {index}: {found}, {len(flops)} flops", flush=True)
        if index >= len(CHAIN_DOMAINS) or found != CHAIN_DOMAINS[index]:
            problems.append(f"chain {index} shifts {found}, planned {CHAIN_DOMAINS[index] if index < len(CHAIN_DOMAINS) else 'no chain'}")
    if len(chains) != len(CHAIN_DOMAINS):
        problems.append(f"{len(chains)} chains, planned {len(CHAIN_DOMAINS)}")
    if len(on_chains) != len(set(on_chains)) or set(on_chains) != set(all_scan):
        problems.append(f"{len(set(on_chains))} of {len(all_scan)} scan flops on chains")
    synchronizers = [flop for flop in on_chains if re.search(r"sync\.stage1\b", flop)]
    if synchronizers:
        problems.append(f"synchronizer first stage {synchronizers[0]} on a chain")
    report("scan chains", not problems, f"{len(chains)} chains, {len(set(on_chains))} flops"
           + (f": {'; '.join(problems[:3])}" if problems else " (one per lane, one for hclk, eleven for core_clk)"))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the Ascella-LL floorplan and scan plan.")
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "ascella_ll.limits.toml"))
    arguments = parser.parse_args()

    try:
        # Read settings, limits and views
        for path in (arguments.def_file, arguments.config, arguments.limits):
            if not os.path.isfile(path):
                raise Unreadable(f"missing file {path}")
        settings = read_config(arguments.config)
        if "PLATFORM_DIR" not in os.environ:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise Unreadable("neither PLATFORM_DIR nor FLOW_HOME is set")
            settings["PLATFORM_DIR"] = os.path.join(flow_home, "platforms", expand(settings["PLATFORM"], settings))
        with open(arguments.limits, "rb") as file:
            top_layer = layer_number(tomllib.load(file)["routing"]["top_layer"])
        platform = expand("$(PLATFORM_DIR)", settings)
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
        lefs += expand(settings.get("ADDITIONAL_LEFS", ""), settings).split()
        masters = {}
        for lef in lefs:
            if not os.path.isfile(lef):
                raise Unreadable(f"missing LEF {lef}")
            read_lef(lef, masters)
        print(f"floorplan: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file)
        print(f"floorplan: {len(design['components'])} instances, {len(design['pins'])} ports, "
              f"{len(design['nets'])} nets", flush=True)

        check_outline(design)
        check_placed(design, masters)
        check_utilization(design, masters)
        check_macros(design, masters)
        check_halos(design, masters)
        check_chains(design, masters)
        check_pins(design, top_layer)
        check_layers(design, settings, top_layer)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        report("read", False, f"{type(error).__name__}: {error}" if not isinstance(error, Unreadable) else str(error))

    if failures:
        print(f"floorplan: {len(failures)} checks failed", flush=True)
        return 1
    print("floorplan: every check passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
