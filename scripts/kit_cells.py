# ASAP7 cell models for Icarus

import os
import re
from pathlib import Path

KIT_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/verilog"
    if not folder.is_dir():
        raise RuntimeError(f"{folder} not found")
    return folder


def convert_module(text, output_delay):
    # Drop the specify block, which Icarus cannot read ("ifnone with an edge-sensitive path").
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)

    # Tie each delayed_ pin to its pin, because only $setuphold drove them.
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
    ports = re.split(r"[\s,]+", header.group(1).strip()) if header else []
    ties = [f"\tassign delayed_{port} = {port};" for port in ports if f"delayed_{port}" in text]
    if ties:
        text = re.sub(r"endmodule$", "\n".join(ties) + "\nendmodule", text)

    # Delay flop and latch outputs by 1 ps so that no data edge races a clock edge in a zero-delay tree.
    name = re.match(r"module\s+(\w+)", text).group(1)
    if output_delay and SEQUENTIAL.match(name):
        text = re.sub(r"\bbuf\s*\((\s*Q)", r"buf #1 (\1", text)
    return text


def write_cell_models(path, output_delay=False):
    folder = kit_dir()
    sources = []
    for group in KIT_FILES:
        found = sorted((folder / "stdcell").glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            raise RuntimeError(f"expected one {group} model file in {folder}/stdcell, found {len(found)}")
        sources.append(found[0].read_text())
    sources.append((folder / "stdcell/empty.v").read_text())
    text = "\n".join(sources)

    primitives = {}
    for primitive in re.findall(r"^primitive\b.*?^endprimitive", text, flags=re.S | re.M):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", primitive).group(1), primitive)
    modules = re.findall(r"^module\b.*?^endmodule", text, flags=re.S | re.M)
    if not primitives or len(modules) < 200:
        raise RuntimeError(f"kit models look wrong: {len(primitives)} primitives, {len(modules)} modules")

    # Write the RVT models once per flavor
    lines = ["`timescale 1ps/1ps"] + list(primitives.values())
    for flavor in ("R", "L", "SL"):
        for module in modules:
            module = convert_module(module, output_delay)
            lines.append(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    Path(path).write_text("\n".join(lines) + "\n")
    return len(modules)


def write_fakeram_model(path):
    source = kit_dir() / "fakeram_256x128.v"
    text = source.read_text()
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)

    # Write the word as given, because the kit model ORs it into the old contents.
    fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if fixed == text:
        raise RuntimeError(f"{source}: write statement not found")
    Path(path).write_text("`timescale 1ps/1ps\n" + fixed)
