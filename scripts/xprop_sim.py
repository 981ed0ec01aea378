#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells

ROOT = Path(__file__).resolve().parent.parent

# Outputs that must be 0 or 1 once every reset has ended, with the clock they are sampled on.
# rsp_data, rsp_sideband and hrdata are left out, because the specification defines them only
# while rsp_valid is high or in the data phase of an AHB read.
CONTROL_OUTPUTS = {
    "req_ready": "core_clk",
    "rsp_valid": "core_clk",
    "tx_data0": "core_clk",
    "tx_data1": "core_clk",
    "tx_data2": "core_clk",
    "tx_data3": "core_clk",
    "scan_out": "core_clk",
    "hreadyout": "hclk",
    "hresp": "hclk",
}

# Minimum reset lengths of the specification, in cycles of each reset's clock
CORE_RESET_CYCLES = 16
BUS_RESET_CYCLES = 4
CHECK_CYCLES = 1100

LINE_FORMATS = [
    re.compile(r"xprop: (resets released|cycle \d+, \d+ unknown samples so far)"),
    re.compile(r"XPROP UNKNOWN \w+ = \S+ at cycle \d+"),
    re.compile(r"XPROP DONE cycles (\d+) samples (\d+) unknown (\d+)"),
]

BENCH = """\
`timescale 1ps/1ps

module xprop_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic [3:0] rx_locked = 4'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic [31:0] tx_data0, tx_data1, tx_data2, tx_data3;
  logic req_ready, rsp_valid;
  logic [127:0] rsp_data;
  logic [23:0] rsp_sideband;
  logic [31:0] hrdata;
  logic hreadyout, hresp;
  logic [15:0] scan_out;

  @TOP@ dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .rx_clk (rx_clk), .rx_locked (rx_locked),
    .rx_data0 (32'h0), .rx_data1 (32'h0), .rx_data2 (32'h0), .rx_data3 (32'h0),
    .tx_data0 (tx_data0), .tx_data1 (tx_data1), .tx_data2 (tx_data2), .tx_data3 (tx_data3),
    .req_valid (1'b0), .req_ready (req_ready), .req_data (128'h0), .req_sideband (24'h0),
    .rsp_valid (rsp_valid), .rsp_ready (1'b0), .rsp_data (rsp_data), .rsp_sideband (rsp_sideband),
    .hclk (hclk), .hresetn (hresetn), .hsel (1'b0), .haddr (32'h0), .htrans (2'b00),
    .hwrite (1'b0), .hsize (3'b010), .hwdata (32'h0), .hready (1'b1),
    .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .scan_clk (1'b0), .scan_en (1'b0), .scan_in (16'h0), .test_mode (1'b0), .scan_out (scan_out)
  );

  // Run the clocks with the lanes out of phase with core_clk
  always #500 core_clk = ~core_clk;
  always #1250 hclk = ~hclk;
  initial begin
    #137 forever #499.85 rx_clk[0] = ~rx_clk[0];
  end
  initial begin
    #311 forever #499.85 rx_clk[1] = ~rx_clk[1];
  end
  initial begin
    #463 forever #499.85 rx_clk[2] = ~rx_clk[2];
  end
  initial begin
    #709 forever #499.85 rx_clk[3] = ~rx_clk[3];
  end

  // Hold each reset for its minimum length
  initial begin
    repeat (@CORE_RESET@) @(posedge core_clk);
    #300 core_rst_n = 1'b1;
    rx_locked = 4'hF;
  end
  initial begin
    repeat (@BUS_RESET@) @(posedge hclk);
    #200 hresetn = 1'b1;
  end

  // Sample the outputs in the middle of each cycle once the resets have ended
  integer cycle = 0;
  integer samples = 0;
  integer unknown = 0;
  bit [15:0] reported = '0;

  task automatic sample(input integer index, input string name, input logic [127:0] value, input integer width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'h1 << width) - 1);
    samples++;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XPROP UNKNOWN %s = %0b at cycle %0d", name, value[31:0], cycle);
      end
    end
  endtask

  initial begin
    wait (core_rst_n && hresetn);
    $display("xprop: resets released");
    repeat (@CYCLES@) begin
      @(negedge core_clk);
      cycle++;
@CORE_SAMPLES@
      if (cycle % 200 == 0) begin
        $display("xprop: cycle %0d, %0d unknown samples so far", cycle, unknown);
      end
    end
    $display("XPROP DONE cycles %0d samples %0d unknown %0d", cycle, samples, unknown);
    $finish(0);
  end

  always @(negedge hclk) begin
    if (core_rst_n && hresetn) begin
@BUS_SAMPLES@
    end
  end

endmodule
"""

WIDTHS = {"tx_data0": 32, "tx_data1": 32, "tx_data2": 32, "tx_data3": 32, "scan_out": 16}


def write_bench(path, top):
    samples = {"core_clk": [], "hclk": []}
    for index, (name, clock) in enumerate(CONTROL_OUTPUTS.items()):
        samples[clock].append(f'      sample({index}, "{name}", {name}, {WIDTHS.get(name, 1)});')
    text = (BENCH.replace("@TOP@", top)
            .replace("@CORE_RESET@", str(CORE_RESET_CYCLES))
            .replace("@BUS_RESET@", str(BUS_RESET_CYCLES))
            .replace("@CYCLES@", str(CHECK_CYCLES))
            .replace("@CORE_SAMPLES@", "\n".join(samples["core_clk"]))
            .replace("@BUS_SAMPLES@", "\n".join(samples["hclk"])))
    path.write_text(text)


def run(command, log, timeout):
    print(f"xprop: {' '.join(str(part) for part in command[:3])} ... (log {log})", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        raise RuntimeError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).strip().splitlines()
        errors = [line for line in lines if re.search(r"error|syntax", line, re.I)] or lines[-5:]
        raise RuntimeError(f"{command[0]} exited with {result.returncode}: " + " | ".join(errors[:5]))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from reset, in Icarus.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    try:
        # Read the source list
        design_path = ROOT / arguments.design
        if not design_path.is_file():
            raise RuntimeError(f"missing {design_path}")
        design = json.loads(design_path.read_text())
        sources = [ROOT / name for name in design["files"]]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            raise RuntimeError(f"missing source {missing[0]}")
        print(f"xprop: {len(sources)} sources of {design['top']} from {arguments.design}", flush=True)

        # Prepare cell and memory models
        cells = out / "asap7_cells.v"
        kit_cells.write_cell_models(cells)
        fakeram = out / "fakeram_256x128.v"
        kit_cells.write_fakeram_model(fakeram)
        models = [cells, fakeram, ROOT / "rtl/models/fakeregfile_128x64.sv"]
        bench = out / "xprop_tb.sv"
        write_bench(bench, design["top"])

        # Compile and run
        binary = out / "xprop.vvp"
        run(["iverilog", "-g2012", "-o", str(binary), "-s", "xprop_tb", str(bench)]
            + [str(path) for path in models + sources], out / "compile.log", arguments.timeout)
        output = run(["vvp", "-n", str(binary)], out / "simulation.log", arguments.timeout)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"XPROP FAIL: {error}", flush=True)
        return 1

    # Read every line the bench printed
    failures = []
    done = None
    for line in output.splitlines():
        line = line.strip()
        if not line:
            continue
        if not any(form.fullmatch(line) for form in LINE_FORMATS):
            failures.append(f"unparsed line '{line}'")
            continue
        print(line, flush=True)
        if line.startswith("XPROP UNKNOWN"):
            failures.append(line.split(" at ")[0].replace("XPROP UNKNOWN ", "unknown "))
        match = LINE_FORMATS[2].fullmatch(line)
        if match:
            done = [int(value) for value in match.groups()]
    if done is None:
        failures.append("the simulation ended without its summary")
    elif done[0] != CHECK_CYCLES or done[1] == 0:
        failures.append(f"{done[0]} cycles and {done[1]} samples checked")

    if failures:
        for failure in failures:
            print(f"XPROP FAIL: {failure}", flush=True)
        return 1
    print(f"XPROP PASS: {len(CONTROL_OUTPUTS)} outputs known at {done[1]} samples over {done[0]} core_clk cycles after reset",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
