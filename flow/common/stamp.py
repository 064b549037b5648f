#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for path in sorted(set(paths)):
        hasher.update(b"\0" + path.encode() + b"\0")
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        else:
            hasher.update(b"missing")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="run a flow stage when the content of its inputs changed",
                                     usage="%(prog)s STAMP [--inputs FILE...] [--outputs FILE...] -- COMMAND...")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        parser.error("no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # the command line is part of the hash, so a changed setting reruns the stage
    wanted = digest(args.inputs, command)
    current = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            current = handle.read().strip()
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if current == wanted and not missing:
        print(f"{args.stamp}: up to date")
        return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.stamp}: stage left no {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
