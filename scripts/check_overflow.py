#!/usr/bin/env python3
# Global-route overflow check
#
# Reads the log of the global-route stage and fails unless the last route
# of the stage is a whole route whose final congestion table shows no gcell
# edge over capacity on any layer. Incremental routes after it would set
# guides that the table does not describe, so a whole route must come last.

import argparse
import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
LAYER = re.compile(r"^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def fail(message):
    print(f"check_overflow: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global-route stage")
    args = parser.parse_args()
    try:
        with open(args.log) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    tables = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not tables:
        fail(f"no final congestion table in {args.log}")
    last_table = tables[-1]
    incremental = [index for index, line in enumerate(lines) if line.startswith("global_route -end_incremental")]
    if incremental and incremental[-1] > last_table:
        fail(f"an incremental route (line {incremental[-1] + 1}) follows the last whole route (line {last_table + 1})")

    layers = {}
    total = None
    for line in lines[last_table + 1:]:
        match = LAYER.match(line)
        if match:
            layers[match.group(1)] = int(match.group(4))
            continue
        match = TOTAL.match(line)
        if match:
            total = tuple(int(value) for value in match.groups())
            break
    if total is None or not layers:
        fail(f"cannot read the congestion table after line {last_table + 1} of {args.log}")
    routed = [int(match.group(1)) for match in (re.search(r"Routed nets: (\d+)", line) for line in lines[last_table + 1:])
              if match]
    if not routed or routed[0] == 0:
        fail(f"the last whole route in {args.log} routed no net, so its table shows nothing")
    over = {layer: count for layer, count in layers.items() if count}
    if total[2] or over:
        fail(f"{total[2]} gcell edges over capacity after the last whole route "
             f"(horizontal {total[0]}, vertical {total[1]}; by layer: "
             f"{', '.join(f'{layer} {count}' for layer, count in over.items()) or 'none'})")
    print(f"check_overflow: pass: no gcell edge over capacity on {', '.join(layers)} after the last whole route "
          f"of {routed[0]} nets "
          f"(table at line {last_table + 1} of {len(tables)} tables)")


if __name__ == "__main__":
    main()
