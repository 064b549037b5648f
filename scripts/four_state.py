#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, cell_library, instance_masters, run, write_netlist


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of lda_top: no control output unknown after reset")
    parser.add_argument("--work", required=True, help="folder for the build and logs")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist in place of the RTL: the top's, then each block's")
    parser.add_argument("--odb", action="append", default=[], help="database whose netlist is simulated")
    parser.add_argument("--omit-reset", choices=["rst_n", "aresetn"], help="leave one reset out; the run must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, "*")):
        if os.path.isfile(stale):
            os.remove(stale)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    package = os.path.join(ROOT, "rtl", "lda_pkg.sv")

    netlists = [os.path.abspath(path) for path in args.netlist]
    names = list(args.netlist)
    for index, odb in enumerate(args.odb):
        netlist = os.path.join(work, f"netlist{index}.v")
        write_netlist(os.path.abspath(odb), netlist, work)
        netlists.append(netlist)
        names.append(odb)
    for netlist in netlists:
        if not os.path.isfile(netlist):
            sys.exit(f"FAIL no netlist {netlist}")

    # sources: the RTL as the bench reads it, or the netlists with the PDK's cells
    if netlists:
        modules = {}
        for netlist in netlists:
            modules.update(instance_masters(netlist))
        masters = set()
        for found in modules.values():
            masters.update(master for master in found if master not in modules)
        masters.discard("fakeregfile_128x64")
        sources = [package, *netlists]
        view = "netlists of " + " ".join(names)
    else:
        masters = set()
        for path in design["files"]:
            with open(os.path.join(ROOT, path)) as handle:
                masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+", handle.read(), re.M))
        sources = [os.path.join(ROOT, path) for path in design["files"]]
        view = "RTL"
    library = os.path.join(work, "cells.v")
    missing = cell_library(masters, library)
    if missing:
        sys.exit(f"FAIL no model for {' '.join(sorted(missing))}")

    simulation = os.path.join(work, "xcheck.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "xcheck_tb", *sources, library,
         os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv"), os.path.join(ROOT, "tb", "xcheck", "xcheck_tb.sv")],
        os.path.join(work, "compile.log"), 900)
    plusargs = [f"+omit_reset={args.omit_reset}"] if args.omit_reset else []
    log = os.path.join(work, "simulate.log")
    run(["vvp", "-n", simulation, *plusargs], log, args.timeout)

    print(f"four-state simulation of lda_top, {view}")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith(("four-state:", "FIGURE", "FOUR-STATE")):
            print(line)
    if "FOUR-STATE PASS" in lines:
        return 0
    if "FOUR-STATE FAIL" not in lines:
        print("FOUR-STATE FAIL: the simulation did not finish")
    return 1


if __name__ == "__main__":
    sys.exit(main())
