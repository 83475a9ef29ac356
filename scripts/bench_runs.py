#!/usr/bin/env python3
"""Argument files of a design file's bench runs, one a run, for a simulator outside sign-off."""

import argparse
import fnmatch
import json
import os
import sys


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default="*")
    parser.add_argument("--swap", default="")
    parser.add_argument("--before", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    swaps = dict(pair.split("=", 1) for pair in args.swap.split())
    files = design["files"] + [name for name in bench["files"] if name not in design["files"]]
    unknown = [source for source in swaps if source not in files]
    if unknown:
        sys.exit("FAIL bench runs: no such file in the design to swap: " + " ".join(unknown))
    files = args.before + [swaps.get(name, name) for name in files] + args.after
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("FAIL bench runs: missing " + " ".join(missing))
    paths = [os.path.realpath(name) for name in files]

    # sign-off adds the first clock's period last
    period = design["clocks"][0]["period_ns"]
    names = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        if not fnmatch.fnmatchcase(name, args.runs):
            continue
        with open(os.path.join(args.out, name + ".f"), "w") as handle:
            handle.write("\n".join(paths + plusargs.split() + [f"+period_ns={period}"]) + "\n")
        names.append(name)
    if not names:
        sys.exit(f"FAIL bench runs: no run of {args.design} matches {args.runs}")

    with open(os.path.join(args.out, "top.txt"), "w") as handle:
        handle.write(bench["top"] + "\n")
    print("\n".join(names))


if __name__ == "__main__":
    main()
