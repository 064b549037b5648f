#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# the PDK's models have no delays. A flop behind a clock gate or a clock buffer is clocked a few delta cycles after
# its neighbour in the chain and could sample the neighbour's new value, so each flop's output gets 20 ps.
CLOCK_TO_OUTPUT_NS = 0.02

NETLIST_TCL = """\
read_db $::env(SCAN_ODB)
if {[info exists ::env(SCAN_CUT_CHAIN)]} {
  set block [ord::get_db_block]
  set chain $::env(SCAN_CUT_CHAIN)
  set port [$block findBTerm "scan_in\\[$chain\\]"]
  if {$port eq "NULL"} {
    utl::error FLW 951 "scan cut: no port scan_in\\[$chain\\]"
  }
  set net [$port getNet]
  set position 0
  while {1} {
    set scan_input NULL
    set buffer_output NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        set scan_input $iterm
      } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
        set buffer_output [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$scan_input ne "NULL"} {
      incr position
      if {$position == $::env(SCAN_CUT_FLOP)} {
        break
      }
      set net [[[$scan_input getInst] findITerm QN] getNet]
    } elseif {$buffer_output ne "NULL"} {
      set net $buffer_output
    } else {
      utl::error FLW 952 "scan cut: chain $chain leaves the level's own flops after $position flops at net [$net getName]"
    }
  }
  utl::info FLW 953 "scan cut: chain $chain, scan input of flop $position ([[$scan_input getInst] getName]) left open"
  $scan_input disconnect
}
write_verilog $::env(SCAN_NETLIST)
"""


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL {command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            sys.stderr.write("".join(handle.readlines()[-30:]))
        sys.exit(f"FAIL {command[0]} exited with {result.returncode}, see {log}")


def write_netlist(odb, netlist, work, cut_chain=None, cut_flop=None):
    if not os.path.isfile(odb):
        sys.exit(f"FAIL no database {odb}")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_TCL)
    env = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    if cut_chain is not None:
        env.update(SCAN_CUT_CHAIN=str(cut_chain), SCAN_CUT_FLOP=str(cut_flop))
    log = netlist[:-2] + ".log"
    run(["openroad", "-no_init", "-exit", "-threads", "1", script], log, 600, env)
    with open(log) as handle:
        for line in handle:
            if "FLW-0953" in line:
                print(line.strip())


def instance_masters(netlist):
    # instance statements by module and master: 'MASTER NAME (' at the start of a line
    modules = {}
    current = None
    with open(netlist) as handle:
        for line in handle:
            header = re.match(r"^module\s+(\\\S+|\w+)", line)
            if header:
                current = modules.setdefault(header.group(1), {})
                continue
            statement = re.match(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if current is not None and statement and statement.group(1) not in ("input", "output", "inout", "wire",
                                                                                 "assign"):
                current[statement.group(1)] = current.get(statement.group(1), 0) + 1
    return modules


def cell_library(masters, library):
    # the PDK has RVT models only, and the L and SL cells are the same functions under other names
    modules = {}
    primitives = []
    for path in sorted(glob.glob(os.path.join(CELL_MODELS, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^`ifdef\s+_udp_def_\w+.*?^`endif", text, re.S | re.M):
            primitives.append(match.group(0))

    missing = []
    with open(library, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for primitive in primitives:
            handle.write(primitive + "\n\n")
        for master in sorted(masters):
            name = CELL_NAME.match(master)
            source = name and modules.get(f"{name.group(1)}_ASAP7_75t_R")
            if not source:
                missing.append(master)
                continue
            text = re.sub(r"^module\s+\w+", f"module {master}", source, count=1, flags=re.M)
            if "altos_dff" in text:
                text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2);", text)
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return missing


def chain_pattern(chain, length):
    # a leading 1 after the flush gives the length, then the chain's number, pairs and alternating bits, then an
    # LFSR seeded by the chain, so that two chains never carry the same stream
    bits = [1, 0] + [int(bit) for bit in format(chain, "08b")] + [0, 0, 1, 1] * 4 + [0, 1] * 8
    state = 0xACE1 ^ (chain * 0x9E37 & 0xFFFF) or 1
    while len(bits) < length:
        low = state & 1
        state >>= 1
        if low:
            state ^= 0xB400
        bits.append(low)
    return bits[:length]


def analyse(responses, chains, flush, patterns, limit):
    failures = []
    lengths = {}
    rows = []
    for chain in range(chains):
        observed = [line[chains - 1 - chain] for line in responses]
        settled = observed[flush - 1]
        if settled not in "01":
            failures.append(f"chain {chain}: scan_out is {settled} after {flush} cycles of 0")
            rows.append((chain, "-", "-", 0, "unknown after flush"))
            continue
        arrival = None
        for cycle in range(flush, len(observed)):
            if observed[cycle] != settled:
                arrival = cycle
                break
        if arrival is None:
            failures.append(f"chain {chain}: nothing reached scan_out in {len(observed) - flush} cycles")
            rows.append((chain, "-", "-", 0, "no pattern out"))
            continue
        if observed[arrival] not in "01":
            failures.append(f"chain {chain}: scan_out is {observed[arrival]} at cycle {arrival}")
            rows.append((chain, "-", "-", 0, "unknown"))
            continue
        length = arrival - flush
        inverted = length % 2
        if int(settled) != inverted:
            failures.append(f"chain {chain}: {length} flops should {'' if inverted else 'not '}invert, "
                            f"but the flushed 0 came out as {settled}")
        errors = 0
        first_error = None
        for position in range(len(patterns[chain]) - length):
            expected = str(patterns[chain][position] ^ inverted)
            if observed[flush + length + position] != expected:
                errors += 1
                if first_error is None:
                    first_error = flush + length + position
        compared = len(patterns[chain]) - length
        if errors:
            failures.append(f"chain {chain}: {errors} of {compared} bits wrong, first at cycle {first_error}")
        if length > limit:
            failures.append(f"chain {chain}: {length} flops, above the limit of {limit}")
        if length == 0:
            failures.append(f"chain {chain}: scan_in reaches scan_out with no flop")
        lengths[chain] = length
        verdict = "pass" if not errors and 0 < length <= limit and int(settled) == inverted else "fail"
        rows.append((chain, length, "yes" if inverted else "no", compared, verdict))
    return lengths, rows, failures


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a level's netlist")
    parser.add_argument("--odb", required=True, help="database of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=ODB",
                        help="database of a hardened block that the level instantiates")
    parser.add_argument("--work", required=True, help="folder for netlists, stimulus and logs")
    parser.add_argument("--limit", type=int, default=300, help="most flops a chain may have")
    parser.add_argument("--cut-chain", type=int, help="leave one scan input open in this chain; the run must fail")
    parser.add_argument("--cut-flop", type=int, default=100, help="position of the flop whose scan input is cut")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, "*")):
        if os.path.isfile(stale):
            os.remove(stale)

    # netlists from the databases
    level_netlist = os.path.join(work, "level.v")
    write_netlist(os.path.abspath(args.odb), level_netlist, work, args.cut_chain, args.cut_flop)
    netlists = [level_netlist]
    for entry in args.block:
        module, _, odb = entry.partition("=")
        block_netlist = os.path.join(work, f"{module}.v")
        write_netlist(os.path.abspath(odb), block_netlist, work)
        netlists.append(block_netlist)

    modules = {}
    for netlist in netlists:
        modules.update(instance_masters(netlist))
    top = next(iter(instance_masters(level_netlist)))
    with open(level_netlist) as handle:
        text = handle.read()
    ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not ports:
        sys.exit(f"FAIL {top} has no scan_in bus")
    chains = int(ports.group(1)) + 1
    clocks = ["clk"] + (["aclk"] if re.search(r"^\s*input\s+aclk\s*;", text, re.M) else [])

    # scan flops of the level, blocks counted once for each instance
    def scan_flops(module):
        total = 0
        plain = 0
        for master, count in modules[module].items():
            if master in modules:
                inner, inner_plain = scan_flops(master)
                total += count * inner
                plain += count * inner_plain
            elif master.startswith("SDFH"):
                total += count
            elif master.startswith("DFF"):
                plain += count
        return total, plain

    flop_total, plain_total = scan_flops(top)

    # models: the PDK's cells, the blocks' netlists, a stub for the macro
    masters = set()
    for found in modules.values():
        masters.update(master for master in found if master not in modules)
    stub = os.path.join(ROOT, "tb", "scan", "fakeregfile_128x64_stub.v")
    masters.discard("fakeregfile_128x64")
    library = os.path.join(work, "cells.v")
    missing = cell_library(masters, library)
    if missing:
        sys.exit(f"FAIL no model for {' '.join(sorted(missing))}")

    # stimulus: a flush of zeros, then each chain's pattern
    flush = args.limit + 20
    pattern_length = args.limit + 128
    patterns = [chain_pattern(chain, pattern_length) for chain in range(chains)]
    cycles = flush + pattern_length
    stimulus = os.path.join(work, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            if cycle < flush:
                handle.write("0" * chains + "\n")
            else:
                handle.write("".join(str(patterns[chain][cycle - flush]) for chain in reversed(range(chains))) + "\n")
    response = os.path.join(work, "response.txt")

    simulation = os.path.join(work, "scan_shift.vvp")
    defines = [f"-DSCAN_TOP={top}", f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}",
               f'-DSCAN_STIMULUS="{stimulus}"', f'-DSCAN_RESPONSE="{response}"']
    if "aclk" in clocks:
        defines.append("-DSCAN_ACLK")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", *defines,
         os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv"), library, stub, *netlists],
        os.path.join(work, "compile.log"), 600)
    run(["vvp", "-n", simulation], os.path.join(work, "simulate.log"), args.timeout)

    with open(response) as handle:
        responses = [line.strip() for line in handle if line.strip()]
    if len(responses) != cycles:
        sys.exit(f"FAIL {len(responses)} response lines for {cycles} cycles")
    lengths, rows, failures = analyse(responses, chains, flush, patterns, args.limit)

    print(f"{top}: {chains} chains, {cycles} shift cycles at 100 MHz, clocks {' '.join(clocks)}")
    print(f"{'chain':>5}  {'flops':>5}  {'inverts':>7}  {'bits':>4}  result")
    for chain, length, inverted, compared, verdict in rows:
        print(f"{chain:>5}  {length:>5}  {inverted:>7}  {compared:>4}  {verdict}")
    on_chains = sum(lengths.values())
    print(f"scan flops {flop_total}, on chains {on_chains}, flops without scan {plain_total}")
    if len(lengths) == chains and on_chains != flop_total:
        failures.append(f"{flop_total - on_chains} scan flops are on no chain")
    if plain_total:
        failures.append(f"{plain_total} flops have no scan input")
    if lengths:
        print(f"FIGURE scan_chain_longest {max(lengths.values())}")
    print(f"FIGURE scan_chains_passed {sum(1 for row in rows if row[4] == 'pass')} of {chains}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
