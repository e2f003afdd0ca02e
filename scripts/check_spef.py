#!/usr/bin/env python3
# SPEF coverage check

import argparse
import os
import re
import sys

WIRED = re.compile(r"\+ (ROUTED|FIXED|COVER)\b")


def fail(message):
    print(f"check_spef: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


# Nets of the final DEF, and those with wires
def read_def(path):
    nets = set()
    wired = set()
    declared = None
    net = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
                nets.add(net)
            if net is not None and WIRED.search(line):
                wired.add(net)
    if declared is None:
        fail(f"{path} has no NETS section")
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets and lists {len(nets)}")
    return nets, wired


# Design name, units and D_NET names of the SPEF, with the total capacitance
def read_spef(path):
    header = {}
    names = {}
    annotated = set()
    capacitance = 0.0
    with open(path) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            fields = line.split()
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    fail(f"cannot parse this line of {path}: {line.strip()}")
                annotated.add(plain(names.get(fields[1], fields[1])))
                capacitance += float(fields[2])
            elif re.match(r"\*\d+$", keyword) and len(fields) == 2 and not annotated:
                names[keyword] = fields[1]
            elif keyword in ("*DESIGN", "*C_UNIT", "*R_UNIT"):
                header[keyword] = " ".join(fields[1:]).strip('"')
    return header, annotated, capacitance


def main():
    parser = argparse.ArgumentParser(description="Check that a SPEF annotates every routed net of the final DEF.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("spef", nargs="+", help="SPEF files, one for each extraction corner")
    args = parser.parse_args()

    for path in [args.def_file] + args.spef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # Read the layout
    print(f"check_spef: reading {args.def_file}")
    nets, wired = read_def(args.def_file)
    print(f"check_spef: {len(nets)} nets, {len(wired)} with wires, {len(nets) - len(wired)} without")

    # Compare each extraction with it
    failures = 0
    for path in args.spef:
        print(f"check_spef: reading {path}")
        header, annotated, capacitance = read_spef(path)
        print(f"check_spef: {path}: {len(annotated)} D_NETs, {capacitance:.3f} x {header.get('*C_UNIT', '?')} in all")
        problems = []
        if header.get("*DESIGN") != args.design:
            problems.append(f"design is {header.get('*DESIGN')}, not {args.design}")
        missing = wired - annotated
        if missing:
            problems.append(f"routed nets without a D_NET: {listed(missing)}")
        strangers = annotated - nets
        if strangers:
            problems.append(f"D_NETs of nets that the DEF lacks: {listed(strangers)}")
        for problem in problems:
            print(f"check_spef: FAIL: {path}: {problem}")
        if not problems:
            print(f"check_spef: pass: {path} annotates all {len(wired)} routed nets")
        failures += len(problems)

    if failures:
        print(f"check_spef: FAIL: {failures} problems")
        sys.exit(1)
    print(f"check_spef: PASS: {len(args.spef)} SPEF files")


if __name__ == "__main__":
    main()
