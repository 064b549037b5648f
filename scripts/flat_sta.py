import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "fast")
# the Liberty process of each corner, as sign-off names its parasitics
PROCESS = {"slow": "SS", "fast": "FF"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_sta.tcl")

# netlist and placement parasitics of a placed level, before any routed database exists
EXPORT = """read_db {odb}
suppress_message STA 1212
foreach library [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{{L,R,SL}}VT_SS_nldm_2*.lib*] {{
  read_liberty $library
}}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file {spef}
write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}
"""


def export(odb, folder, name):
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{name}.v")
    spef = os.path.join(folder, f"{name}.spef")
    script = os.path.join(folder, f"{name}_export.tcl")
    with open(script, "w") as handle:
        handle.write(EXPORT.format(odb=odb, spef=spef, netlist=netlist))
    log = os.path.join(folder, f"{name}_export.log")
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script], stdout=handle,
                              stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(spef):
        raise SystemExit(f"flat_sta: writing the netlist of {odb} failed, see {log}")
    return netlist, spef


def read_pending(path):
    patterns = []
    if path:
        with open(path) as rows:
            for row in rows:
                words = row.split()
                if words and ":" not in words[0] and words[0].startswith("flat_sta_"):
                    patterns.append(words[0])
    return patterns


def run(mode, corner, args, timeout):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_OUT=folder,
                       FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_SLICE_NETLIST=args.slice_netlist,
                       FLAT_TOP_SPEF=args.top_spef.format(corner=corner, process=PROCESS[corner]) if args.top_spef else "",
                       FLAT_SLICE_SPEF=args.slice_spef.format(corner=corner, process=PROCESS[corner]) if args.slice_spef else "",
                       FLAT_PARASITICS=args.parasitics,
                       FLAT_CLOCKS=args.clocks)
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as handle:
        try:
            done = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", SCRIPT], stdout=handle,
                                  stderr=subprocess.STDOUT, env=environment, timeout=timeout)
            status = done.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    figures = {"references": []}
    if os.path.isfile(result):
        with open(result) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition(" ")
                if key == "reference_pin":
                    figures["references"].append(value)
                else:
                    figures[key] = value
    with open(log) as handle:
        figures["log_problems"] = [line.strip() for line in handle if re.match(r"(Warning|Error)\b", line)]
    figures["status"] = status
    return mode, corner, figures


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        return None


def judge(figures, spef_given):
    items = []
    finished = figures["status"] == 0 and figures.get("done") == "1"
    items.append(("run", finished, f"sta exit {figures['status']}" + ("" if finished else ", unfinished")))
    problems = figures["log_problems"]
    items.append(("log", not problems, f"{len(problems)} warnings or errors" + (f" ({problems[0]})" if problems else "")))
    if not finished:
        return items
    unlinked = figures.get("unlinked")
    items.append(("link", unlinked == "0", f"{unlinked or 'unknown'} cells without a timing view"))
    unannotated = figures.get("unannotated_drivers")
    partial = figures.get("partially_annotated_drivers")
    kind = figures.get("parasitics", "none")
    annotated = spef_given and unannotated == "0" and partial == "0"
    items.append(("parasitics", annotated and kind == "extracted",
                  f"{kind}; {unannotated} drivers unannotated, {partial} partly annotated"))
    items.append(("slice_modes", figures.get("slice_modes") == "ok", f"slice pins {figures.get('slice_modes')}"))
    unconstrained = figures.get("unconstrained_endpoints")
    items.append(("unconstrained", unconstrained == "0", f"{unconstrained} unconstrained pins"
                  + (f" {figures['unconstrained_names']}" if "unconstrained_names" in figures else "")))
    ports = figures.get("unconstrained_ports")
    items.append(("unconstrained_ports", ports == "0", f"{ports} unconstrained output ports"
                  + (f" {figures['unconstrained_port_names']}" if "unconstrained_port_names" in figures else "")))
    if "gates_closed" in figures:
        items.append(("gates", figures["gates_closed"] == "0",
                      f"{figures.get('gates_opened')} clock gates open, {figures['gates_closed']} that test_mode does not reach"))
    items.append(("checks", figures.get("setup_problems") == "0", f"{figures.get('setup_problems')} clock, loop or generated-clock problems"))
    for side in ("setup", "hold"):
        worst = number(figures, f"{side}_wns")
        items.append((side, worst is not None and worst >= 0,
                      f"WNS {figures.get(f'{side}_wns')} ps, TNS {figures.get(f'{side}_tns')} ps, "
                      f"{figures.get(f'{side}_violations')} endpoints, worst {figures.get(f'{side}_worst_path')}"))
    return items


def main():
    parser = argparse.ArgumentParser(description="flat timing of lda_top with its four slices, one sta session per mode and corner")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef", help="may hold {corner}")
    parser.add_argument("--slice-spef", help="may hold {corner}")
    parser.add_argument("--top-odb", help="placed top database, written out with placement parasitics in place of its netlist and SPEF")
    parser.add_argument("--slice-odb", help="placed slice database, in place of its netlist and SPEF")
    parser.add_argument("--clocks", choices=("ideal", "propagated"), default="propagated")
    parser.add_argument("--parasitics", choices=("extracted", "estimated"), default="extracted",
                        help="what the SPEF files hold; written databases always give estimated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--modes", nargs="*", default=list(MODES))
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    parser.add_argument("--pending", help="pending list, whose rows flat_sta_MODE_CORNER_ITEM mark open items")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    views = os.path.join(args.out, "views")
    if args.top_odb:
        args.top_netlist, args.top_spef = export(args.top_odb, views, "lda_top")
        args.parasitics = "estimated"
    if args.slice_odb:
        args.slice_netlist, args.slice_spef = export(args.slice_odb, views, "lda_slice")
        args.parasitics = "estimated"
    missing = [path for path in (args.top_netlist, args.slice_netlist) if not path or not os.path.isfile(path)]
    for corner in args.corners:
        for pattern in (args.top_spef, args.slice_spef):
            if pattern and not os.path.isfile(pattern.format(corner=corner, process=PROCESS[corner])):
                missing.append(pattern.format(corner=corner, process=PROCESS[corner]))
    spef_given = bool(args.top_spef and args.slice_spef)
    pending = read_pending(args.pending)
    summary_path = os.path.join(args.out, "summary.txt")
    if missing:
        with open(summary_path, "w") as summary:
            summary.write(f"FAIL flat timing: missing {' '.join(str(path) for path in missing)}\n")
        print(f"FAIL flat timing: missing {' '.join(str(path) for path in missing)}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, mode, corner, args, args.timeout) for mode in args.modes for corner in args.corners]
        results = sorted((future.result() for future in futures),
                         key=lambda item: (args.modes.index(item[0]), args.corners.index(item[1])))

    lines = [f"netlists {args.top_netlist} {args.slice_netlist}",
             f"parasitics {args.parasitics}: {args.top_spef or 'none'} {args.slice_spef or 'none'}"
             + ("" if spef_given else " (no SPEF: wires are not timed)"),
             f"clocks {args.clocks}",
             "",
             f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'fails':>6} {'hold WNS':>9} {'hold TNS':>10} "
             f"{'fails':>6} {'unconstrained':>13} {'unannotated':>11}",
             ]
    details = []
    failed = []
    for mode, corner, figures in results:
        lines.append(f"{mode:6} {corner:6} {figures.get('setup_wns', '-'):>10} {figures.get('setup_tns', '-'):>11} "
                     f"{figures.get('setup_violations', '-'):>6} {figures.get('hold_wns', '-'):>9} "
                     f"{figures.get('hold_tns', '-'):>10} {figures.get('hold_violations', '-'):>6} "
                     f"{figures.get('unconstrained_endpoints', '-') + '+' + figures.get('unconstrained_ports', '-'):>13} "
                     f"{figures.get('unannotated_drivers', '-'):>11}")
        for item, passed, text in judge(figures, spef_given):
            key = f"flat_sta_{mode}_{corner}_{item}"
            listed = any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)
            verdict = ("FAIL" if passed else "OPEN") if listed else ("PASS" if passed else "FAIL")
            if listed and passed:
                text += "; on the pending list but passes, remove the row"
            elif listed:
                text += "; on the pending list"
            details.append(f"{verdict} {mode} {corner} {item}: {text}")
            if verdict == "FAIL":
                failed.append(f"{mode}/{corner}/{item}")
        for reference in figures["references"]:
            clock, _, pin = reference.partition(" ")
            details.append(f"INFO {mode} {corner} port budgets of {clock} count from {pin}")
    lines += [""] + details
    lines.append(f"{'FAIL' if failed else 'PASS'} flat timing: {len(failed)} items failed"
                 + (f" ({' '.join(failed[:12])}{' ...' if len(failed) > 12 else ''})" if failed else ""))
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
