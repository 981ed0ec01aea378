#!/usr/bin/env python3
# Derated delays for model extraction

import argparse
import re
import sys
from pathlib import Path

TRIPLE = re.compile(r"\((-?[0-9.]+)::(-?[0-9.]+)\)")
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+(.*?)\)+\s*$")


def scaled(triples, early, late):
    return " ".join(f"({low * early:.4f}::{high * late:.4f})" for low, high in triples)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", type=Path, help="SDF written by write_sdf")
    parser.add_argument("derated", type=Path)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--cell", action="append", default=[], metavar="NAME:EARLY:LATE",
                        help="derate of one cell type's own delays, in place of the global one")
    args = parser.parse_args()
    cells = {}
    for entry in args.cell:
        name, early, late = entry.split(":")
        cells[name] = (float(early), float(late))

    # Scale every path and wire delay, min by the early derate and max by the late one
    # The timer matches no conditional path of the file to the Liberty's arcs, so each cell's paths are merged into
    # one unconditional path per pin pair that spans all conditions, as flat timing spans all arcs. Timing checks
    # are left out, so that the timer takes them from Liberty as it does in flat timing.
    counts = {"wires": 0, "paths": 0, "merged": 0}
    celltype = None
    skipping = None
    paths = None
    condition = False
    with args.nominal.open() as source, args.derated.open("w") as target:
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if skipping is not None:
                if line.rstrip("\n") == skipping:
                    skipping = None
                continue
            if stripped == "(TIMINGCHECK":
                skipping = line[:len(line) - len(line.lstrip())] + ")"
                continue
            match = re.match(r'\(CELLTYPE "([^"]+)"\)', stripped)
            if match:
                celltype = match.group(1)
            if stripped == "(ABSOLUTE":
                paths = {}
                indent = line[:len(line) - len(line.lstrip())]
                target.write(line)
                continue
            if paths is not None and stripped.startswith("(COND"):
                condition = True
                counts["merged"] += 1
                continue
            if paths is not None and stripped.startswith("(IOPATH"):
                match = IOPATH.match(line)
                triples = [(float(low), float(high)) for low, high in TRIPLE.findall(line)]
                if not match or not triples:
                    sys.exit(f"views_sdf: {args.nominal.name}:{number}: unparsed path '{stripped}'")
                key = (match.group(1), match.group(2))
                if key in paths and len(paths[key]) == len(triples):
                    paths[key] = [(min(a[0], b[0]), max(a[1], b[1])) for a, b in zip(paths[key], triples)]
                elif key not in paths:
                    paths[key] = triples
                else:
                    sys.exit(f"views_sdf: {args.nominal.name}:{number}: paths {key[0]} to {key[1]} differ in edges")
                condition = False
                continue
            if paths is not None and stripped == ")":
                early, late = cells.get(celltype, (args.early, args.late))
                for (start, end), triples in paths.items():
                    target.write(f"{indent} (IOPATH {start} {end} {scaled(triples, early, late)})\n")
                    counts["paths"] += 1
                paths = None
                target.write(line)
                continue
            if stripped.startswith("(INTERCONNECT"):
                line, count = TRIPLE.subn(lambda triple: f"({float(triple.group(1)) * args.early:.4f}::"
                                                         f"{float(triple.group(2)) * args.late:.4f})", line)
                counts["wires"] += count
            elif paths is not None:
                sys.exit(f"views_sdf: {args.nominal.name}:{number}: unparsed line '{stripped}'")
            target.write(line)
    if skipping is not None or paths is not None or condition:
        sys.exit(f"views_sdf: {args.nominal.name} ends inside a cell")
    if counts["paths"] == 0:
        sys.exit(f"views_sdf: no path delay found in {args.nominal.name}")
    print(f"views_sdf: {counts['paths']} paths and {counts['wires']} wire delays derated by {args.early} and "
          f"{args.late}, {counts['merged']} conditional paths merged, {len(cells)} cell types by their own derates")


if __name__ == "__main__":
    main()
