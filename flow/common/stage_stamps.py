#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SOURCED = re.compile(r"^\s*source\s+(?:\[file join \[file dirname \[info script\]\]\s+([^\]]+)\]|(\S+))", re.M)


def make_values(orfs, names):
    command = shlex.split(orfs) + ["-s"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    values = {}
    for line in output.splitlines():
        printed = re.match(r"^(\w+):(.*)$", line)
        if printed and printed.group(1) in names:
            values[printed.group(1)] = printed.group(2).strip()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"error: ORFS printed no value for {' '.join(missing)}")
    return values


def file_digest(path, seen):
    path = path.resolve()
    if path in seen or not path.is_file():
        return b""
    seen.add(path)
    data = path.read_bytes()
    digest = hashlib.sha256(data).digest()
    if path.suffix in (".tcl", ".sdc"):
        for relative, absolute in SOURCED.findall(data.decode(errors="replace")):
            target = path.parent.joinpath(*relative.split()) if relative else Path(absolute)
            digest += file_digest(target, seen)
    return digest


def stage_digest(previous, names, values):
    digest = hashlib.sha256(previous.encode())
    seen = set()
    for name in names:
        value = values[name]
        digest.update(f"{name}={value}\n".encode())
        for word in value.split():
            if os.path.isabs(word):
                digest.update(file_digest(Path(word), seen))
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Deletes the ORFS results of every stage from the first whose settings changed.")
    parser.add_argument("--orfs", required=True, help="ORFS make command with the design's settings")
    parser.add_argument("--results", required=True, type=Path, help="ORFS results folder of the design")
    parser.add_argument("--stamps", required=True, type=Path, help="folder for the stamps")
    parser.add_argument("--stage", nargs=3, action="append", required=True, metavar=("NAME", "PREFIX", "SETTINGS"),
                        help="stage name, prefix of its result files, settings that it reads")
    args = parser.parse_args()

    stages = [(name, prefix, settings.split()) for name, prefix, settings in args.stage]
    names = sorted({setting for _, _, settings in stages for setting in settings})
    values = make_values(args.orfs, names)

    # ORFS rebuilds a stage when a file that it depends on is newer, and knows nothing of
    # settings or hook scripts. Each stage is stamped with a hash of its settings, of every
    # file that they name (with the Tcl files those source) and of the stage before. The
    # stages ahead of the first change are touched, so that a checkout laid anew, whose
    # files are all newer, does not rebuild them.
    args.stamps.mkdir(parents=True, exist_ok=True)
    previous = ""
    changed = False
    keep = []
    for index, (name, prefix, settings) in enumerate(stages):
        digest = stage_digest(previous, settings, values)
        previous = digest
        stamp = args.stamps / name
        results = sorted(args.results.glob(prefix + "*")) if args.results.is_dir() else []
        if index == 0 and args.results.is_dir():
            # Files such as clock_period.txt come before the numbered results of synthesis.
            results += [path for path in args.results.iterdir() if path.is_file() and not path.name[0].isdigit()]
        if not changed and stamp.is_file() and stamp.read_text().strip() == digest:
            keep.extend(results)
            continue
        if not changed:
            print(f"stage_stamps: {name} changed, rebuilding from it")
        changed = True
        for result in results:
            result.unlink()
        stamp.write_text(digest + "\n")

    now = time.time()
    # A later stage may have deleted a kept result whose name matches its prefix too.
    for path in keep:
        if path.exists():
            os.utime(path, (now, now))
    if not changed:
        print("stage_stamps: every stage is up to date")


if __name__ == "__main__":
    main()
