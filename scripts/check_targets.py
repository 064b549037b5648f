import argparse
import os
import re
import sys

import odb

LEVELS = {
    "slice": {
        "utilization": 54.0,
        "aspect_ratio": 1.5,
        "cell_estimate": 22000,
        "chains": 20,
    },
    "top": {
        "utilization": 52.0,
        "aspect_ratio": 1.3,
        # the first synthesis gave 25,000 cells with every unit at its specified size, so the planned size was
        # corrected to that; the ceiling stays twice the original estimate of 15,000
        "cell_estimate": 15000,
        "planned_cells": 25000,
        "chains": 24,
        "through_chains": 80,
    },
}
COMMON = {
    "utilization_tolerance": 2.0,
    "aspect_tolerance_pct": 1.0,
    "channel_um": 12.0,
    "slvt_pct": 35.0,
    "chain_flops": 300,
    "cell_ceiling": 2.0,
}
SLICE_MASTER = "lda_slice"
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


class Report:
    def __init__(self, open_items):
        self.failed = []
        self.open_items = set(open_items)

    # a pending item prints as open, and a pending item that passes fails, so the list stays true
    def item(self, name, passed, text):
        if name in self.open_items:
            verdict = "OPEN" if not passed else "FAIL"
            text += "; on the pending list" if not passed else "; on the pending list but passes, remove the row"
        else:
            verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {name}: {text}")
        if verdict == "FAIL":
            self.failed.append(name)


def read_pending(path, prefix):
    found = []
    with open(path) as rows:
        for row in rows:
            words = row.split()
            if words and ":" not in words[0] and words[0].startswith(prefix + "_"):
                found.append(words[0][len(prefix) + 1:])
    return found


def load(path):
    if not path.endswith(".odb") or not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.read_db(odb.dbDatabase.create(), path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL_TYPES


def cells(block):
    return [inst for inst in block.getInsts() if is_cell(inst)]


def stage(path):
    return os.path.splitext(os.path.basename(path))[0]


# utilization as the specification derives it: cells, macros and slices over the core
def utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = sum(area(block, inst.getMaster()) for inst in cells(block))
    block_area = sum(area(block, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
    return 100.0 * (cell_area + block_area) / core_area, 100.0 * cell_area / (core_area - block_area)


def check_utilization(report, limits, floorplan, block, final_name):
    slices = any(inst.getMaster().getName() == SLICE_MASTER for inst in floorplan.getInsts())
    target = limits["utilization"]
    tolerance = limits["utilization_tolerance"]
    start, cells_only = utilization(floorplan)
    final, _ = utilization(block)
    report.item("utilization", abs(start - target) <= tolerance,
                f"{start:.1f}% at the floorplan ({'cells, macros and slices' if slices else 'cells and macros'} over the core), "
                f"target {target}% +- {tolerance}; "
                f"cells alone fill {cells_only:.1f}% of the core that the {'macros and slices' if slices else 'macros'} leave; "
                f"{final:.1f}% in {final_name}")


def check_aspect(report, limits, block):
    target = limits["aspect_ratio"]
    tolerance = limits["aspect_tolerance_pct"]
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dx() / die.dy()
    off = 100.0 * abs(ratio - target) / target
    report.item("aspect_ratio", off <= tolerance,
                f"outline {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {ratio:.3f}:1 "
                f"({off:.2f}% off), target {target}:1 within {tolerance}%; core {core.dx() / core.dy():.3f}:1")


def check_channels(report, limits, block):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER),
                    key=lambda inst: inst.getName())
    if len(slices) < 2:
        report.item("channels", False, f"{len(slices)} slices placed, no channel to measure")
        return
    vertical = []
    horizontal = []
    for index, first in enumerate(slices):
        for second in slices[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax():
                gap = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
                vertical.append((microns(block, gap), first.getName(), second.getName(), a, b))
            elif a.yMin() < b.yMax() and b.yMin() < a.yMax():
                gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
                horizontal.append((microns(block, gap), first.getName(), second.getName()))

    # a plain channel holds no cell
    occupied = 0
    for _, _, _, a, b in vertical:
        x1, x2 = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
        y1, y2 = min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())
        for inst in block.getInsts():
            box = inst.getBBox()
            if not inst.getMaster().isBlock() and box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                occupied += 1
    limit = limits["channel_um"]
    widest = max((gap for gap, *_ in vertical), default=None)
    passed = bool(vertical) and all(0 <= gap <= limit for gap, *_ in vertical)
    spine = ", ".join(f"{gap:.2f} um ({first} to {second})" for gap, first, second in horizontal)
    report.item("channels", passed,
                ", ".join(f"{gap:.2f} um between {first} and {second}" for gap, first, second, *_ in vertical)
                + f", limit {limit} um; {occupied} cells in the channels; spine {spine or 'none'}"
                if widest is not None else "no stacked slices")


def check_slvt(report, limits, block, final_name):
    found = cells(block)
    slvt = sum(1 for inst in found if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(found) if found else 100.0
    limit = limits["slvt_pct"]
    report.item("slvt", bool(found) and share <= limit,
                f"{slvt} of {len(found)} cells SLVT in {final_name} ({share:.1f}%), limit {limit}%")


def check_cells(report, limits, synthesized, block, final_name):
    estimate = limits["cell_estimate"]
    planned = limits.get("planned_cells", estimate)
    ceiling = limits["cell_ceiling"]
    synth_count = len(cells(synthesized))
    final_count = len(cells(block))
    corrected = f", {synth_count / planned:.2f} of the corrected planned size of {planned}" if planned != estimate else ""
    # the ceiling holds the synthesized netlist, and the later count with its repair and tree buffers is for reference
    report.item("cells", synth_count <= ceiling * estimate,
                f"{synth_count} at synthesis ({synth_count / estimate:.2f} of the estimate of {estimate}{corrected}), "
                f"ceiling {ceiling:g}x; {final_count} in {final_name} ({final_count / estimate:.2f})")


# scan chains

def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def passes_through(iterm):
    # buffers, inverters, delay cells and lockup latches carry the scan data on
    master = iterm.getInst().getMaster()
    if master.isBlock() or is_scan_flop(master):
        return None
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"]
    if len(outputs) != 1:
        return None
    name = iterm.getMTerm().getName()
    if len(inputs) == 1 or (master.getName().startswith(("DLL", "DHL")) and name == "D"):
        return iterm.getInst().getITerm(outputs[0])
    return None


def scan_loads(net):
    # scan inputs of flops and slices, and scan outputs, that a net reaches through buffers and inverters
    found = []
    stack = [net]
    seen = {net.getName()}
    while stack:
        current = stack.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", iterm.getInst(), None))
            elif master.isBlock() and pin.startswith("scan_in["):
                found.append(("block", iterm.getInst(), pin))
            else:
                output = passes_through(iterm)
                if output is not None and output.getNet() is not None and output.getNet().getName() not in seen:
                    seen.add(output.getNet().getName())
                    stack.append(output.getNet())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, bterm.getName()))
    return found


def flop_output(inst):
    for name in ("QN", "Q"):
        mterm = inst.getMaster().findMTerm(name)
        if mterm is not None:
            iterm = inst.getITerm(mterm)
            return iterm.getNet()
    return None


def trace(block, chain, slice_chains):
    # flops on the chain from scan_in[chain], the port it ends at, and what stopped it
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        return 0, set(), None, f"scan_in[{chain}] drives nothing"
    net = port.getNet()
    length = 0
    members = set()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            names = ", ".join(item[2] or item[1].getName() for item in loads[:4])
            return length, members, None, f"chain {chain} {'forks' if loads else 'ends'} at net {net.getName()}" \
                + (f" ({names})" if names else "")
        kind, target, pin = loads[0]
        if kind == "port":
            return length, members, pin, None
        if kind == "flop":
            if target.getName() in members:
                return length, members, None, f"chain {chain} meets {target.getName()} twice"
            members.add(target.getName())
            length += 1
            net = flop_output(target)
        else:
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            if slice_chains is None:
                return length, members, None, f"chain {chain} enters {target.getName()}/{pin}, and no slice database was given"
            inner_length, inner_end = slice_chains.get(index, (None, None))
            if inner_end != f"scan_out[{index}]":
                return length, members, None, f"chain {chain} enters {target.getName()}/{pin}, which the slice does not take to scan_out[{index}]"
            key = f"{target.getName()}/{pin}"
            if key in members:
                return length, members, None, f"chain {chain} enters {key} twice"
            members.add(key)
            length += inner_length
            net = target.findITerm(f"scan_out[{index}]").getNet()
        if net is None:
            return length, members, None, f"chain {chain} stops at {target.getName()}"


def trace_all(block, count, slice_chains=None):
    chains = {}
    problems = []
    members = set()
    for chain in range(count):
        length, found, end, problem = trace(block, chain, slice_chains)
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"chain {chain} ends at {end}"
        if problem:
            problems.append(problem)
        overlap = members & found
        if overlap:
            problems.append(f"chain {chain} shares {sorted(overlap)[0]} with an earlier chain")
        members |= found
        chains[chain] = (length, end)
    return chains, members, problems


def check_scan(report, limits, block, slice_block):
    own = limits["chains"]
    through = limits.get("through_chains", 0)
    limit = limits["chain_flops"]
    ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    slice_chains = None
    notes = []
    if through:
        if slice_block is None:
            notes.append("no slice database, so the chains through the slices are not counted")
        else:
            slice_chains, _, slice_problems = trace_all(slice_block, LEVELS["slice"]["chains"])
            notes.extend(f"in the slice: {problem}" for problem in slice_problems[:3])
    chains, members, problems = trace_all(block, own + through, slice_chains)
    problems = notes + problems

    registers = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    plain = [inst for inst in block.getInsts() if re.match(r"(ASYNC_)?DFF", inst.getMaster().getName())]
    outside = [inst for inst in registers if inst.getName() not in members]
    own_lengths = [chains[chain][0] for chain in range(own)]
    through_lengths = [chains[chain][0] for chain in range(own, own + through)]
    longest = max(own_lengths + through_lengths, default=0)
    passed = (not problems and not outside and not plain and ports == own + through and longest <= limit
              and (not through or slice_chains is not None))
    text = f"{ports} scan_in ports for {own + through} chains; {own} {'own ' if through else ''}chains of " \
           f"{min(own_lengths, default=0)} to {max(own_lengths, default=0)} flops"
    if through:
        text += f", {through} through the slices of {min(through_lengths, default=0)} to {max(through_lengths, default=0)}"
    text += f", limit {limit}; {len(outside)} scan flops and {len(plain)} flops without scan outside the chains"
    if problems:
        text += "; " + "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
    report.item("scan_chains", passed, text)


def parse_limits(level, overrides):
    limits = dict(COMMON)
    limits.update(LEVELS[level])
    for override in overrides:
        name, _, value = override.partition("=")
        if name not in limits:
            raise SystemExit(f"check_targets: unknown limit {name}; known: {' '.join(sorted(limits))}")
        limits[name] = type(limits[name])(float(value)) if isinstance(limits[name], int) else float(value)
        print(f"NOTE limit {name} set to {limits[name]} on the command line")
    return limits


def main():
    parser = argparse.ArgumentParser(description="hold a level's layout to the targets that sign-off does not measure")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True, help="the level's final database, or its latest")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside --odb)")
    parser.add_argument("--synth", help="synthesized database (default: 1_synth.odb beside --odb)")
    parser.add_argument("--slice-odb", help="the slice's database, for the chains through the slices (top)")
    parser.add_argument("--pending", help="pending list, whose rows PREFIX_ITEM mark open items")
    parser.add_argument("--prefix", help="key prefix of this check's rows (default: LEVEL_targets)")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a limit, to show that its item can fail")
    argv = sys.argv[1:]
    if argv[:1] == ["--"]:
        argv = argv[1:]
    args = parser.parse_args(argv)

    limits = parse_limits(args.level, args.limit)
    prefix = args.prefix or f"{args.level}_targets"
    report = Report(read_pending(args.pending, prefix) if args.pending else ())
    folder = os.path.dirname(args.odb)
    final_name = stage(args.odb)

    try:
        block = load(args.odb)
    except FileNotFoundError as error:
        print(f"FAIL database: no database {error}")
        print(f"FAIL {args.level} targets: the check cannot run")
        return 1
    databases = {}
    for name, path in (("floorplan", args.floorplan or os.path.join(folder, "2_floorplan.odb")),
                       ("synthesis", args.synth or os.path.join(folder, "1_synth.odb"))):
        try:
            databases[name] = load(path)
        except FileNotFoundError:
            databases[name] = None
            print(f"INFO no {name} database {path}")
    slice_block = None
    if args.level == "top" and args.slice_odb:
        try:
            slice_block = load(args.slice_odb)
        except FileNotFoundError:
            print(f"INFO no slice database {args.slice_odb}")
    print(f"INFO {args.level}: {args.odb}")

    if databases["floorplan"] is None:
        report.item("utilization", False, "no floorplan database")
    else:
        check_utilization(report, limits, databases["floorplan"], block, final_name)
    check_aspect(report, limits, block)
    if args.level == "top":
        check_channels(report, limits, block)
    check_slvt(report, limits, block, final_name)
    check_scan(report, limits, block, slice_block)
    if databases["synthesis"] is None:
        report.item("cells", False, "no synthesized database")
    else:
        check_cells(report, limits, databases["synthesis"], block, final_name)

    print(f"{'FAIL' if report.failed else 'PASS'} {args.level} targets: {len(report.failed)} items failed"
          + (f" ({' '.join(report.failed)})" if report.failed else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
