#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

# not part of the build: measures power and drop by signoff on generated copies of the configurations, with a
# limits entry macro_mw.fakeregfile_128x64 = 0.0 replaced by a token 0.001 mW. the locked limits set no [power]
# table, so on them it stops at its first check; sign-off's own power and ir checks measure both levels
LOCKED_SETTING = re.compile(r"^(macro_mw\.fakeregfile_128x64\s*=\s*)0\.0(\s)", re.MULTILINE)


def fail(message):
    print(f"power stand-in: FAIL {message}")
    sys.exit(1)


def write_configs(level, work, macro_mw, slice_mw=None):
    config = pathlib.Path(f"signoff/{level}.toml")
    limits = pathlib.Path(f"signoff/{level}.limits.toml")
    limits_text, count = LOCKED_SETTING.subn(rf"\g<1>{macro_mw}\2", limits.read_text())
    if count != 1:
        fail(f"{limits} does not set macro_mw.fakeregfile_128x64 = 0.0 exactly once")
    config_text = config.read_text()
    if f'"{limits}"' not in config_text:
        fail(f"{config} does not include {limits}")
    work.mkdir(parents=True, exist_ok=True)
    standin_limits = work / limits.name
    standin_limits.write_text(limits_text)
    config_text = config_text.replace(f'"{limits}"', f'"{standin_limits}"')
    if slice_mw is not None:
        config_text += f"\n[power]\nmacro_mw.lda_slice = {slice_mw:.4f}\n"
    standin_config = work / config.name
    standin_config.write_text(config_text)
    return standin_config


def run(level, config, out, jobs):
    command = ["signoff", "run", str(config), "--only", "power,ir", "-j", str(jobs), "--out", str(out)]
    print("power stand-in: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (out.parent / f"{out.name}.log").write_text(result.stdout + result.stderr)
    report = out / "report.json"
    if not report.exists():
        fail(f"{level}: signoff wrote no report (exit {result.returncode})")
    data = json.loads(report.read_text())
    checks = data.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"{level}: the report has no {name} check")
    power = data.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{level}: the report has no power_mw")
    # the pending list's own items judge the project's rows, not the drop
    drops = [item for item in checks["ir"].get("items", []) if item["name"].startswith("drop/")]
    if not drops:
        fail(f"{level}: the ir check reports no drop")
    for item in drops:
        print(f"{level} {item['name']}: {item['status'].upper()} {item['text']}")
    print(f"{level} power: {power:.1f} mW")
    passed = checks["power"]["status"] == "pass" and all(item["status"] == "pass" for item in drops)
    return passed, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/standin")
    parser.add_argument("--out", default="build/signoff")
    parser.add_argument("--macro-mw", type=float, default=0.001)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    out = pathlib.Path(args.out)
    slice_config = write_configs("lda_slice", work, args.macro_mw)
    slice_passed, slice_mw = run("lda_slice", slice_config, out / "lda_slice_power", args.jobs)
    top_config = write_configs("lda_top", work, args.macro_mw, slice_mw)
    top_passed, top_mw = run("lda_top", top_config, out / "lda_top_power", args.jobs)
    if not (slice_passed and top_passed):
        fail("a level's power or drop failed")
    print("power stand-in: PASS")


if __name__ == "__main__":
    main()
