#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import threading
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/ascella_ll/base"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
CHAINS = 16
EXTRA_CYCLES = 64
PERIOD_PS = 10000

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")


# Take the newest stage database, because a stage run again leaves the later stages' old files behind.
def latest_database():
    found = [RESULTS / stage for stage in STAGES if (RESULTS / stage).is_file()]
    return max(found, key=lambda path: path.stat().st_mtime) if found else None


WRITE_NETLIST = """\
read_db {odb}
write_verilog {netlist}
"""

BENCH = """\
`timescale 1ps/1ps

module scan_tb;

  reg scan_clk = 1'b0;
  reg [15:0] scan_in = 16'h0;
  reg [15:0] pattern [0:@CYCLES@ - 1];
  wire [15:0] scan_out;
  integer cycle;

  // Hold the functional inputs still, with test_mode and scan_en high
  @TOP@ dut (
    .core_clk (1'b0), .core_rst_n (1'b1),
    .rx_clk (4'h0), .rx_locked (4'hF),
    .rx_data0 (32'h0), .rx_data1 (32'h0), .rx_data2 (32'h0), .rx_data3 (32'h0),
    .req_valid (1'b0), .req_data (128'h0), .req_sideband (24'h0), .rsp_ready (1'b0),
    .hclk (1'b0), .hresetn (1'b1), .hsel (1'b0), .haddr (32'h0), .htrans (2'b00),
    .hwrite (1'b0), .hsize (3'b010), .hwdata (32'h0), .hready (1'b1),
    .scan_clk (scan_clk), .scan_en (1'b1), .scan_in (scan_in), .test_mode (1'b1), .scan_out (scan_out)
  );

  // Drive each bit early in the cycle and sample the outputs just before the rising edge
  initial begin
    $readmemh("@PATTERN@", pattern);
    for (cycle = 0; cycle < @CYCLES@; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4000;
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle % 100 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
      #1000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
    end
    $display("scan: done");
    $finish(0);
  end

endmodule
"""


def fail(message):
    print(f"SCAN FAIL: {message}", flush=True)
    return 1


def run(command, log, timeout, progress=None):
    print(f"scan: {' '.join(str(part) for part in command[:2])} ... (log {log.relative_to(ROOT)})", flush=True)
    lines = []
    with open(log, "w") as record:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        # Kill the tool from a timer, because a silent hang would block the read below.
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            record.write(line)
            lines.append(line.rstrip("\n"))
            if progress and progress.match(line):
                print(line.rstrip(), flush=True)
        process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
    if expired:
        raise RuntimeError(f"{command[0]} timed out after {timeout} s")
    if process.returncode != 0:
        errors = [line for line in lines if re.search(r"error|syntax", line, re.I)] or lines[-5:]
        raise RuntimeError(f"{command[0]} exited with {process.returncode}: " + " | ".join(errors[:5]))
    return lines


# Netlist reading

def read_netlist(path):
    text = Path(path).read_text()
    top = re.search(r"^module\s+(\w+)", text, re.M)
    if not top:
        raise RuntimeError(f"{path}: no module")
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
        aliases[left] = right

    instances = {}
    body = text[text.index(";", top.end()) + 1:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, ports in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", ports):
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    if not instances:
        raise RuntimeError(f"{path}: no instances")
    return top.group(1), instances, aliases


def trace_chains(instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Follow a net through buffers and inverters to the scan inputs and the port it reaches
    def reached(net, port):
        flops, found, pending, seen = [], None, [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if aliases.get(port) == current or current == port:
                found = inversions
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    flops.append((name, inversions))
                elif pin == "A" and "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                    pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
        return flops, found

    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        flops, inversions, seen = [], 0, set()
        while True:
            following, ended = reached(net, port)
            if ended is not None and not following:
                inversions += ended
                break
            if len(following) != 1:
                raise RuntimeError(f"chain {index}: {len(following)} scan inputs follow {net} after {len(flops)} flops")
            flop, between = following[0]
            if flop in seen:
                raise RuntimeError(f"chain {index} loops at {flop}")
            seen.add(flop)
            flops.append(flop)
            # Count the flop itself, because SDFH has only the inverting output QN.
            inversions += between + 1
            net = instances[flop][1].get("QN")
            if net is None:
                raise RuntimeError(f"chain {index}: {flop} drives nothing from QN")
        chains.append((flops, inversions % 2))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist in Icarus.")
    parser.add_argument("--odb", help="database to write the netlist from (default: latest flow stage)")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", default="2")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    try:
        # Write the netlist from the database
        if arguments.netlist:
            netlist = Path(arguments.netlist).absolute()
            if not netlist.is_file():
                raise RuntimeError(f"missing netlist {netlist}")
            print(f"scan: netlist {netlist}", flush=True)
        else:
            odb = Path(arguments.odb).absolute() if arguments.odb else latest_database()
            if odb is None or not odb.is_file():
                raise RuntimeError(f"no database ({arguments.odb or ', '.join(STAGES)})")
            print(f"scan: database {odb}", flush=True)
            netlist = out / "netlist.v"
            script = out / "write_netlist.tcl"
            script.write_text(WRITE_NETLIST.format(odb=odb, netlist=netlist))
            if netlist.exists():
                netlist.unlink()
            run(["openroad", "-exit", "-no_init", "-threads", arguments.threads, str(script)],
                out / "write_netlist.log", arguments.timeout)
            if not netlist.is_file():
                raise RuntimeError("openroad wrote no netlist")

        # Trace the chains
        top, instances, aliases = read_netlist(netlist)
        chains = trace_chains(instances, aliases)
        scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
        on_chains = sum(len(flops) for flops, _ in chains)
        for index, (flops, inversion) in enumerate(chains):
            print(f"scan: chain {index}: {len(flops)} flops, {'inverting' if inversion else 'not inverting'}", flush=True)
        print(f"scan: {on_chains} of {scan_flops} scan flops on {len(chains)} chains, {len(instances)} instances", flush=True)
        if on_chains != scan_flops:
            raise RuntimeError(f"{scan_flops - on_chains} scan flops are on no chain")

        # Write a random pattern long enough to flush the longest chain
        cycles = max(len(flops) for flops, _ in chains) + EXTRA_CYCLES
        generator = random.Random(7)
        pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
        pattern_file = out / "pattern.hex"
        pattern_file.write_text("".join(f"{word:04x}\n" for word in pattern))
        bench = out / "scan_tb.v"
        bench.write_text(BENCH.replace("@TOP@", top).replace("@CYCLES@", str(cycles))
                         .replace("@PATTERN@", str(pattern_file)))

        # Prepare cell and memory models
        cells = out / "asap7_cells.v"
        kit_cells.write_cell_models(cells, output_delay=True)
        fakeram = out / "fakeram_256x128.v"
        kit_cells.write_fakeram_model(fakeram)
        models = [cells, fakeram, ROOT / "rtl/models/fakeregfile_128x64.sv"]

        # Compile and shift
        binary = out / "scan.vvp"
        run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_tb", str(bench), str(netlist)]
            + [str(path) for path in models], out / "compile.log", arguments.timeout)
        lines = run(["vvp", "-n", str(binary)], out / "simulation.log", arguments.timeout,
                    progress=re.compile(r"scan: "))
    except (RuntimeError, OSError) as error:
        return fail(error)

    # Read the sampled outputs
    samples = {}
    memory_warnings = 0
    for line in lines:
        line = line.strip()
        match = re.fullmatch(r"SCAN (\d+) ([01xz]{16})", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif re.fullmatch(r"warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram_256x128", line):
            memory_warnings += 1
        elif not re.fullmatch(r"scan: (cycle \d+|done)", line) and line:
            return fail(f"unparsed simulator line '{line}'")
    # Note RAM accesses with an unknown address, because the RAMs run on scan_clk while the chains shift.
    if memory_warnings:
        print(f"scan: note: {memory_warnings} RAM accesses with an unknown address or write enable during the shift", flush=True)
    if sorted(samples) != list(range(cycles)):
        return fail(f"{len(samples)} of {cycles} cycles sampled")

    # Compare each chain's output with its input delayed by the chain length
    failures = 0
    for index, (flops, inversion) in enumerate(chains):
        length = len(flops)
        early = [cycle for cycle in range(length) if samples[cycle][index] in "01"]
        wrong = []
        for cycle in range(length, cycles):
            expected = str(((pattern[cycle - length] >> index) & 1) ^ inversion)
            if samples[cycle][index] != expected:
                wrong.append(cycle)
        ok = not early and not wrong
        detail = f"{cycles - length} bits out after {length} cycles"
        if early:
            detail += f", known output already at cycle {early[0]}"
        if wrong:
            detail += f", {len(wrong)} wrong from cycle {wrong[0]}"
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {detail}", flush=True)
        failures += 0 if ok else 1

    if failures:
        return fail(f"{failures} of {len(chains)} chains")
    print(f"SCAN PASS: {len(chains)} chains, {on_chains} flops, {cycles} shift cycles at {PERIOD_PS // 1000} ns", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
