# deliberate test bug: writes a doctored copy of a database, for check_targets.py to catch
import sys

import odb

kind, source, copy = sys.argv[-3:]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()

if kind == "cut_chain":
    # the scan input of the 100th flop on chain 3 is cut from its chain
    net = block.findBTerm("scan_in[3]").getNet()
    flop = None
    for _ in range(100):
        flop = None
        pending = [net]
        seen = set()
        while pending and flop is None:
            current = pending.pop()
            seen.add(current.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster()
                if iterm.getMTerm().getName() == "SI":
                    flop = iterm.getInst()
                    break
                if master.getName().startswith(("BUF", "INV", "HB")):
                    output = next(other for other in iterm.getInst().getITerms() if other.isOutputSignal())
                    if output.getNet() is not None and output.getNet().getName() not in seen:
                        pending.append(output.getNet())
        net = flop.findITerm("QN").getNet()
    flop.findITerm("SI").disconnect()
    print(f"cut the scan input of {flop.getName()}, 100th flop of chain 3")
elif kind == "lower_slice":
    # the lower west slice moves 10 um south, which widens its column's channel past 12 um
    inst = block.findInst("u_slice0")
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y - 10 * block.getDbUnitsPerMicron())
    inst.setPlacementStatus(status)
    print(f"moved u_slice0 south by 10 um")
else:
    raise SystemExit(f"fault_targets: unknown fault {kind}")

odb.write_db(database, copy)
