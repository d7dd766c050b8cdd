#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
HERE = os.path.dirname(os.path.abspath(__file__))
MACRO_MODELS = [os.path.join(HERE, "..", "tb", "models", name)
                for name in ("fakeram7_256x32.v", "fakeram7_128x64.v")]
PERIOD_NS = 10


# ---------------------------------------------------------------- cell models

def plain_models(text):
    """Kit models without timing checks.

    The kit's registers take their inputs through the delayed nets of
    their $setuphold checks, which stay undriven when the checks are left
    out, so each delayed net is assigned from its pin instead. The gates
    that only feed the checks use nets before declaring them, which the
    simulator refuses, so they go too.
    """
    text = re.sub(r"^\s*// Timing\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    out = []
    for line in text.splitlines():
        out.append(line)
        match = re.match(r"\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", line)
        if match:
            for name in re.split(r"\s*,\s*", match.group(1)):
                if "__" in name:
                    continue
                out.append(f"\tassign {name} = {name[len('delayed_'):]};")
    return "\n".join(out) + "\n"


def write_models(work):
    paths = []
    for name in KIT_FILES:
        with open(os.path.join(KIT_MODELS, name)) as handle:
            text = plain_models(handle.read())
        for flavour in ("R", "L", "SL"):
            path = os.path.join(work, f"{flavour}_{name}")
            with open(path, "w") as handle:
                body = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                if flavour != "R":
                    body = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", body, flags=re.S | re.M)
                handle.write(body)
            paths.append(path)
    return paths


# ---------------------------------------------------------------- chains and bench

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)", line)
            if match:
                chains[int(match.group(1))] = int(match.group(3))
    return chains


def write_bench(work, top, chains, cycles, seed):
    rng = random.Random(seed)
    stimulus = {index: [rng.randint(0, 1) for _ in range(cycles)] for index in chains}
    lines = [
        "`timescale 1ns/10ps",
        "module scan_flush_tb;",
        "  reg clk = 0;",
        "  reg [15:0] scan_in = 0;",
        "  wire [15:0] scan_out;",
        "  integer errors = 0;",
        "  integer checked = 0;",
        f"  {top} dut (.clk(clk), .axi_clk(clk), .rst_n(1'b1), .axi_rst_n(1'b1),",
        "    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
        f"  always #{PERIOD_NS // 2} clk = ~clk;",
        "  task expect_bit(input integer chain, input integer cycle, input integer value);",
        "    begin",
        "      checked = checked + 1;",
        "      if (scan_out[chain] !== value[0]) begin",
        "        errors = errors + 1;",
        "        if (errors <= 20)",
        "          $display(\"MISMATCH chain %0d cycle %0d: scan_out %b, expected %0d\", chain, cycle, scan_out[chain], value);",
        "      end",
        "    end",
        "  endtask",
        "  initial begin",
    ]

    # One bit enters each chain before every rising edge. After edge k the
    # last flop of a chain of length L holds the bit that entered at edge
    # k - L + 1, inverted once for every flop, since each hop goes QN to SI.
    for cycle in range(cycles):
        bits = "".join(str(stimulus[index][cycle]) if index in stimulus else "0" for index in range(15, -1, -1))
        lines.append(f"    scan_in = 16'b{bits};")
        lines.append("    @(posedge clk); #1;")
        for index, length in chains.items():
            entered = cycle - length + 1
            if entered >= 0:
                value = stimulus[index][entered] ^ (length % 2)
                lines.append(f"    expect_bit({index}, {cycle}, {value});")
        lines.append("    @(negedge clk);")
    lines += [
        "    $display(\"SCAN FLUSH %s: %0d bits checked, %0d mismatches\", errors ? \"FAIL\" : \"PASS\", checked, errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "scan_flush_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ---------------------------------------------------------------- run

def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in the simulator.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list: lines 'chain INDEX CLOCK LENGTH'")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="marjoram_ipf")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_FLUSH_SIMULATOR", ""),
                        help="command that compiles and runs a bench from '--top TOP -f FILES'")
    args = parser.parse_args()

    if not args.simulator:
        print("SCAN FLUSH FAIL: no simulator given")
        return 1
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(16)):
        print(f"SCAN FLUSH FAIL: chain list holds chains {sorted(chains)}, not 0 to 15")
        return 1
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    cycles = 2 * max(chains.values()) + 16
    models = write_models(args.work)
    bench = write_bench(args.work, args.top, chains, cycles, args.seed)

    sources = os.path.join(args.work, "sources.f")
    with open(sources, "w") as handle:
        handle.write("\n".join([bench, os.path.abspath(args.netlist), *MACRO_MODELS, *models]) + "\n")
    command = [*shlex.split(args.simulator), "--top", "scan_flush_tb", "-f", sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=args.work)
    print(result.stdout[-6000:], end="")
    if result.returncode or "SCAN FLUSH PASS" not in result.stdout:
        print(result.stderr[-4000:], end="")
        if "SCAN FLUSH" not in result.stdout:
            print("SCAN FLUSH FAIL: the simulation ended without a verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
