#!/usr/bin/env python3
# ============================================================================
# netlist_run.py : one testbench run on a final netlist
# ============================================================================
# The testbench and model run against a layout's netlist with the kit's cell
# models, from random register values. --expect fail turns the verdict
# round, for a run that must catch an older netlist.

import argparse
import os
import shlex
import subprocess
import sys

from scan_flush import MACRO_MODELS, write_models

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = [os.path.join("model", "ipf_model.sv"), os.path.join("tb", "marjoram_ipf_tb.sv")]


def main():
    parser = argparse.ArgumentParser(description="One testbench run on a final netlist.")
    parser.add_argument("netlist")
    parser.add_argument("plusargs", nargs="+", help="the run's plusargs, such as +test=alias")
    parser.add_argument("--sources", default=os.path.join(HERE, ".."),
                        help="folder that holds the bench's tb/ and model/, such as a release's copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_RUN_SIMULATOR", ""),
                        help="command that compiles and runs a bench from '--top TOP -f FILES'")
    args = parser.parse_args()

    if not args.simulator:
        print("NETLIST RUN FAIL: no simulator given")
        return 1
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    sources = os.path.join(args.work, "sources.f")
    with open(sources, "w") as handle:
        bench = [os.path.abspath(os.path.join(args.sources, name)) for name in BENCH]
        for name in bench:
            if not os.path.isfile(name):
                print(f"NETLIST RUN FAIL: no bench file {name}")
                return 1
        files = [*bench, os.path.abspath(args.netlist), *MACRO_MODELS,
                 *write_models(args.work)]
        handle.write("\n".join(files) + "\n")
    command = [*shlex.split(args.simulator), "--top", "marjoram_ipf_tb", "-f", sources, *args.plusargs]
    result = subprocess.run(command, capture_output=True, text=True, cwd=args.work)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)

    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = bool(lines) and lines[-1].startswith("BENCH PASS") and "BENCH FAIL" not in result.stdout
    failed = "BENCH FAIL" in result.stdout
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:3]:
        print(line)
    verdict = "pass" if passed else "fail" if failed else None
    if verdict is None:
        print(result.stderr[-3000:], end="")
        print(f"NETLIST RUN FAIL: no verdict of the bench (exit {result.returncode}), see {args.work}/run.log")
        return 1
    word = {"pass": "passes", "fail": "fails"}
    print(f"bench {word[verdict]} on {args.netlist} with {' '.join(args.plusargs)}")
    if verdict != args.expect:
        print(f"NETLIST RUN FAIL: expected the bench to {args.expect}")
        return 1
    print(f"NETLIST RUN PASS: the bench {word[verdict]} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
