import os
import re
import sys

from floorplan_common import (Report, arguments, load, microns, parser, pin_shapes, read_pending,
                             read_settings, starting_utilization, utilization)

START_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.5
MACRO_MASTER = "fakeregfile_128x64"
MACRO_COUNT = 8
CORRIDOR_UM = 14.9
PIN_LAYERS = {"M2", "M4"}
TOP_LAYER = "M5"
CHAIN_LIMIT = 300
TOLERANCE_UM = 0.05


def macro_side(name):
    match = re.search(r"u_pipe_(ig|eg)_r(\d)[./]u_bank_p(\d)[./]", name)
    if not match:
        return None
    return match.group(1), int(match.group(2)), int(match.group(3))


def pin_edge_x(block, inst):
    # the macro's pins lie on the west edge of its master, so MY moves them to the east edge
    box = inst.getBBox()
    return box.xMax() if inst.getOrient() == "MY" else box.xMin()


def check_macros(block, report, settings):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO_MASTER]
    report.item("macro_count", len(macros) == MACRO_COUNT, f"{len(macros)} macros of {MACRO_MASTER}, expected {MACRO_COUNT}")
    if not macros:
        return macros

    unplaced = [inst.getName() for inst in macros if not inst.isFixed()]
    report.item("macro_fixed", not unplaced, "every macro fixed" if not unplaced else f"not fixed: {' '.join(unplaced)}")

    north = [inst for inst in macros if inst.getBBox().yMax() == core.yMax()]
    south = [inst for inst in macros if inst.getBBox().yMin() == core.yMin()]
    flush = len(north) == MACRO_COUNT // 2 and len(south) == MACRO_COUNT // 2
    report.item("macro_flush", flush, f"{len(north)} flush with the north core edge, {len(south)} with the south")
    if north and south:
        corridor = microns(block, min(m.getBBox().yMin() for m in north) - max(m.getBBox().yMax() for m in south))
        report.item("corridor", abs(corridor - CORRIDOR_UM) <= TOLERANCE_UM,
                    f"{corridor:.3f} um between the macro rows, target {CORRIDOR_UM}")

    # the block's width follows from the channel setting, and the rest of the core to the east holds the logic
    channel = float(settings.get("MACRO_CHANNEL", "0") or 0)
    width = microns(block, macros[0].getMaster().getWidth())
    block_east = max(inst.getBBox().xMax() for inst in macros)
    expected = 4 * width + 2 * channel
    west = min(inst.getBBox().xMin() for inst in macros) == core.xMin()
    fits = microns(block, block_east - core.xMin()) <= expected + 0.2 and block_east < core.xMax()
    report.item("macro_west", west and fits,
                f"block from the west core edge to {microns(block, block_east - core.xMin()):.2f} um "
                f"(4 macros and 2 channels of {channel} um), {microns(block, core.xMax() - block_east):.2f} um east of it")

    misplaced = []
    for inst in macros:
        side = macro_side(inst.getName())
        if side is None:
            misplaced.append(f"{inst.getName()} (unknown pipeline)")
            continue
        direction, _, parity = side
        if (direction == "ig") != (inst in north):
            misplaced.append(f"{inst.getName()} in the wrong row")
        if inst.getOrient() != ("MY" if parity == 0 else "R0"):
            misplaced.append(f"{inst.getName()} {inst.getOrient()}")
    report.item("macro_rows", not misplaced, "ingress north, egress south, parity 0 MY and parity 1 R0"
                if not misplaced else "; ".join(misplaced))

    channels = []
    for row in (north, south):
        row = sorted(row, key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row[0::2], row[1::2]):
            if west.getOrient() != "MY" or east.getOrient() != "R0":
                channels.append(None)
                continue
            channels.append(microns(block, pin_edge_x(block, east) - pin_edge_x(block, west)))
    facing = all(width is not None and width >= channel - TOLERANCE_UM for width in channels) and len(channels) == 4
    text = ", ".join("pins not facing" if width is None else f"{width:.2f}" for width in channels)
    report.item("macro_channels", facing and channel > 0, f"pins face across channels of {text} um, at least {channel}")
    return macros


def check_keepouts(block, report, macros, settings):
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron())
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders.append(inst.getName())
                break
    report.item("keepout", not intruders and halo_x > 0 and halo_y > 0,
                f"halo {microns(block, halo_x)} x {microns(block, halo_y)} um around each macro, "
                f"{len(intruders)} cells inside" + (f" ({' '.join(intruders[:5])})" if intruders else ""))

    # fences: each pipeline in its channel, each hash row's pairing in its part of the corridor
    regions = {region.getName(): region for region in block.getRegions()}
    wanted = [f"pipe_{side}_r{row}" for side in ("ig", "eg") for row in (0, 1)] + ["pair_r0", "pair_r1"]
    missing = [name for name in wanted if name not in regions]
    outside = []
    members = set()
    for name in wanted:
        if name in missing:
            continue
        boxes = regions[name].getBoundaries()
        for group in regions[name].getGroups():
            for inst in group.getInsts():
                members.add(inst.getName())
                box = inst.getBBox()
                if not any(box.xMin() >= area.xMin() and box.xMax() <= area.xMax() and box.yMin() >= area.yMin()
                           and box.yMax() <= area.yMax() for area in boxes):
                    outside.append(inst.getName())
    report.item("fences", not missing and not outside and bool(members),
                f"{len(wanted) - len(missing)} of {len(wanted)} fences, {len(members)} cells, {len(outside)} outside their fence"
                + (f" ({' '.join(outside[:5])})" if outside else "") + (f"; missing {' '.join(missing)}" if missing else ""))

    # the corridor between the macro rows holds only the pairing, its repeaters and registers
    core = block.getCoreArea()
    north_low = min((inst.getBBox().yMin() for inst in macros if inst.getBBox().yMax() == core.yMax()), default=core.yMax())
    south_high = max((inst.getBBox().yMax() for inst in macros if inst.getBBox().yMin() == core.yMin()), default=core.yMin())
    block_east = max(inst.getBBox().xMax() for inst in macros)
    pairing = set()
    for name in ("pair_r0", "pair_r1"):
        if name in regions:
            for group in regions[name].getGroups():
                pairing.update(inst.getName() for inst in group.getInsts())
    others = []
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or inst.getName() in pairing or master.startswith(("BUF", "INV", "SDFH", "TAPCELL")):
            continue
        if box.xMin() < block_east and box.yMin() < north_low and box.yMax() > south_high:
            others.append(inst.getName())
    report.item("corridor_cells", bool(pairing) and not others,
                f"{len(others)} cells in the corridor other than the pairing, repeaters and registers"
                + (f" ({' '.join(others[:5])})" if others else ""))


def check_pins(block, report, settings):
    die = block.getDieArea()
    wrong_edge = []
    wrong_layer = []
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_shapes(bterm)
        if not boxes:
            wrong_edge.append(f"{bterm.getName()} (unplaced)")
            continue
        for box in boxes:
            if box.xMax() != die.xMax():
                wrong_edge.append(bterm.getName())
            if box.getTechLayer().getName() not in PIN_LAYERS:
                wrong_layer.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
        positions[bterm.getName()] = (boxes[0].yMin() + boxes[0].yMax()) / 2
    report.item("pin_edge", not wrong_edge, f"{len(positions)} signal pins on the east edge"
                if not wrong_edge else f"off the east edge: {' '.join(sorted(set(wrong_edge))[:10])}")
    report.item("pin_layers", not wrong_layer, "all on M2 or M4" if not wrong_layer else "; ".join(wrong_layer[:10]))

    order_file = settings.get("SLICE_PIN_ORDER")
    if order_file and os.path.isfile(order_file):
        with open(order_file) as handle:
            order = [line.strip() for line in handle if line.strip()]
        placed = sorted(positions, key=lambda name: -positions[name])
        report.item("pin_order", placed == order, f"north to south as in {order_file}"
                    if placed == order else f"order differs from {order_file}")
    else:
        report.item("pin_order", False, f"no pin order file ({order_file})")


def check_layers(block, report, settings):
    setting = settings.get("MAX_ROUTING_LAYER", "")
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for box in wire.getGeometry(False) if hasattr(wire, "getGeometry") else []:
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(net.getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    passed = setting == TOP_LAYER and not high
    report.item("routing_layers", passed, f"MAX_ROUTING_LAYER = {setting or 'unset'}, "
                f"{len(high)} nets or pins above {TOP_LAYER}" + (f" ({' '.join(sorted(high)[:5])})" if high else ""))


def follow(net, seen):
    # scan flops and repeaters that a net feeds, as (flop, next net) pairs
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(inst)
        elif master.startswith("BUF") and iterm.isInputSignal():
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None and other.getNet().getName() not in seen:
                    seen.add(other.getNet().getName())
                    found.extend(follow(other.getNet(), seen))
    return found


def reaches_port(net, port, seen):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF") and iterm.isInputSignal():
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None and other.getNet().getName() not in seen:
                    seen.add(other.getNet().getName())
                    if reaches_port(other.getNet(), port, seen):
                        return True
    return False


def check_scan(block, report, settings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    report.item("scan_flops", bool(flops) and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
    claimed = int(settings.get("SCAN_CHAINS", "0") or 0)
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        report.item("scan_chains", claimed == 0, "chains not yet stitched" + (f", but the flow claims {claimed}" if claimed else ""))
        return

    lengths = []
    problems = []
    member = set()
    for chain in range(claimed):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            continue
        net = port.getNet()
        count = 0
        while True:
            following = follow(net, {net.getName()})
            if len(following) > 1:
                problems.append(f"chain {chain} forks at {net.getName()}")
                break
            if not following:
                if not reaches_port(net, f"scan_out[{chain}]", {net.getName()}):
                    problems.append(f"chain {chain} does not reach scan_out[{chain}]")
                break
            flop = following[0]
            if flop.getName() in member:
                problems.append(f"chain {chain} meets {flop.getName()} twice")
                break
            member.add(flop.getName())
            count += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {flop.getName()}")
                break
        lengths.append(count)
    missing = len(flops) - len(member)
    passed = not problems and missing == 0 and claimed > 0 and max(lengths, default=0) <= CHAIN_LIMIT
    text = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops (limit {CHAIN_LIMIT}), {missing} flops outside chains"
    if problems:
        text += "; " + "; ".join(problems[:5])
    report.item("scan_chains", passed, text)


def main():
    options = parser("hold the slice's layout and flow settings to its floorplan and scan targets")
    options.add_argument("--pending", help="pending list whose rows PREFIX_ITEM mark open items")
    options.add_argument("--prefix", default="slice_floorplan", help="key prefix of this check's rows in the pending list")
    args = arguments(options)

    settings = read_settings(args.config)
    block = load(args.odb)
    report = Report(read_pending(args.pending, args.prefix) if args.pending else ())

    floorplan, start = starting_utilization(args.odb, args.floorplan)
    if start is None:
        report.item("utilization", False, f"no floorplan database {floorplan}")
    else:
        report.item("utilization", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                    f"{start:.1f}% at the floorplan, target {START_UTILIZATION}% +- {UTILIZATION_TOLERANCE}; "
                    f"{utilization(block):.1f}% placed")

    die = block.getDieArea()
    core = block.getCoreArea()
    die_ratio = die.dx() / die.dy()
    core_ratio = core.dx() / core.dy()
    # the outline keeps one row of margin north and south for the outer supply rails, so it is 1.49:1
    report.item("aspect_ratio", abs(die_ratio - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO and abs(core_ratio - ASPECT_RATIO) <= 0.002 * ASPECT_RATIO,
                f"outline {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um ({die_ratio:.3f}), "
                f"core {core_ratio:.3f}, target {ASPECT_RATIO} (outline within 1%)")

    macros = check_macros(block, report, settings)
    check_keepouts(block, report, macros, settings)
    check_pins(block, report, settings)
    check_layers(block, report, settings)
    check_scan(block, report, settings)

    return report.finish("floorplan check")


if __name__ == "__main__":
    sys.exit(main())
