#!/usr/bin/env python3
# Damaged copy of a gate-level netlist for the equivalence check's bad case
#
# Turns the first AND2x2 (in the netlist's order) whose output reaches an
# output port, directly or through one buffer, into an OR2x2. Such a change
# shows at the port within a few cycles of reset. The first AND2x2 of the
# whole netlist may lie in logic that no port shows for many cycles, or in
# logic that hides it, and a proof then ends without an answer.

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\S+) \((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT = re.compile(r"^ output (?:\[(\d+):(\d+)\] )?(\w+);", re.M)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^AND2x2_ASAP7_75t_(\w+)$")


def fail(message):
    print(f"break_netlist: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.netlist) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    ports = set()
    for high, low, name in OUTPUT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    if not ports:
        fail(f"no output port in {args.netlist}")

    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins, match.start(1)))
    if not instances:
        fail(f"no cell instance in {args.netlist}")

    # Nets that reach a port: the ports themselves and the inputs of buffers that drive one
    reaching = set(ports)
    for cell, _, pins, _ in instances:
        if BUFFER.match(cell) and pins.get("Y") in ports and "A" in pins:
            reaching.add(pins["A"])

    for cell, name, pins, start in instances:
        corner = GATE.match(cell)
        if corner and pins.get("Y") in reaching:
            damaged = text[:start] + f"OR2x2_ASAP7_75t_{corner.group(1)}" + text[start + len(cell):]
            with open(args.output, "w") as stream:
                stream.write(damaged)
            print(f"break_netlist: {name} ({cell}) driving {pins['Y']} is now an OR2x2 in {args.output}")
            return
    fail(f"no AND2x2 of {args.netlist} drives an output port or its buffer")


if __name__ == "__main__":
    main()
