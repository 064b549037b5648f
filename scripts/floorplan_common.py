import argparse
import os
import re
import sys

import odb


def parser(description):
    found = argparse.ArgumentParser(description=description)
    found.add_argument("--odb", required=True, help="placed database")
    found.add_argument("--floorplan", help="floorplan database for the starting utilization "
                       "(default: 2_floorplan.odb beside --odb)")
    found.add_argument("--config", required=True, help="the flow's config.mk")
    return found


# openroad passes the script's arguments after a bare --
def arguments(found):
    argv = sys.argv[1:]
    if argv[:1] == ["--"]:
        argv = argv[1:]
    return found.parse_args(argv)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pending(path, prefix):
    found = []
    with open(path) as rows:
        for row in rows:
            words = row.split()
            if words and words[0].startswith(prefix + "_"):
                found.append(words[0][len(prefix) + 1:])
    return found


def load(path):
    if not path.endswith(".odb"):
        program = os.path.splitext(os.path.basename(sys.argv[0]))[0]
        raise SystemExit(f"{program}: {path}: give an .odb database")
    database = odb.read_db(odb.dbDatabase.create(), path)
    return database.getChip().getBlock()


class Report:
    def __init__(self, open_items=()):
        self.failed = []
        self.open_items = set(open_items)

    # an item on the pending list is printed as open, and a listed item that passes fails, so the list stays true
    def item(self, name, passed, text):
        if name in self.open_items:
            verdict = "FAIL" if passed else "OPEN"
            text += "; listed as pending" if not passed else "; listed as pending but passes, remove the row"
        else:
            verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {name}: {text}")
        if verdict == "FAIL":
            self.failed.append(name)

    def finish(self, title):
        print(f"{'FAIL' if self.failed else 'PASS'} {title}: {len(self.failed)} items failed"
              + (f" ({' '.join(self.failed)})" if self.failed else ""))
        return 1 if self.failed else 0


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_of(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# every instance over the core, macros and blocks included
def utilization(block):
    core = block.getCoreArea()
    cells = sum(area_of(block, inst.getMaster()) for inst in block.getInsts())
    return 100.0 * cells / (microns(block, core.dx()) * microns(block, core.dy()))


def starting_utilization(odb_path, floorplan_path):
    path = floorplan_path or os.path.join(os.path.dirname(odb_path), "2_floorplan.odb")
    if not os.path.isfile(path):
        return path, None
    return path, utilization(load(path))


def pin_shapes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
