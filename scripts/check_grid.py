"""Power grid check of a floorplan database.

Fails when a row's M2 rail of VDD or VSS has no V2 cut up to the straps (a rail left hanging), or when a shape of
VDD overlaps a shape of VSS on any routing layer, via pads included (a supply short). Run as
openroad -no_init -exit -python scripts/check_grid.py -- --odb DB
"""
import argparse
import collections
import sys

import odb

BIN = 5000
NETS = ("VDD", "VSS")


def shapes(block, net_name):
    """Routing-layer shapes of a supply net, via pads included, and its M2 rails and V2 cuts."""
    parts, rails, cuts = [], [], []
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"check_grid: no net {net_name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                ox, oy = box.getViaXY()
                if via.getBottomLayer().getName() == "M2":
                    cuts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer.getType() == "ROUTING":
                        parts.append((layer.getName(), ox + part.xMin(), oy + part.yMin(), ox + part.xMax(),
                                      oy + part.yMax()))
            else:
                rect = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                parts.append(rect)
                if rect[0] == "M2":
                    rails.append(rect[1:])
    return parts, rails, cuts


def overlaps(a, b):
    return a[2] > b[0] and b[2] > a[0] and a[3] > b[1] and b[3] > a[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    argv = sys.argv[1:]
    if argv[:1] == ["--"]:
        argv = argv[1:]
    args = parser.parse_args(argv)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    grid = collections.defaultdict(lambda: {net: [] for net in NETS})
    failed = False
    for net_name in NETS:
        parts, rails, cuts = shapes(block, net_name)
        if not rails or not cuts:
            print(f"FAIL {net_name}: no M2 rails ({len(rails)}) or no V2 cuts ({len(cuts)})")
            failed = True
        loose = [rail for rail in rails if not any(overlaps(rail, cut) for cut in cuts)]
        print(f"{net_name}: {len(rails)} M2 rails, {len(cuts)} V2 cuts, {len(loose)} rails with no cut")
        for rail in loose[:5]:
            print(f"  loose rail {[value / 1000 for value in rail]} um")
        failed |= bool(loose)
        for layer, *rect in parts:
            for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
                for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                    grid[(layer, bx, by)][net_name].append(tuple(rect))
    shorts = collections.Counter()
    seen = set()
    for (layer, _, _), nets in grid.items():
        for a in nets["VDD"]:
            for b in nets["VSS"]:
                if overlaps(a, b) and (layer, a, b) not in seen:
                    seen.add((layer, a, b))
                    shorts[layer] += 1
    print(f"VDD to VSS overlaps: {sum(shorts.values())} {dict(shorts)}")
    failed |= bool(shorts)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
