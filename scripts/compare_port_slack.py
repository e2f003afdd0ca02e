#!/usr/bin/env python3
# Port slack of the plain constraints against sign-off's

import argparse
import math
import sys

SIDES = ("setup", "hold")


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def counted(items):
    return f"{len(items)} port" if len(items) == 1 else f"{len(items)} ports"


# Header, ports and slacks of one report, with every line accounted for
def read_report(path, kind, problems):
    header = {}
    ports = {}
    count = None
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return None
    if not lines:
        problems.append(f"{path} is empty")
        return None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if count is not None:
            problems.append(f"{path} line {number} follows the end line: {line[:80]}")
            return None
        if fields[0] in ("kind", "corner", "sdc", "clocks") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "port" and len(fields) == 5:
            slacks = []
            for text in fields[3:]:
                if text == "none":
                    slacks.append(None)
                    continue
                try:
                    slacks.append(float(text))
                except ValueError:
                    slacks = None
                    break
            if slacks is None or not all(value is None or math.isfinite(value) for value in slacks):
                problems.append(f"{path} line {number} is not understood: {line[:80]}")
                return None
            if fields[1] in ports:
                problems.append(f"{path} lists {fields[1]} twice")
                return None
            ports[fields[1]] = (fields[2], slacks)
        elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        else:
            problems.append(f"{path} line {number} is not understood: {line[:80]}")
            return None
    if count is None:
        problems.append(f"{path} has no end line, so the session stopped before it")
        return None
    if count != len(ports):
        problems.append(f"{path} ends with {count} ports and lists {len(ports)}")
        return None
    if not ports:
        problems.append(f"{path} lists no port")
        return None
    missing = [key for key in ("kind", "corner", "sdc", "clocks") if key not in header]
    if missing:
        problems.append(f"{path} has no {', '.join(missing)} line")
        return None
    if header["kind"] != kind:
        problems.append(f"{path} holds {header['kind']} slacks, expected {kind}")
        return None
    return header, ports


# One mode and corner: every port on both sides, each slack within the tolerance
def compare(label, reference_path, plain_path, tolerance):
    problems = []
    reference = read_report(reference_path, "signoff", problems)
    plain = read_report(plain_path, "plain", problems)
    if reference is None or plain is None:
        return problems, None
    (reference_header, reference_ports), (plain_header, plain_ports) = reference, plain
    if reference_header["corner"] != plain_header["corner"]:
        problems.append(f"{label}: corners differ, {reference_header['corner']} and {plain_header['corner']}")
    if reference_header["clocks"] != plain_header["clocks"]:
        problems.append(f"{label}: clocks differ, {reference_header['clocks']} against "
                        f"{plain_header['clocks']} in the plain constraints")
    only_reference = set(reference_ports) - set(plain_ports)
    only_plain = set(plain_ports) - set(reference_ports)
    if only_reference:
        problems.append(f"{label}: ports missing from the plain session: {listed(only_reference)}")
    if only_plain:
        problems.append(f"{label}: ports missing from the sign-off session: {listed(only_plain)}")

    largest = (0.0, None, None)
    timed = {side: 0 for side in SIDES}
    differ = {side: [] for side in SIDES}
    unmatched = {side: [] for side in SIDES}
    for port in sorted(set(reference_ports) & set(plain_ports)):
        reference_direction, reference_slacks = reference_ports[port]
        plain_direction, plain_slacks = plain_ports[port]
        if reference_direction != plain_direction:
            problems.append(f"{label}: {port} is {reference_direction} in one session and {plain_direction} in the other")
        for side, expected, found in zip(SIDES, reference_slacks, plain_slacks):
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                unmatched[side].append(f"{port} ({'none' if expected is None else f'{expected:.1f}'} against "
                                       f"{'none' if found is None else f'{found:.1f}'})")
                continue
            timed[side] += 1
            gap = abs(found - expected)
            if gap > largest[0] or largest[1] is None:
                largest = (gap, port, side)
            if gap > tolerance:
                differ[side].append(f"{port} ({found:.1f} against {expected:.1f})")
    for side in SIDES:
        if unmatched[side]:
            problems.append(f"{label}: {side} path on one side only at {counted(unmatched[side])}: "
                            f"{listed(unmatched[side])}")
        if differ[side]:
            problems.append(f"{label}: {side} slack differs from sign-off's by more than {tolerance:g} ps at "
                            f"{counted(differ[side])}: {listed(differ[side])}")
    if not timed["setup"] and not timed["hold"]:
        problems.append(f"{label}: no port has a timed path on both sides")
    summary = (len(set(reference_ports) & set(plain_ports)), timed, largest)
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the plain constraints with sign-off's.")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference, in ps")
    parser.add_argument("pairs", nargs="+", metavar="LABEL=SIGNOFF,PLAIN",
                        help="a mode and corner with its two reports")
    arguments = parser.parse_args()

    failures = 0
    largest = (0.0, None)
    compared = 0
    for pair in arguments.pairs:
        label, _, paths = pair.partition("=")
        reference_path, _, plain_path = paths.partition(",")
        if not label or not reference_path or not plain_path:
            print(f"compare_port_slack: FAIL: {pair} is not LABEL=SIGNOFF,PLAIN")
            failures += 1
            continue
        problems, summary = compare(label, reference_path, plain_path, arguments.tolerance)
        for problem in problems:
            print(f"compare_port_slack: FAIL: {problem}")
        failures += len(problems)
        if summary is None:
            continue
        ports, timed, (gap, port, side) = summary
        compared += ports
        where = f" ({side}, {port})" if port else ""
        print(f"compare_port_slack: {label}: {ports} ports, {timed['setup']} with setup and {timed['hold']} "
              f"with hold paths, largest difference {gap:.4f} ps{where}")
        if port and gap >= largest[0]:
            largest = (gap, f"{label} {side} {port}")

    if failures:
        print(f"compare_port_slack: FAIL: {failures} {'problem' if failures == 1 else 'problems'}")
        sys.exit(1)
    pairs = len(arguments.pairs)
    print(f"compare_port_slack: PASS: {compared} ports in {pairs} {'pair' if pairs == 1 else 'pairs'} of mode and "
          f"corner, largest difference {largest[0]:.4f} ps ({largest[1]})")


if __name__ == "__main__":
    main()
