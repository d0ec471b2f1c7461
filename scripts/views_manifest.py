#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path

# Kind of view and the tool that read it back, by the end of the file name.
KINDS = [
    (".gds", "GDS", "KLayout"),
    (".lef", "LEF abstract", "OpenROAD read_lef"),
    ("_ss.lib", "Liberty SS", "OpenROAD read_liberty"),
    ("_tt.lib", "Liberty TT", "OpenROAD read_liberty"),
    ("_ff.lib", "Liberty FF", "OpenROAD read_liberty"),
    ("_physical.v", "netlist with fill and taps", "Icarus"),
    (".v", "netlist", "Icarus; sta link_design"),
    ("_ss.spef", "SPEF SS", "sta read_spef"),
    ("_tt.spef", "SPEF TT", "sta read_spef"),
    ("_ff.spef", "SPEF FF", "sta read_spef"),
    ("_func.sdc", "SDC func", "sta read_sdc"),
    ("_shift.sdc", "SDC shift", "sta read_sdc"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"views: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--started", required=True, help="start of the make run, UTC")
    parser.add_argument("--start-seconds", type=int, required=True)
    parser.add_argument("--source", action="append", default=[], help="input file to record with its hash")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--report", action="append", default=[], help="read-back report whose lines close the header")
    args = parser.parse_args()

    folder = Path(args.dir)
    manifest = folder / "manifest.tsv"
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != manifest.name)
    rows = []
    for path in files:
        kind = next(((name, reader) for end, name, reader in KINDS if path.name.endswith(end)), None)
        if kind is None:
            sys.exit(f"views: {path} is no view that the manifest knows")
        rows.append((path.name, kind[0], str(path.stat().st_size), sha256(path), kind[1]))
    if not rows:
        sys.exit(f"views: {folder} holds no views")

    # An untracked or changed file is named, since the commit alone does not describe the tree.
    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"uncommitted changes in {len(changes)} files: {' '.join(changes)}" if changes else "clean tree"

    lines = [
        f"# views of {args.level}",
        f"# make run started {args.started}, manifest written {int(time.time()) - args.start_seconds} s later",
        f"# git commit {commit}, {tree}",
    ]
    lines += [f"# source {source} sha256 {sha256(source)}" for source in args.source]
    lines += [f"# {note}" for note in args.note]
    for report in args.report:
        text = Path(report).read_text().strip() if Path(report).is_file() else ""
        if not text:
            sys.exit(f"views: the read-back report {report} is missing or empty")
        lines += [f"# {Path(report).stem}: {line}" for line in text.splitlines()]
    lines.append("file\tview\tbytes\tsha256\tread back by")
    lines += ["\t".join(row) for row in rows]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"views: {manifest}, {len(rows)} files")


if __name__ == "__main__":
    main()
