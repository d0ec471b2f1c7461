#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True, help="file name for the compiled design")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for tool in (args.iverilog, args.vvp):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    for file in args.files:
        if not Path(file).is_file() or not Path(file).stat().st_size:
            fail(f"{file} is missing")

    # COMPILE
    # The kit's cell models draw a 'sorry' for every edge path with ifnone, which Icarus then leaves out.
    # Any other message fails, since Icarus only warns when a port's width differs from the module's.
    compiled = Path(args.work)
    compiled.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run([args.iverilog, "-g2012", "-o", str(compiled), "-s", args.design, *args.files],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"Icarus took over {args.timeout} s on {args.files[0]}")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
    for line in messages[:8]:
        print(line)
    if result.returncode or messages:
        fail(f"Icarus cannot read {args.files[0]} (exit {result.returncode}, {len(messages)} messages)")

    # LOAD
    # With no bench around it the design has no events, so vvp loads it and ends at time 0.
    try:
        result = subprocess.run([args.vvp, "-n", str(compiled)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp took over {args.timeout} s to load {args.files[0]}")
    finally:
        compiled.unlink(missing_ok=True)
    if result.returncode:
        print((result.stdout + result.stderr)[-2000:])
        fail(f"vvp cannot load {args.files[0]} (exit {result.returncode})")

    print(f"views: {args.files[0]} elaborated by Icarus as {args.design} with {len(args.files)} files")
    print("VIEWS READ PASS")


if __name__ == "__main__":
    main()
