#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check it at the far end."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATTERN_BITS = 256
PERIOD_NS = 10
DOMAINS = ["core_clk", "fclk_a", "fclk_b", "ring_clk"]
MACROS = ["fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64"]


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        chain, domain, length = int(fields[0]), fields[1], int(fields[2])
        scan_in, scan_out, inversions = fields[3], fields[4], int(fields[5])
        port = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
        if port is None or scan_out != f"scan_out[{port.group(1)}]":
            sys.exit(f"scan_shift_sim: chain {chain} has ports {scan_in} and {scan_out}")
        if domain not in DOMAINS:
            sys.exit(f"scan_shift_sim: chain {chain} is on an unknown clock {domain}")
        chains.append({"port": int(port.group(1)), "domain": domain, "length": length, "invert": inversions % 2})
    if not chains:
        sys.exit(f"scan_shift_sim: no chains in {path}")
    return chains


# The kit's models are for RVT only. The netlist also holds LVT and SLVT cells, which have the same
# function, so each model file is copied under the other suffixes, with its primitives renamed to keep
# the copies apart.
def cell_models(folder):
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    models = []
    for name in sorted(os.listdir(source)):
        if not name.endswith(".v") or name == "dff.v":
            continue
        text = open(os.path.join(source, name)).read()
        for tag in ["R", "L", "SL"]:
            copy = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}")
            copy = copy.replace("altos_", f"altos_{tag}_")
            path = os.path.join(folder, f"{tag}_{name}")
            open(path, "w").write(copy)
            models.append(path)
    return models


def testbench(chains, top, path):
    width = max(chain["port"] for chain in chains) + 1
    longest = max(chain["length"] for chain in chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int WIDTH = {width};",
        f"  localparam int BITS = {PATTERN_BITS};",
        f"  localparam int CYCLES = {longest + PATTERN_BITS};",
        "",
        "  logic core_clk = 0;",
        "  logic fclk_a = 0;",
        "  logic fclk_b = 0;",
        "  logic ring_clk = 0;",
        f"  always #{PERIOD_NS / 2} core_clk = ~core_clk;",
        f"  always #{PERIOD_NS / 2} fclk_a = ~fclk_a;",
        f"  always #{PERIOD_NS / 2} fclk_b = ~fclk_b;",
        f"  always #{PERIOD_NS / 2} ring_clk = ~ring_clk;",
        "",
        "  logic [WIDTH-1:0] scan_in = '0;",
        "  wire [WIDTH-1:0] scan_out;",
        "  logic [BITS-1:0] pattern [WIDTH];",
        "  int errors [WIDTH];",
        "  int unknowns [WIDTH];",
        "",
        f"  {top} dut (",
        "    .core_clk(core_clk), .rst_core_n(1'b1), .timebase_sync(1'b0),",
        "    .fclk_a(fclk_a), .rst_a_n(1'b1), .adc_a_data('0), .adc_a_over('0), .adc_a_marker(1'b0),",
        "    .fclk_b(fclk_b), .rst_b_n(1'b1), .adc_b_data('0), .adc_b_over('0), .adc_b_marker(1'b0),",
        "    .out_data(), .out_valid(), .out_marker(),",
        "    .ring_clk(ring_clk), .rst_ring_n(1'b1), .ring_in_data('0), .ring_in_valid(1'b0),",
        "    .ring_out_data(), .ring_out_valid(), .ring_id('0),",
        "    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
        "  );",
        "",
        "  // A bit driven before edge k leaves the chain after edge k + length - 1, inverted once per flop.",
        "  task automatic check(int port, int length, bit invert, int cycle);",
        "    int index;",
        "    index = cycle - length;",
        "    if (index < 0 || index >= BITS) return;",
        "    if ($isunknown(scan_out[port])) unknowns[port]++;",
        "    else if (scan_out[port] !== (pattern[port][index] ^ invert)) errors[port]++;",
        "  endtask",
        "",
        "  initial begin",
        "    for (int port = 0; port < WIDTH; port++) begin",
        "      for (int bit_index = 0; bit_index < BITS; bit_index++) pattern[port][bit_index] = $urandom_range(0, 1);",
        "      errors[port] = 0;",
        "      unknowns[port] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge core_clk);",
    ]
    for chain in chains:
        lines.append(f"      check({chain['port']}, {chain['length']}, 1'b{chain['invert']}, cycle);")
    lines += [
        "      for (int port = 0; port < WIDTH; port++) scan_in[port] = cycle < BITS ? pattern[port][cycle] : 1'b0;",
        "    end",
        "    @(negedge core_clk);",
    ]
    for chain in chains:
        port = chain["port"]
        lines.append(
            f'    $display("chain {port:2d} {chain["domain"]:8s} length {chain["length"]:4d} inversions {chain["invert"]}:'
            f' %0d wrong, %0d unknown of %0d bits", errors[{port}], unknowns[{port}], BITS);'
        )
    ports = [chain["port"] for chain in chains]
    failed = " || ".join(f"errors[{port}] != 0 || unknowns[{port}] != 0" for port in ports)
    lines += [
        f"    if ({failed}) $error(\"SCAN SHIFT FAIL\");",
        f'    else $display("SCAN SHIFT PASS: {len(chains)} chains");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out_dir")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--simulate", default=os.path.join(ROOT, "tools", "simulate"),
                        help="simulator hook: FILE_LIST TOP SEED")
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out_dir)
    os.makedirs(out_dir, exist_ok=True)
    chains = read_chains(args.chains)
    with open(args.netlist) as handle:
        modules = re.findall(r"^module\s+(\w+)", handle.read(), re.M)
    if len(modules) != 1:
        sys.exit(f"SCAN SHIFT FAIL: {args.netlist} holds {len(modules)} modules, expected the top alone")
    models = cell_models(os.path.join(out_dir, "cells"))
    bench = os.path.join(out_dir, "scan_shift_tb.sv")
    testbench(chains, modules[0], bench)

    macros = [os.path.join(ROOT, "model", f"{macro}.v") for macro in MACROS]
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as listing:
        for path in models + macros + [os.path.abspath(args.netlist), bench]:
            listing.write(f"-v {path}\n" if path in models else f"{path}\n")

    log = os.path.join(out_dir, "scan_shift.log")
    with open(log, "w") as output:
        status = subprocess.call([os.path.abspath(args.simulate), file_list, "scan_shift_tb", args.seed], stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("chain ") and (" 0 wrong, 0 unknown" not in line) or "SCAN SHIFT" in line:
            print(line)
    if status != 0 or "SCAN SHIFT PASS" not in text:
        print(f"scan shift failed, see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
