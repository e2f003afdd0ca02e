#!/usr/bin/env python3
"""Bank registers against their channels"""

import argparse
import math
import re
import sys
from collections import defaultdict

BANKS = 16
COLUMNS = 4
SIGNATURE_RAM = "g_bank[{}].u_bank.u_signature.u_ram"
META_RAM = "g_bank[{}].u_bank.u_meta.u_ram"
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
BANK_NAME = re.compile(r"^g_bank\[(\d+)\]\.")


def fail(message):
    print(f"measure_banks: FAIL: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def statements(lines, section):
    """Yield each statement of a DEF section as a list of tokens"""
    inside = False
    tokens = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    fail(f"the DEF has no complete {section} section")


def plain(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = None
    for line in lines[:200]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
            break
    if units is None:
        fail(f"{path} gives no database units")

    # Place every component by its centre
    cells = {}
    print("measure_banks: reading the components")
    for tokens in statements(lines, "COMPONENTS"):
        name, master = plain(tokens[1]), tokens[2]
        for marker in ("PLACED", "FIXED"):
            if marker in tokens:
                at = tokens.index(marker)
                x, y = float(tokens[at + 2]) / units, float(tokens[at + 3]) / units
                break
        else:
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if tokens[at + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, x, y, width, height)

    # Collect each signal net's pins and M6 segments
    nets = {}
    print("measure_banks: reading the nets")
    for tokens in statements(lines, "NETS"):
        name = plain(tokens[1])
        pins = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            pins.append((plain(tokens[position + 1]), tokens[position + 2]))
            position += 4
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        segments = []
        layer = None
        points = []
        index = position
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                if layer == "M6":
                    segments.extend(zip(points, points[1:]))
                layer = tokens[index + 1]
                points = []
                index += 2
                continue
            if token == "RECT" or token == "VIRTUAL":
                index += 6 if token == "RECT" else 4
                continue
            if token == "(" and layer is not None:
                end = tokens.index(")", index)
                x_word, y_word = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                x = last[0] if x_word == "*" else float(x_word) / units
                y = last[1] if y_word == "*" else float(y_word) / units
                points.append((x, y))
                index = end + 1
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                if layer == "M6":
                    segments.extend(zip(points, points[1:]))
                layer = None
                points = []
            index += 1
        if layer == "M6":
            segments.extend(zip(points, points[1:]))
        nets[name] = (use, pins, segments)
    return cells, nets


def overlap(low, high, other_low, other_high):
    return max(0.0, min(high, other_high) - max(low, other_low))


def main():
    parser = argparse.ArgumentParser(description="Where each bank's registers lie against its channel")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every master")
    parser.add_argument("--output", help="table of the figures, tab-separated")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    print(f"measure_banks: {len(sizes)} masters from {len(arguments.lef)} LEF files")
    cells, nets = read_def(arguments.def_file, sizes)
    print(f"measure_banks: {len(cells)} placed components and {len(nets)} nets in {arguments.def_file}")

    # Find each bank's two SRAMs and the channel between them
    banks = {}
    for bank in range(BANKS):
        names = (SIGNATURE_RAM.format(bank), META_RAM.format(bank))
        for name in names:
            if name not in cells:
                fail(f"{name} is not placed in the DEF")
        _, signature_x, signature_y, signature_width, height = cells[names[0]]
        _, meta_x, meta_y, meta_width, _ = cells[names[1]]
        if meta_x <= signature_x + signature_width:
            fail(f"bank {bank}: the meta SRAM does not lie east of the signature SRAM")
        banks[bank] = {
            "channel": (signature_x + signature_width, signature_y, meta_x, signature_y + height),
            "column": (signature_x, meta_x + meta_width),
        }
    columns = sorted({bank["column"] for bank in banks.values()})
    if len(columns) != COLUMNS:
        fail(f"the banks stand in {len(columns)} columns, not {COLUMNS}")
    array_west = columns[0][0]
    array_low = min(bank["channel"][1] for bank in banks.values())
    array_high = max(bank["channel"][3] for bank in banks.values())

    # Sort the registers by bank and by where they lie
    registers = defaultdict(list)
    for name, (master, x, y, width, height) in cells.items():
        match = BANK_NAME.match(name)
        if match and REGISTER_MASTER.match(master):
            registers[int(match.group(1))].append((x + width / 2, y + height / 2))
    print(f"measure_banks: {sum(len(found) for found in registers.values())} bank registers")

    def channel_of(x, y):
        for bank, found in banks.items():
            lx, ly, ux, uy = found["channel"]
            if lx <= x <= ux and ly <= y <= uy:
                return bank
        return None

    # Follow each SRAM pin's net through buffers and inverters to the cells that it serves
    pin_nets = defaultdict(set)
    for name, (use, pins, _) in nets.items():
        for instance, _ in pins:
            match = BANK_NAME.match(instance)
            if match and instance in (SIGNATURE_RAM.format(match.group(1)), META_RAM.format(match.group(1))):
                if use not in ("CLOCK", "POWER", "GROUND"):
                    pin_nets[instance].add(name)
    instance_nets = defaultdict(set)
    for name, (use, pins, _) in nets.items():
        for instance, _ in pins:
            instance_nets[instance].add(name)

    def reach(start):
        found = set(start)
        waiting = list(start)
        while waiting:
            for instance, _ in nets[waiting.pop()][1]:
                if instance == "PIN" or instance not in cells or not BUFFER_MASTER.match(cells[instance][0]):
                    continue
                for other in instance_nets[instance] - found:
                    if nets[other][0] == "SIGNAL":
                        found.add(other)
                        waiting.append(other)
        return found

    rows = []
    every_track = set()
    for bank in range(BANKS):
        lx, ly, ux, uy = banks[bank]["channel"]
        centre = (lx + ux) / 2
        own = other = north = west = elsewhere = 0
        distances = []
        for x, y in registers[bank]:
            distances.append(math.hypot(x - centre, max(0.0, ly - y, y - uy)))
            where = channel_of(x, y)
            if where == bank:
                own += 1
            elif where is not None:
                other += 1
            elif y > array_high:
                north += 1
            elif x < array_west:
                west += 1
            else:
                elsewhere += 1
        if not distances:
            fail(f"bank {bank} has no registers in the DEF")

        # M6 wires of the bank's SRAM nets over the other columns of the array
        served = reach(pin_nets[SIGNATURE_RAM.format(bank)] | pin_nets[META_RAM.format(bank)])
        crossing_nets = set()
        segments = 0
        length = 0.0
        tracks = set()
        for name in served:
            for (x1, y1), (x2, y2) in nets[name][2]:
                if y1 != y2 or not array_low <= y1 <= array_high:
                    continue
                across = sum(overlap(min(x1, x2), max(x1, x2), *column)
                             for column in columns if column != banks[bank]["column"])
                if across > 0:
                    crossing_nets.add(name)
                    segments += 1
                    length += across
                    tracks.add(round(y1, 3))
        every_track |= tracks
        rows.append({
            "bank": bank, "registers": len(distances), "own": own, "other": other, "north": north, "west": west,
            "elsewhere": elsewhere,
            "mean": sum(distances) / len(distances), "max": max(distances), "nets": len(served),
            "crossing_nets": len(crossing_nets), "segments": segments, "length": length, "tracks": len(tracks),
        })
        print(f"measure_banks: bank {bank} done")

    # Print the table
    header = ("bank", "registers", "own", "other", "north", "west", "elsewhere", "own_pct", "mean_um", "max_um",
              "sram_nets", "m6_nets", "m6_segments", "m6_um", "m6_tracks")
    lines = ["\t".join(header)]
    for row in rows:
        lines.append("\t".join(str(value) for value in (
            row["bank"], row["registers"], row["own"], row["other"], row["north"], row["west"], row["elsewhere"],
            f"{100.0 * row['own'] / row['registers']:.1f}", f"{row['mean']:.1f}", f"{row['max']:.1f}",
            row["nets"], row["crossing_nets"], row["segments"], f"{row['length']:.1f}", row["tracks"])))
    total_registers = sum(row["registers"] for row in rows)
    total_own = sum(row["own"] for row in rows)
    lines.append("\t".join(str(value) for value in (
        "all", total_registers, total_own, *(sum(row[key] for row in rows) for key in ("other", "north", "west", "elsewhere")),
        f"{100.0 * total_own / total_registers:.1f}",
        f"{sum(row['mean'] * row['registers'] for row in rows) / total_registers:.1f}",
        f"{max(row['max'] for row in rows):.1f}", sum(row["nets"] for row in rows),
        sum(row["crossing_nets"] for row in rows), sum(row["segments"] for row in rows),
        f"{sum(row['length'] for row in rows):.1f}", len(every_track))))
    print("\n".join(lines))
    if arguments.output:
        with open(arguments.output, "w") as table:
            table.write("\n".join(lines) + "\n")
        print(f"measure_banks: table in {arguments.output}")


if __name__ == "__main__":
    main()
