"""Rail-end check of a slice floorplan database.

Fails when an M2 rail of VDD or VSS that ends at a macro's halo has no V2 cut within --reach of that end, so that
its last stretch is fed from one side only. Other rail ends, at the core's edges, are listed but not judged. Run as
openroad -no_init -exit -python scripts/check_rail_ends.py -- --odb DB [--reach UM]
"""
import argparse
import sys

import odb

NETS = ("VDD", "VSS")


def rails_and_cuts(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"check_rail_ends: no net {net_name}")
    rails, cuts = [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if via.getBottomLayer().getName() == "M2":
                    cuts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            elif box.getTechLayer().getName() == "M2":
                rails.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rails, cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reach", type=float, default=0.6)
    argv = sys.argv[1:]
    if argv[:1] == ["--"]:
        argv = argv[1:]
    args = parser.parse_args(argv)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    reach = round(args.reach * units)
    near = 2 * units
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        sys.exit("check_rail_ends: no macro in the database")
    failed = False
    for net_name in NETS:
        rails, cuts = rails_and_cuts(block, net_name)
        if not rails or not cuts:
            print(f"FAIL {net_name}: no M2 rails ({len(rails)}) or no V2 cuts ({len(cuts)})")
            failed = True
            continue
        by_row = {}
        for cut in cuts:
            by_row.setdefault((cut[1] + cut[3]) // 2, []).append((cut[0] + cut[2]) // 2)
        judged, worst, worst_core, late = 0, 0, 0, []
        for rail in rails:
            centres = [x for y, xs in by_row.items() if rail[1] <= y <= rail[3] for x in xs if rail[0] <= x <= rail[2]]
            for end in (rail[0], rail[2]):
                gap = min((abs(x - end) for x in centres), default=rail[2] - rail[0])
                if not any(box.yMin() - near < rail[1] < box.yMax() + near and (
                        0 <= box.xMin() - end <= near or 0 <= end - box.xMax() <= near) for box in macros):
                    worst_core = max(worst_core, gap)
                    continue
                judged += 1
                worst = max(worst, gap)
                if gap > reach:
                    late.append((gap, end, rail[1]))
        print(f"{net_name}: {len(rails)} M2 rails, {judged} rail ends at a macro halo, farthest cut {worst / units:.3f} um"
              f" from such an end, {len(late)} over {args.reach} um; farthest from any other rail end"
              f" {worst_core / units:.3f} um")
        for gap, x, y in sorted(late, reverse=True)[:5]:
            print(f"  rail end at ({x / units:.3f}, {y / units:.3f}) um, nearest cut {gap / units:.3f} um")
        failed |= bool(late)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
