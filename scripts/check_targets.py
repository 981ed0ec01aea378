#!/usr/bin/env python3
# Targets outside signoff

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/ascella_ll/base"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
GROUPS = ["clocks", "gray", "slvt", "floorplan", "nak"]

CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
CLOCK_SKEW_PS = 80
CLOCK_INSERTION_PS = 350
GRAY_DELAY_PS = 600
GRAY_SPREAD_PS = 100
SLVT_PCT = 32
NAK_CYCLES = 10

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
TARGET_LINES = {
    "database": re.compile(r"TARGET database tree_buffers (\d+) routed ([01])"),
    "parasitics": re.compile(r"TARGET parasitics (placement|extracted)"),
    "wires": re.compile(r"TARGET wires clock_nets (\d+) without_wire (\d+)"),
    "clock": re.compile(rf"TARGET clock (\S+) flops (\d+) early_min {NUMBER} late_min {NUMBER} late_max {NUMBER}"
                        rf"(?: macros (\d+) macro_early_min {NUMBER} macro_min {NUMBER} macro_max {NUMBER})?"),
    "gray": re.compile(rf"TARGET gray lane (\d) (write|read) (\S+) from (\S+) data_s {NUMBER} arrival {NUMBER} capture_s {NUMBER}"),
    "cells": re.compile(r"TARGET cells lvt (\d+) slvt (\d+) rvt (\d+)"),
    "done": re.compile(r"TARGET done"),
}


# Take the newest stage database, because a stage run again leaves the later stages' old files behind.
def latest_database():
    found = [RESULTS / stage for stage in STAGES if (RESULTS / stage).is_file()]
    return max(found, key=lambda path: path.stat().st_mtime) if found else None


results = []


def report(name, target, measured, ok, note=""):
    results.append((name, target, measured, ok))
    target = f" (target {target})" if target else ""
    print(f"{'PASS' if ok else 'FAIL'} {name}: {measured}{target}{', ' + note if note else ''}", flush=True)


def run_corner(corner, odb, out, timeout):
    log = out / f"timing_{corner}.log"
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_ODB=str(odb))
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/check_targets.tcl")]
    print(f"targets: openroad at {corner} on {odb.name} (log {log.relative_to(ROOT)})", flush=True)
    try:
        result = subprocess.run(command, cwd=out, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return None, f"openroad at {corner} timed out after {timeout} s"
    except OSError as error:
        return None, f"openroad at {corner} did not start: {error}"
    text = result.stdout + result.stderr
    log.write_text(text)
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        return None, f"openroad at {corner} exited with {result.returncode}: {(errors or text.splitlines()[-1:] or [''])[0]}"

    # Read every TARGET line and nothing else
    parsed = {key: [] for key in TARGET_LINES}
    for line in text.splitlines():
        if not line.startswith("TARGET"):
            continue
        line = " ".join(line.split())
        for key, form in TARGET_LINES.items():
            match = form.fullmatch(line)
            if match:
                parsed[key].append(match.groups())
                break
        else:
            return None, f"unparsed line at {corner}: '{line}'"
    if not parsed["done"] or len(parsed["database"]) != 1 or len(parsed["parasitics"]) != 1 or len(parsed["cells"]) != 1:
        return None, f"openroad at {corner} left out a section of its report"
    if parsed["database"][0][0] != "0":
        if len(parsed["wires"]) != 1:
            return None, f"openroad at {corner} did not report the clock wires"
        clock_nets, bare = (int(value) for value in parsed["wires"][0])
        if clock_nets == 0 or bare != 0:
            return None, f"{bare} of {clock_nets} clock nets at {corner} have no wire capacitance"
    print(f"targets: {corner} done, {len(parsed['gray'])} Gray bits, {len(parsed['clock'])} clocks", flush=True)
    return parsed, None


def judge_clocks(timing):
    if timing is None:
        for clock in CLOCKS:
            report(f"{clock} skew and insertion at SS", f"{CLOCK_SKEW_PS} / {CLOCK_INSERTION_PS} ps", "not measured", False)
        return
    tree_buffers = int(timing["database"][0][0])
    found = {row[0]: row for row in timing["clock"]}
    for clock in CLOCKS:
        name = f"{clock} skew and insertion at SS"
        target = f"skew {CLOCK_SKEW_PS} ps, insertion {CLOCK_INSERTION_PS} ps"
        if tree_buffers == 0:
            report(name, target, "no clock tree in this database, clocks are ideal", False)
            continue
        if clock not in found:
            report(name, target, "missing from the timing report", False)
            continue
        _, flops, early_low, late_low, late_high, macros, macro_early_low, macro_low, macro_high = found[clock]
        early_low, late_low, late_high = float(early_low), float(late_low), float(late_high)
        note = f"{flops} flops {early_low:.1f} early to {late_high:.1f} late"
        # Skew spans every sink of the clock, RAM clock pins included
        if macros:
            early_low = min(early_low, float(macro_early_low))
            late_low = min(late_low, float(macro_low))
            late_high = max(late_high, float(macro_high))
            note += f", {macros} RAM clock pins {float(macro_early_low):.1f} early, {float(macro_low):.1f} to {float(macro_high):.1f} late"
        skew = late_high - early_low
        insertion = late_high
        note += f", {late_high - late_low:.1f} ps without OCV"
        report(name, target, f"skew {skew:.1f} ps, insertion {insertion:.1f} ps",
               skew <= CLOCK_SKEW_PS and insertion <= CLOCK_INSERTION_PS, note)


def judge_gray(corner, timing):
    if timing is None:
        report(f"Gray pointers at {corner}", f"{GRAY_DELAY_PS} / {GRAY_SPREAD_PS} ps", "not measured", False)
        return
    buses = {}
    # Convert the path end's seconds to ps, and count each bit's arrival from its capture clock edge for the spread.
    for lane, pointer, stage, start, data, arrival, capture in timing["gray"]:
        data_ps, arrival_ps, capture_ps = float(data) * 1e12, float(arrival), float(capture) * 1e12
        if arrival_ps < data_ps - 0.5:
            report(f"lane {lane} {pointer} Gray pointer at {corner}", "", f"{stage} arrives before its own data delay", False)
            return
        bus = buses.setdefault((int(lane), pointer), [])
        bus.append((data_ps, arrival_ps - capture_ps, stage, start))
    for lane in range(4):
        for pointer in ("write", "read"):
            name = f"lane {lane} {pointer} Gray pointer at {corner}"
            target = f"delay {GRAY_DELAY_PS} ps, spread {GRAY_SPREAD_PS} ps"
            bits = buses.get((lane, pointer), [])
            if len(bits) != 4:
                report(name, target, f"{len(bits)} of 4 bits reported", False)
                continue
            delay = max(bit[0] for bit in bits)
            spread = max(bit[1] for bit in bits) - min(bit[1] for bit in bits)
            ok = delay <= GRAY_DELAY_PS and spread <= GRAY_SPREAD_PS
            note = "" if ok else "bits " + ", ".join(f"{bit[3]} {bit[0]:.1f}/{bit[1]:.1f} ps" for bit in sorted(bits))
            report(name, target, f"delay {delay:.1f} ps, spread {spread:.1f} ps", ok, note)


def judge_slvt(timing):
    name = "SLVT share of cells"
    if timing is None:
        report(name, f"{SLVT_PCT}%", "not measured", False)
        return
    lvt, slvt, rvt = (int(value) for value in timing["cells"][0])
    total = lvt + slvt + rvt
    if total == 0:
        report(name, f"{SLVT_PCT}%", "no cells counted", False)
        return
    share = 100.0 * slvt / total
    report(name, f"at most {SLVT_PCT}%", f"{share:.1f}% ({slvt} of {total}, {rvt} RVT)", share <= SLVT_PCT)


def judge_floorplan(def_file, timeout):
    # Take utilization and outline from the floorplan check, which holds the placed DEF to them.
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), str(def_file)]
    print(f"targets: {' '.join(command[1:])}", flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        lines = result.stdout.splitlines()
    except (subprocess.TimeoutExpired, OSError):
        lines = []
    for check, target in (("utilization", "53%"), ("outline", "4.5:1")):
        found = [line for line in lines if re.match(rf"(PASS|FAIL) {check}: ", line)]
        if len(found) != 1:
            report(f"starting {check}", target, "no result from check_floorplan.py", False)
            continue
        verdict, detail = found[0].split(": ", 1)
        report(f"starting {check}", "", detail, verdict.startswith("PASS"))


def judge_nak(log):
    name = "NAK to first replayed flit"
    target = f"at most {NAK_CYCLES} cycles"
    if not log.is_file():
        report(name, target, f"missing bench log {log}", False)
        return
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    figures = [line for line in lines if line.startswith("FIGURE nak_to_replay_cycles")]
    if len(figures) != 1 or not re.fullmatch(r"FIGURE nak_to_replay_cycles \d+", figures[0]):
        report(name, target, f"{len(figures)} readable figures in {log.name}", False)
        return
    cycles = int(figures[0].split()[-1])
    # Skip the simulator's closing report and the lines that signoff adds after the bench's own output.
    bench_lines = [line for line in lines if not line.startswith(("- ", "SIGNOFF "))]
    passed = bench_lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    report(name, target, f"{cycles} cycles", cycles <= NAK_CYCLES and passed,
           "" if passed else f"{log.name} did not end in BENCH PASS")


def main():
    parser = argparse.ArgumentParser(description="Measure the Ascella-LL targets that signoff does not.")
    parser.add_argument("--odb", help="database to time (default: latest flow stage)")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: 3_place.def beside the database)")
    parser.add_argument("--bench-log", default=str(ROOT / "build/signoff/bench/bench/run.test=errors.log"))
    parser.add_argument("--only", default=",".join(GROUPS))
    parser.add_argument("--out", default="build/checks/targets")
    parser.add_argument("--timeout", type=int, default=2400)
    arguments = parser.parse_args()

    groups = arguments.only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        print(f"TARGETS FAIL: unknown group {unknown[0]} (groups: {', '.join(GROUPS)})", flush=True)
        return 1
    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # Time the database, one corner per session
    timing = {"SS": None, "FF": None}
    corners = [corner for corner, needed in (("SS", {"clocks", "gray", "slvt"}), ("FF", {"gray"})) if needed & set(groups)]
    if corners:
        odb = Path(arguments.odb).absolute() if arguments.odb else latest_database()
        if odb is None or not odb.is_file():
            print(f"targets: no database ({arguments.odb or ', '.join(STAGES)})", flush=True)
        else:
            print(f"targets: database {odb}", flush=True)
            with ThreadPoolExecutor(max_workers=2) as pool:
                jobs = {corner: pool.submit(run_corner, corner, odb, out, arguments.timeout) for corner in corners}
            for corner, job in jobs.items():
                timing[corner], error = job.result()
                if error:
                    print(f"targets: {error}", flush=True)
                else:
                    database, parasitics = timing[corner]["database"][0], timing[corner]["parasitics"][0][0]
                    print(f"targets: {corner} used {parasitics} parasitics, "
                          f"{'a built clock tree' if int(database[0]) else 'ideal clocks'}", flush=True)

    # Judge each target
    if "clocks" in groups:
        judge_clocks(timing["SS"])
    if "gray" in groups:
        judge_gray("SS", timing["SS"])
        judge_gray("FF", timing["FF"])
    if "slvt" in groups:
        judge_slvt(timing["SS"])
    if "floorplan" in groups:
        # Take the placed DEF of the same run as the database, so that a run in another work folder is judged whole.
        if arguments.def_file:
            def_file = Path(arguments.def_file)
        elif arguments.odb:
            def_file = Path(arguments.odb).absolute().parent / "3_place.def"
        else:
            def_file = RESULTS / "3_place.def"
        judge_floorplan(def_file, arguments.timeout)
    if "nak" in groups:
        judge_nak(Path(arguments.bench_log))

    missed = [name for name, _, _, ok in results if not ok]
    print(f"{'TARGETS FAIL' if missed else 'TARGETS PASS'}: {len(results) - len(missed)} of {len(results)} targets met", flush=True)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
