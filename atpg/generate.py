#!/usr/bin/env python3
"""Stuck-at scan patterns for a flat product: front end, engine, STIL."""

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import InputError, read_liberty, read_verilog
import model as model_module
import report
import write_stil


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tester", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--backtrack-limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine-option", action="append", default=[])
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        modules = read_verilog(args.netlist)
        used = set()
        for module in modules.values():
            for cell_type, _, _ in module.instances:
                if cell_type not in modules:
                    used.add(cell_type)
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path, used - set(cells)))
        missing = sorted(used - set(cells))
        if missing:
            raise InputError("no Liberty for " + ", ".join(missing))
        chains = model_module.read_chains(args.chains)
        tester = model_module.read_tester(args.tester)
        flat = model_module.build(modules, args.top, cells, chains)
        model_path = os.path.join(args.out, "model.txt")
        model_module.write(flat, tester, chains, model_path)
    except (InputError, OSError, KeyError, ValueError) as error:
        sys.exit("generate: %s" % error)
    print("front end: %d cells, %d nodes, %d fault sites, %d flops, %d latches, %d memories, %.1f s"
          % (flat.cell_count, len(flat.ops), len(flat.sites), len(flat.flops), len(flat.latches),
             len(flat.memories), time.time() - started), flush=True)

    command = [args.engine, "--model", model_path, "--out", args.out, "--threads", str(args.threads),
               "--seed", str(args.seed), "--backtrack-limit", str(args.backtrack_limit)] + args.engine_option
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit("generate: the engine failed with exit code %d" % result.returncode)

    try:
        top = modules[args.top]
        widths = {name: top.widths.get(name) for name in top.ports}
        write_stil.write(os.path.join(args.out, "patterns.txt"), args.chains, args.tester,
                         os.path.join(args.out, "patterns.stil"), widths, top.directions)
    except (InputError, OSError, ValueError) as error:
        sys.exit("generate: STIL: %s" % error)
    try:
        coverage = report.write_report(os.path.join(args.out, "coverage.txt"), tester["product"],
                                       os.path.join(args.out, "faults.txt"), os.path.join(args.out, "patterns.txt"),
                                       modules, args.top, cells, flat, None, tester, args.threads, args.seed,
                                       args.backtrack_limit)
    except (InputError, OSError, ValueError) as error:
        sys.exit("generate: coverage report: %s" % error)
    with open(os.path.join(args.out, "run.txt"), "w") as out:
        out.write("seconds %.0f\nthreads %d\n" % (time.time() - started, args.threads))
    print("test coverage %.3f%%, %.0f s" % (coverage, time.time() - started))
    if not os.environ.get("ATPG_KEEP_MODEL"):
        os.remove(model_path)


if __name__ == "__main__":
    main()
