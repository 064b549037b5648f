#!/usr/bin/env python3
import argparse
import fcntl
import glob
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, cell_library, instance_masters, write_netlist

MACRO = "fakeregfile_128x64"
SLICES = 4
SLICE_MACROS = 8
MACROS = SLICES * SLICE_MACROS + 1

READ = re.compile(r"^march: read ([0-9a-f]{3}) ([01]{32}) edge (\d+)$")
END = re.compile(r"^march: end at edge (\d+)$")
STATUS = "00c"
FAIL_LO = "010"
FAIL_HI = "014"
DONE_BIT = 1
FAIL_BIT = 2


class Failure(Exception):
    pass


def macro_path(bit):
    # slice macro k = 8 slice + 4 side + 2 row + parity, then the DMA buffer
    if bit == SLICES * SLICE_MACROS:
        return "u_dma_buffer.u_sram.u_macro"
    slice_number, k = divmod(bit, SLICE_MACROS)
    side = "eg" if k >= 4 else "ig"
    return f"u_slice{slice_number}.u_pipe_{side}_r{k // 2 % 2}.u_bank_p{k % 2}.u_sram.u_macro"


def timed(command, log, timeout, cwd=ROOT):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            raise Failure(f"{command[0]} did not start: {error}")
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                os.wait4(process.pid, 0)
                raise Failure(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
            time.sleep(0.5)
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        with open(log, errors="replace") as handle:
            sys.stderr.write("".join(handle.readlines()[-30:]))
        raise Failure(f"{os.path.basename(command[0])} exited with {code}, see {log}")
    return time.monotonic() - start, usage.ru_maxrss / 1024


def simulation_netlist(netlist, module, macros):
    # the slice's database names its flattened hierarchy with '/', and the macro model and the bench find a macro
    # by its dotted RTL path (+macro_fault), so the macros' instance names are rewritten with dots
    with open(netlist) as handle:
        text = handle.read()
    names = []

    def dotted(match):
        name = match.group(2).replace("/", ".")
        names.append(name)
        return match.group(1) + name + match.group(3)

    text = re.sub(rf"^(\s*{MACRO}\s+\\)(\S+)(\s)", dotted, text, flags=re.M)
    if not re.search(rf"^module\s+{module}\b", text, re.M):
        raise Failure(f"{netlist} has no module {module}")
    if len(names) != macros:
        raise Failure(f"{module} has {len(names)} instances of {MACRO}, expected {macros}")
    with open(netlist, "w") as handle:
        handle.write(text)
    return names


def build(args, work):
    os.makedirs(work, exist_ok=True)
    top_netlist = os.path.join(work, "lda_top.v")
    slice_netlist = os.path.join(work, "lda_slice.v")
    for odb in (args.top_odb, args.slice_odb):
        if not os.path.isfile(odb):
            raise Failure(f"no database {odb}")
    try:
        write_netlist(os.path.abspath(args.top_odb), top_netlist, work)
        write_netlist(os.path.abspath(args.slice_odb), slice_netlist, work)
    except SystemExit as stop:
        raise Failure(str(stop.code).removeprefix("FAIL "))
    except OSError as error:
        raise Failure(f"no netlist written: {error}")

    # 33 macros: one in the top, eight in each of the four slice instances
    top_macros = simulation_netlist(top_netlist, "lda_top", 1)
    slice_macros = simulation_netlist(slice_netlist, "lda_slice", SLICE_MACROS)
    top_masters = instance_masters(top_netlist).get("lda_top", {})
    if top_masters.get("lda_slice") != SLICES:
        raise Failure(f"lda_top has {top_masters.get('lda_slice', 0)} instances of lda_slice, expected {SLICES}")
    with open(top_netlist) as handle:
        slice_instances = sorted(re.findall(r"^\s*lda_slice\s+(\S+)\s*\(", handle.read(), re.M))
    paths = {f"{instance}.{name}" for instance in slice_instances for name in slice_macros} | set(top_macros)
    missing = [macro_path(bit) for bit in range(MACROS) if macro_path(bit) not in paths]
    if missing:
        raise Failure(f"no macro instance for fail bits of {' '.join(missing)}")

    modules = {}
    for netlist in (top_netlist, slice_netlist):
        modules.update(instance_masters(netlist))
    masters = set()
    for found in modules.values():
        masters.update(master for master in found if master not in modules)
    masters.discard(MACRO)
    library = os.path.join(work, "cells.v")
    unmodelled = cell_library(masters, library)
    if unmodelled:
        raise Failure(f"no model for {' '.join(sorted(unmodelled))}")

    # timing checks never run here, so each cell's notifier is tied low: as a register it would cost every flop
    # a trigger in the simulator's event loop
    with open(library) as handle:
        text = handle.read()
    text, ties = re.subn(r"^(\s*)reg notifier;", r"\1wire notifier = 1'b0;", text, flags=re.M)
    if not ties:
        raise Failure(f"no notifier found in {library}")
    with open(library, "w") as handle:
        handle.write(text)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = [os.path.join(ROOT, "rtl", "lda_pkg.sv")]
    sources += [os.path.join(ROOT, path) for path in bench["files"]]
    sources += [os.path.join(ROOT, "tb", "march", "march_tb.sv"), os.path.join(ROOT, "tb", "models", f"{MACRO}.sv"),
                library, top_netlist, slice_netlist]
    obj = os.path.join(work, "obj")
    verilate = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000", "-j", str(args.jobs),
                "--Mdir", obj, "--prefix", "Vmarch", "--top-module", "march_tb", "-o", "march", *sources]
    # unoptimized C++ builds in 190 s instead of 490 s at -O1, and the good run then takes 280 s instead of 100 s,
    # which is the shorter total
    compile_cxx = ["make", "-s", "-C", obj, "-f", "Vmarch.mk", f"-j{args.jobs}", "OPT_FAST=-O0", "OPT_GLOBAL=-O0",
                   "OBJCACHE="]
    binary = os.path.join(obj, "march")

    # the build is kept while its sources and commands are unchanged, so the fault run reuses the good run's build
    digest = hashlib.sha256()
    version = os.path.join(work, "version.log")
    timed(["verilator", "--version"], version, 60)
    with open(version, "rb") as handle:
        digest.update(handle.read())
    digest.update(repr((verilate, compile_cxx)).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print(f"build: {binary} reused, its sources are unchanged")
                return binary, None
    if os.path.exists(stamp):
        os.remove(stamp)
    shutil.rmtree(obj, ignore_errors=True)
    verilate_time, verilate_memory = timed(verilate, os.path.join(work, "verilate.log"), args.compile_timeout)
    compile_time, compile_memory = timed(compile_cxx, os.path.join(work, "compile.log"), args.compile_timeout)
    if not os.path.isfile(binary):
        raise Failure(f"no simulation binary {binary}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    print(f"build: verilator {verilate_time:.0f} s ({verilate_memory:.0f} MB), "
          f"C++ {compile_time:.0f} s ({compile_memory:.0f} MB) on {args.jobs} jobs")
    return binary, verilate_time + compile_time


def judge(log, injected):
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failures = []

    # the bench's own verdict
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    for line in lines:
        if line.startswith(("BENCH FAIL", "%Error", "%Fatal")) or "Assertion failed" in line:
            failures.append(f"the bench: {line.strip()}")
            break
    if "BENCH PASS" not in bench_lines:
        failures.append("the bench printed no BENCH PASS")

    # register reads seen at the port
    reads = []
    end_edge = None
    for line in lines:
        if not line.startswith("march:"):
            continue
        read = READ.match(line)
        end = END.match(line)
        if read:
            reads.append((read.group(1), read.group(2), int(read.group(3))))
        elif end:
            end_edge = int(end.group(1))
        else:
            raise Failure(f"unparsed line in {log}: {line}")
    if end_edge is None:
        raise Failure(f"the simulation did not reach its end, see {log}")

    low = [index for index, read in enumerate(reads) if read[0] == FAIL_LO]
    high = [index for index, read in enumerate(reads) if read[0] == FAIL_HI]
    if not low or not high:
        raise Failure(f"BIST_FAIL_LO and BIST_FAIL_HI were not both read, see {log}")
    status = [index for index in range(low[-1]) if reads[index][0] == STATUS]
    if not status:
        raise Failure(f"no STATUS read before the fail bits were read, see {log}")
    status_bits = reads[status[-1]][1][::-1]
    fail_bits = reads[low[-1]][1][::-1] + reads[high[-1]][1][::-1][0]

    rows = []
    passed = 0
    for bit in range(MACROS):
        if fail_bits[bit] == "0":
            passed += 1
            result = "pass"
        else:
            result = "fail"
            failures.append(f"fail bit {bit} ({macro_path(bit)}) reads fail")
        rows.append((bit, macro_path(bit), "stuck bit" if bit in injected else "", result))

    done = status_bits[DONE_BIT]
    flagged = status_bits[FAIL_BIT]
    if done != "1":
        failures.append(f"BIST_DONE reads {done} in STATUS at edge {reads[status[-1]][2]}")
    if (flagged == "1") != (passed < MACROS):
        failures.append(f"BIST_FAIL reads {flagged} in STATUS with {MACROS - passed} fail bits set")

    print(f"{'bit':>3}  {'macro':<48}  {'model':<9}  result")
    for bit, path, model, result in rows:
        print(f"{bit:>3}  {path:<48}  {model:<9}  {result}")
    print(f"STATUS 0b{reads[status[-1]][1][-6:]} at edge {reads[status[-1]][2]}, fail bits read at edge "
          f"{reads[low[-1]][2]} and {reads[high[-1]][2]}, run ended at edge {end_edge}")
    for line in bench_lines:
        print(line)
    report = [line for line in lines if line.startswith("- Verilator:")]
    for line in report:
        print(line.lstrip("- "))
    return passed, end_edge, failures


def main():
    parser = argparse.ArgumentParser(description="march test over AXI4-Lite on the netlists of lda_top and lda_slice")
    parser.add_argument("--top-odb", required=True, help="final database of lda_top")
    parser.add_argument("--slice-odb", required=True, help="final database of lda_slice")
    parser.add_argument("--work", required=True, help="folder for the run's logs")
    parser.add_argument("--build", required=True, help="folder for the netlists and the simulation build")
    parser.add_argument("--macro-fault", metavar="TEXT",
                        help="macros whose path contains TEXT read one bit stuck (+test=bist_fault); the run must fail")
    parser.add_argument("--jobs", type=int, default=3, help="threads for verilator and the C++ compiler")
    parser.add_argument("--compile-timeout", type=int, default=2400, help="seconds for each build step")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, "*")):
        if os.path.isfile(stale):
            os.remove(stale)
    build_work = os.path.abspath(args.build)
    os.makedirs(build_work, exist_ok=True)

    try:
        # one build folder serves both runs, so a second run waits for the first
        with open(os.path.join(build_work, "lock"), "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            binary, build_time = build(args, build_work)

            with open(os.path.join(ROOT, "design.json")) as handle:
                period = json.load(handle)["clocks"][0]["period_ns"]
            plusargs = ["+test=bist"]
            injected = set()
            if args.macro_fault is not None:
                plusargs = ["+test=bist_fault", f"+macro_fault={args.macro_fault}"]
                injected = {bit for bit in range(MACROS) if args.macro_fault in macro_path(bit)}
                if not injected:
                    raise Failure(f"no macro path contains {args.macro_fault}")
                print(f"stuck bit in {' '.join(macro_path(bit) for bit in sorted(injected))}")

            # every register and memory starts at all ones, so a fail bit that reset leaves alone reads fail
            log = os.path.join(work, "simulate.log")
            command = [binary, "+verilator+rand+reset+1", *plusargs, f"+period_ns={period}"]
            with open(os.path.join(work, "simulate.cmd"), "w") as handle:
                handle.write(f"cd {ROOT} && {' '.join(command)}\n")
            run_time, run_memory = timed(command, log, args.timeout)

        passed, edges, failures = judge(log, injected)
    except Failure as failure:
        print(f"FAIL {failure}")
        print(f"march-netlist: FAIL {failure}")
        return 1

    if build_time is not None:
        print(f"FIGURE march_build_s {build_time:.0f}")
    print(f"FIGURE march_run_s {run_time:.0f}")
    print(f"FIGURE march_run_mb {run_memory:.0f}")
    print(f"FIGURE march_clk_edges {edges}")
    print(f"FIGURE march_macros_passed {passed} of {MACROS}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"march-netlist: FAIL {passed} of {MACROS} macros pass")
        return 1
    print(f"march-netlist: PASS {passed} of {MACROS} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
