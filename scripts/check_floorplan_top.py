import re
import sys

import odb

from check_targets import LEVELS, is_scan_flop, trace, trace_all
from floorplan_common import (Report, arguments, load, microns, parser, pin_shapes, read_settings,
                             starting_utilization, utilization)

START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.3
SLICE_MASTER = "lda_slice"
BUFFER_MASTER = "fakeregfile_128x64"
CHANNEL_LIMIT_UM = 12.0
SOUTH_LAYERS = {"M5", "M7"}
OTHER_PORTS = {"clk", "aclk", "rst_n", "aresetn"}
TOP_LAYER = "M7"
SUPPLY_LAYER = "M9"
CHAIN_LIMIT = 300
TOLERANCE = 2


def read_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def signal_pin_side(inst):
    # the mean x of the master's signal pins tells which edge they face once the instance is oriented
    transform = odb.dbTransform(inst.getOrient(), odb.Point(0, 0))
    xs = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                point = odb.Point((box.xMin() + box.xMax()) // 2, 0)
                transform.apply(point)
                xs.append(point.getX())
    if not xs:
        return None
    width = inst.getMaster().getWidth()
    mean = sum(xs) / len(xs)
    if inst.getOrient() in ("MY", "R180"):
        mean += width
    return "east" if mean > width / 2 else "west"


def check_slices(block, report):
    core = block.getCoreArea()
    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SLICE_MASTER:
            match = re.search(r"(\d+)\D*$", inst.getName())
            slices[int(match.group(1)) if match else inst.getName()] = inst
    report.item("slice_count", sorted(slices) == [0, 1, 2, 3], f"slices {sorted(slices, key=str)}, expected 0 to 3")
    if sorted(slices) != [0, 1, 2, 3]:
        return slices

    problems = []
    for index, inst in slices.items():
        box = inst.getBBox()
        west = index % 2 == 0
        orient = "R0" if west else "MY"
        if inst.getOrient() != orient:
            problems.append(f"slice {index} is {inst.getOrient()}, expected {orient}")
        side = signal_pin_side(inst)
        if side != ("east" if west else "west"):
            problems.append(f"slice {index} pins face {side}, not the spine")
        if west and abs(box.xMin() - core.xMin()) > TOLERANCE:
            problems.append(f"slice {index} is not flush with the west core edge")
        if not west and abs(box.xMax() - core.xMax()) > TOLERANCE:
            problems.append(f"slice {index} is not flush with the east core edge")
        if not inst.getPlacementStatus() in ("LOCKED", "FIRM", "COVER"):
            problems.append(f"slice {index} is {inst.getPlacementStatus()}, not fixed")
    for lower, upper in ((0, 2), (1, 3)):
        if slices[upper].getBBox().yMin() <= slices[lower].getBBox().yMin():
            problems.append(f"slice {upper} is not above slice {lower}")
    for left, right in ((0, 1), (2, 3)):
        if slices[left].getBBox().yMin() != slices[right].getBBox().yMin():
            problems.append(f"slices {left} and {right} are not level")
    report.item("slices", not problems, "; ".join(problems) or "0 and 2 west in R0, 1 and 3 east in MY, pins facing the spine")

    channels = []
    for lower, upper in ((0, 2), (1, 3)):
        channels.append(microns(block, slices[upper].getBBox().yMin() - slices[lower].getBBox().yMax()))
    report.item("channels", all(0 <= gap <= CHANNEL_LIMIT_UM for gap in channels),
                f"{', '.join(f'{gap:.2f}' for gap in channels)} um between the lower and upper slices, limit {CHANNEL_LIMIT_UM}")
    spine = microns(block, slices[1].getBBox().xMin() - slices[0].getBBox().xMax())
    band = microns(block, min(slices[0].getBBox().yMin(), slices[1].getBBox().yMin()) - core.yMin())
    print(f"INFO spine {spine:.2f} um wide, south band {band:.2f} um high")
    return slices


def check_buffer(block, report, slices):
    buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == BUFFER_MASTER]
    if len(buffers) != 1:
        report.item("dma_buffer", False, f"{len(buffers)} instances of {BUFFER_MASTER}, expected 1")
        return
    box = buffers[0].getBBox()
    stream = [box_.xMin() for name in ("m_axis_tdata",)
              for bterm in block.getBTerms() if bterm.getName().startswith(name) for box_ in pin_shapes(bterm)]
    problems = []
    if slices and len(slices) == 4 and box.yMax() > min(inst.getBBox().yMin() for inst in slices.values()):
        problems.append("not in the south band")
    if not stream or not (min(stream) <= (box.xMin() + box.xMax()) // 2 <= max(stream)):
        problems.append("not above the m_axis pins")
    report.item("dma_buffer", not problems, "; ".join(problems) or
                f"{buffers[0].getOrient()} at {microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f} um, above the m_axis pins")


def check_keepouts(block, report, settings):
    problems = []
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(settings.get(name, "0")) <= 0:
            problems.append(f"{name} is not set")
    blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(box.xMin() < b.xMax() and box.xMax() > b.xMin() and box.yMin() < b.yMax() and box.yMax() > b.yMin() for b in blocks):
            inside += 1
    if inside:
        problems.append(f"{inside} cells overlap a slice or the buffer macro")
    report.item("keepouts", not problems, "; ".join(problems) or
                f"row halo {settings.get('MACRO_ROWS_HALO_X')} x {settings.get('MACRO_ROWS_HALO_Y')} um, no cell over a macro")


def check_pins(block, report, order):
    die = block.getDieArea()
    south = []
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(bterm)
        if not shapes:
            problems.append(f"{bterm.getName()} is not placed")
            continue
        box = shapes[0]
        layer = box.getTechLayer().getName()
        on_south = box.yMin() == die.yMin()
        if bterm.getName() in OTHER_PORTS:
            if on_south:
                problems.append(f"{bterm.getName()} is on the south edge")
            continue
        if not on_south:
            problems.append(f"{bterm.getName()} is not on the south edge")
        elif layer not in SOUTH_LAYERS:
            problems.append(f"{bterm.getName()} is on {layer}")
        south.append(((box.xMin() + box.xMax()) / 2, bterm.getName()))
    placed = [name for _, name in sorted(south)]
    if placed != order:
        first = next((i for i, (a, b) in enumerate(zip(placed, order)) if a != b), min(len(placed), len(order)))
        problems.append(f"south order departs from the pin order file at position {first}")
    report.item("pins", not problems, "; ".join(problems[:5]) + (" ..." if len(problems) > 5 else "") or
                f"{len(south)} ports on the south edge in the pin order file's order, on M5 and M7")


def check_layers(block, report, settings):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    for bterm in block.getBTerms():
        for box in pin_shapes(bterm):
            level = box.getTechLayer().getRoutingLevel()
            supply = bterm.getSigType() in ("POWER", "GROUND")
            if not supply and level > top:
                problems.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
            if supply and box.getTechLayer().getName() != SUPPLY_LAYER:
                problems.append(f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}")
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        shapes = odb.dbWireShapeItr()
        shapes.begin(net.getWire())
        shape = odb.dbShape()
        while shapes.next(shape):
            if shape.getTechLayer().getRoutingLevel() > top:
                problems.append(f"{net.getName()} routed above {TOP_LAYER}")
                break
    report.item("layers", not problems, "; ".join(sorted(set(problems))[:5]) or
                f"signal pins and {routed} routed nets up to {TOP_LAYER}, supply pins on {SUPPLY_LAYER}")


def check_scan(block, report, settings, pkg):
    # the flow's SCAN_CHAINS is a make expression over the package, so the count is read from the package itself
    claimed = settings.get("SCAN_CHAINS", "")
    if not claimed.isdigit():
        with open(pkg) as handle:
            found = re.search(r"TOP_SCAN_CHAINS\s*=\s*(\d+)\s*;", handle.read())
        if not found:
            report.item("scan_chains", False, f"no TOP_SCAN_CHAINS in {pkg}")
            return
        claimed = found.group(1)
    claimed = int(claimed)
    own = LEVELS["top"]["chains"]
    through = LEVELS["top"]["through_chains"]
    ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    # the top's own chains are traced port to port, and those through the slices up to the slice they enter, whose
    # own chains the target check traces on the final databases
    chains, members, problems = trace_all(block, own)
    lengths = [chains[chain][0] for chain in range(own)]
    for chain in range(own, own + through):
        length, found, end, problem = trace(block, chain, None)
        if problem and "no slice database was given" not in problem:
            problems.append(problem)
        members |= found
    outside = [inst.getName() for inst in flops if inst.getName() not in members]
    passed = (not problems and not outside and claimed == own and ports == own + through
              and max(lengths, default=0) <= CHAIN_LIMIT)
    text = f"{ports} scan_in ports for {own} own chains ({claimed} in the package) and {through} through the " \
           f"slices; own chains of {min(lengths, default=0)} " \
           f"to {max(lengths, default=0)} flops (limit {CHAIN_LIMIT}); {len(outside)} of {len(flops)} scan flops " \
           f"outside them"
    if problems:
        text += "; " + "; ".join(problems[:4])
    report.item("scan_chains", passed, text)


def main():
    options = parser("hold the top's layout and flow settings to its floorplan targets")
    options.add_argument("--pins", required=True, help="the south-edge pin order file")
    options.add_argument("--package", default="rtl/lda_pkg.sv", help="the package that sets TOP_SCAN_CHAINS")
    args = arguments(options)

    settings = read_settings(args.config)
    block = load(args.odb)
    report = Report()

    floorplan, start = starting_utilization(args.odb, args.floorplan)
    if start is None:
        report.item("utilization", False, f"no floorplan database {floorplan}")
    else:
        # the outline is fixed by DIE_AREA and CORE_AREA since the RTL freeze, so CORE_UTILIZATION is no longer set
        source = (f"CORE_AREA {settings['CORE_AREA']}" if settings.get("CORE_AREA")
                  else f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')}")
        report.item("utilization", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                    f"{start:.1f}% at the floorplan ({source}), "
                    f"target {START_UTILIZATION}% +- {UTILIZATION_TOLERANCE}; {utilization(block):.1f}% placed")

    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    report.item("aspect_ratio", abs(ratio - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO,
                f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um ({ratio:.3f}), target {ASPECT_RATIO}")

    slices = check_slices(block, report)
    check_buffer(block, report, slices)
    check_keepouts(block, report, settings)
    check_pins(block, report, read_order(args.pins))
    check_layers(block, report, settings)
    check_scan(block, report, settings, args.package)

    return report.finish("top floorplan check")


if __name__ == "__main__":
    sys.exit(main())
