#!/usr/bin/env python3
# Hand-off view check

import argparse
import fnmatch
import os
import re
import sys

failures = []
checks = 0


def report(ok, passed, failed=None):
    global checks
    checks += 1
    if ok:
        print(f"check_views: pass: {passed}")
    else:
        failures.append(failed or passed)
        print(f"check_views: FAIL: {failures[-1]}")
    return ok


def note(message):
    print(f"check_views: note: {message}")


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def readable(path):
    return report(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path} is there", f"{path} is missing or empty")


def none_of(found, passed, failed):
    return report(not found, passed, f"{failed}: {listed(found)}")


# Final DEF: die, units and pins
def read_def(path):
    units = None
    die = None
    pins = {}
    pin = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PINS":
                in_pins = True
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif fields[0] == "END" and fields[1:2] == ["PINS"]:
                break
            if fields[0] == "-" and in_pins:
                pin = fields[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            if pin is not None:
                for key, value in re.findall(r"\+ (DIRECTION|USE) (\w+)", line):
                    pins[pin][key.lower()] = value
    return units, die, pins


# Final netlist: port bits, their directions and what each connects to
def read_netlist(path, design):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"\bmodule\s+{re.escape(design)}\b", text)
    if not start:
        return None, None
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    connections = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            direction = declaration.group(1).upper()
            for name in re.split(r"\s*,\s*", declaration.group(4).strip()):
                if declaration.group(2) is None:
                    ports[name] = direction
                else:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if not ports:
            continue
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            for name in assignment.groups():
                connections.setdefault(name, []).append(("assign", ""))
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) == "wire":
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            if net in ports:
                connections.setdefault(net, []).append((instance.group(1), pin))
    return ports, connections


# LEF abstract: macros, sizes, pins, obstructions and every layer named
def read_lef(path):
    macros = {}
    layers = set()
    macro = None
    pin = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macro = {"size": None, "class": None, "pins": {}, "obstructions": set()}
                macros[fields[1]] = macro
                section = "macro"
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "CLASS" and section == "macro":
                macro["class"] = fields[1]
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": 0, "outside": 0}
                macro["pins"][fields[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = fields[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
                layers.add(layer)
                if section == "obs":
                    macro["obstructions"].add(layer)
            elif keyword in ("RECT", "POLYGON") and section == "pin":
                pin["shapes"] += 1
                numbers = [float(value) for value in fields[1:] if re.match(r"-?[\d.]+$", value)]
                width, height = macro["size"] or (0.0, 0.0)
                if min(numbers) < 0 or max(numbers[0::2]) > width + 1e-6 or max(numbers[1::2]) > height + 1e-6:
                    pin["outside"] += 1
            elif keyword == "END" and len(fields) > 1 and section == "pin" and fields[1] in macro["pins"]:
                section = "macro"
            elif keyword == "END" and len(fields) > 1 and fields[1] in macros:
                macro = None
    return macros, layers


def read_tech_layers(path):
    with open(path) as stream:
        return {line.split()[1] for line in stream if line.startswith("LAYER ")}


# Liberty as nested groups: each group is (kind, arguments, attributes, subgroups)
LIBERTY_TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKENS.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes.setdefault(name, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, groups

    attributes, groups = group_body()
    return groups


def table_corner(group):
    # The first entry of a table: the smallest slews and load
    values = group[2].get("values")
    if isinstance(values, list) and values:
        return float(values[0].split(",")[0])
    return None


def read_model(path, design):
    try:
        top = parse_liberty(path)
    except (ValueError, IndexError) as error:
        return None, f"cannot parse {path}: {error}"
    libraries = [group for group in top if group[0] == "library"]
    if len(libraries) != 1:
        return None, f"{path} holds {len(libraries)} libraries"
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [design]]
    if len(cells) != 1:
        return None, f"{path} has no cell {design}"
    model = {"library": library[1][0], "voltage": library[2].get("nom_voltage"),
             "temperature": library[2].get("nom_temperature"), "pins": {}, "pg_pins": set()}

    def add_pin(group, direction):
        attributes = group[2]
        arcs = []
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            tables = {table[0]: table_corner(table) for table in timing[3]}
            arcs.append({"related": timing[2].get("related_pin"), "type": timing[2].get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing[2], "tables": tables})
        for name in group[1]:
            model["pins"][name] = {"direction": attributes.get("direction", direction),
                                   "clock": attributes.get("clock") == "true", "arcs": arcs}

    for group in cells[0][3]:
        if group[0] == "pin":
            add_pin(group, None)
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    add_pin(member, group[2].get("direction"))
        elif group[0] == "pg_pin":
            model["pg_pins"].update(group[1])
    return model, None


def clock_of(port, related, default):
    for pattern, clock in related:
        if fnmatch.fnmatchcase(port, pattern):
            return clock
    return default


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


DELAY_TYPES = ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")
SHOWN_TYPES = ("setup_rising", "hold_rising") + DELAY_TYPES


def delays(model):
    found = {}
    for name, pin in model["pins"].items():
        for arc in pin["arcs"]:
            if arc["type"] in DELAY_TYPES:
                for table in ("cell_rise", "cell_fall"):
                    if arc["tables"].get(table) is not None:
                        found[(name, arc["related"], arc["type"], arc["early"], table)] = arc["tables"][table]
    return found


def arc_values(name, pin):
    # The worse of rise and fall at the smallest slews and load
    values = []
    for arc in pin["arcs"]:
        tables = [value for value in arc["tables"].values() if value is not None]
        if tables and arc["type"] in SHOWN_TYPES:
            kind = arc["type"] + (" early" if arc["early"] else "")
            values.append((kind, arc["related"] or name, max(tables)))
    return values


def main():
    parser = argparse.ArgumentParser(description="Check a block's LEF abstract and Liberty models against its layout.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that the abstract is read with")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--library", help="library names before the corner, the design's name if not given")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="model of one corner, from the slowest corner to the fastest")
    parser.add_argument("--clock", nargs="+", action="extend", default=[],
                        help="clock ports; the first is the clock of every port that --related does not name")
    parser.add_argument("--related", nargs="+", action="extend", default=[], metavar="PATTERN=CLOCK",
                        help="clock of the ports that match the pattern")
    parser.add_argument("--untimed", nargs="+", action="extend", default=[], metavar="PATTERN",
                        help="ports with no arcs in this mode, such as those held by case analysis")
    parser.add_argument("--setup-only", nargs="+", action="extend", default=[], metavar="PATTERN",
                        help="inputs whose hold check the constraints drop")
    parser.add_argument("--obstruct", nargs="+", default=[], metavar="LAYER",
                        help="layers that the abstract must obstruct")
    parser.add_argument("--forbid", nargs="+", default=[], metavar="LAYER", help="layers that the abstract must not name")
    parser.add_argument("--show", nargs="+", default=[], metavar="PORT", help="ports whose arcs are printed")
    args = parser.parse_args()

    if not args.liberty or not args.clock:
        print("check_views: FAIL: give at least one --liberty and one --clock")
        return 1
    corners = [tuple(item.split("=", 1)) for item in args.liberty]
    related = [tuple(item.split("=", 1)) for item in args.related]

    # Every input file
    inputs = [args.def_file, args.netlist, args.tech_lef, args.lef] + [path for _, path in corners]
    if not all([readable(path) for path in inputs]):
        print(f"check_views: FAIL: {len(failures)} of {checks} checks failed, and the views were not read")
        return 1

    # Ports of the layout
    units, die, def_pins = read_def(args.def_file)
    if not report(units is not None and die is not None and def_pins,
                  f"{args.def_file} gives units, a die and {len(def_pins)} pins",
                  f"{args.def_file} lacks units, a die or pins"):
        return 1
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin["direction"] for name, pin in def_pins.items() if name not in supplies}
    print(f"check_views: die {die_size[0]:g} x {die_size[1]:g} um, {len(signals)} signal pins, "
          f"supply pins {', '.join(sorted(supplies))}")

    netlist_ports, connections = read_netlist(args.netlist, args.design)
    if not report(netlist_ports is not None, f"{args.netlist} holds module {args.design}",
                  f"{args.netlist} holds no module {args.design}"):
        return 1
    none_of({name for name in set(signals) | set(netlist_ports) if signals.get(name) != netlist_ports.get(name)},
            f"the netlist's {len(netlist_ports)} ports and their directions equal the DEF's signal pins",
            "ports of the netlist and the DEF differ")

    # LEF abstract
    macros, layers = read_lef(args.lef)
    macro = macros.get(args.design)
    if report(macro is not None, f"{args.lef} holds macro {args.design}", f"{args.lef} holds no macro {args.design}"):
        size = macro["size"]
        size_text = f"{size[0]:g} x {size[1]:g} um" if size else "missing"
        report(size is not None and all(abs(a - b) < 0.5 / units for a, b in zip(size, die_size)),
               f"macro SIZE {size_text} equals the die", f"macro SIZE {size_text} differs from the die")
        report(macro["class"] == "BLOCK", "macro CLASS is BLOCK", f"macro CLASS is {macro['class']}, not BLOCK")
        pins = macro["pins"]
        none_of(set(def_pins) - set(pins), f"every one of the {len(def_pins)} DEF pins is a LEF pin",
                "DEF pins missing from the LEF")
        none_of(set(pins) - set(def_pins), "the LEF has no pin that the DEF lacks", "LEF pins that the DEF lacks")
        none_of({name for name in set(pins) & set(def_pins) if pins[name]["direction"] != def_pins[name]["direction"]},
                "every LEF pin has the DEF's direction", "LEF pins with another direction than in the DEF")
        none_of({name for name in supplies if name in pins and pins[name]["use"] != def_pins[name]["use"]},
                f"supply pins {', '.join(sorted(supplies))} have the DEF's USE", "supply pins with another USE")
        lef_signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        none_of({name for name in set(lef_signals) | set(netlist_ports)
                 if lef_signals.get(name) != netlist_ports.get(name)},
                f"the netlist's {len(netlist_ports)} ports equal the LEF's signal pins in name and direction",
                "ports of the netlist and the LEF differ")
        none_of({name for name, pin in pins.items() if pin["shapes"] == 0}, "every LEF pin has shapes",
                "LEF pins without shapes")
        none_of({name for name, pin in pins.items() if pin["outside"]}, "every pin shape lies inside the macro",
                "LEF pins with shapes outside the macro")
        none_of(set(args.obstruct) - macro["obstructions"], f"obstructions on {' '.join(args.obstruct)}",
                "layers without obstructions")
        print(f"check_views: {len(pins)} LEF pins, {sum(pins[name]['shapes'] for name in supplies if name in pins)} "
              f"supply shapes, obstructions on {' '.join(sorted(macro['obstructions']))}")
    none_of(layers - read_tech_layers(args.tech_lef), f"every layer of the abstract is in {os.path.basename(args.tech_lef)}",
            f"layers of the abstract that {os.path.basename(args.tech_lef)} lacks")
    none_of(layers & set(args.forbid), f"the abstract names none of {' '.join(args.forbid)}",
            "forbidden layers in the abstract")

    # Ports that carry no arcs by design
    unloaded = {name for name, direction in signals.items() if direction == "INPUT" and not connections.get(name)}
    tied = {name for name, direction in signals.items() if direction == "OUTPUT" and connections.get(name)
            and all(re.match(r"TIE(HI|LO)", cell) for cell, _ in connections[name])}
    if unloaded:
        note(f"{len(unloaded)} inputs drive nothing in the netlist and need no arcs: {listed(unloaded, 40)}")
    if tied:
        note(f"{len(tied)} outputs are tied in the netlist and need no arcs: {listed(tied, 40)}")

    # Liberty models
    models = {}
    for corner, path in corners:
        model, error = read_model(path, args.design)
        if not report(model is not None, f"{corner}: {path} holds cell {args.design}", f"{corner}: {error}"):
            continue
        models[corner] = model
        print(f"check_views: {corner}: library {model['library']}, {model['voltage']} V, {model['temperature']} C, "
              f"{len(model['pins'])} pins")
        library = f"{args.library or args.design}_{corner}"
        report(model["library"] == library, f"{corner}: library name is {library}",
               f"{corner}: library name is {model['library']}, not {library}")
        lib_pins = model["pins"]
        none_of(set(signals) - set(lib_pins), f"{corner}: every one of the {len(signals)} signal ports is a pin",
                f"{corner}: signal ports missing from the model")
        none_of(set(lib_pins) - set(def_pins), f"{corner}: the model has no pin that the DEF lacks",
                f"{corner}: pins that the DEF lacks")
        none_of({name for name in set(signals) & set(lib_pins) if lib_pins[name]["direction"].upper() != signals[name]},
                f"{corner}: every pin has the DEF's direction", f"{corner}: pins with another direction than in the DEF")
        none_of(supplies - model["pg_pins"], f"{corner}: supply pins {', '.join(sorted(supplies))} are pg_pins",
                f"{corner}: supply pins missing from the model")

        # Clock pins
        for clock in args.clock:
            pin = lib_pins.get(clock)
            report(pin is not None and pin["clock"], f"{corner}: {clock} is a clock pin",
                   f"{corner}: {clock} is no clock pin")

        # Arcs of the ports to their clocks
        no_setup, no_hold, no_output, wrong_clock = set(), set(), set(), set()
        arc_count = 0
        for name, direction in signals.items():
            if name in args.clock or matches(name, args.untimed) or name not in lib_pins:
                continue
            expected = clock_of(name, related, args.clock[0])
            arcs = lib_pins[name]["arcs"]
            arc_count += len(arcs)
            if any(arc["related"] != expected for arc in arcs):
                wrong_clock.add(name)
            types = {arc["type"] for arc in arcs if arc["related"] == expected}
            if direction == "INPUT" and name not in unloaded:
                if not types & {"setup_rising", "recovery_rising"}:
                    no_setup.add(name)
                if not matches(name, args.setup_only) and not types & {"hold_rising", "removal_rising"}:
                    no_hold.add(name)
            elif direction == "OUTPUT" and name not in tied and "rising_edge" not in types:
                no_output.add(name)
        none_of(no_setup, f"{corner}: every loaded input has a setup arc to its clock",
                f"{corner}: loaded inputs without a setup arc to their clock")
        none_of(no_hold, f"{corner}: every loaded input but {' '.join(args.setup_only)} has a hold arc to its clock",
                f"{corner}: loaded inputs without a hold arc to their clock")
        none_of(no_output, f"{corner}: every driven output has a clock-to-output arc",
                f"{corner}: driven outputs without a clock-to-output arc")
        none_of(wrong_clock, f"{corner}: every arc is related to the port's own clock",
                f"{corner}: ports with arcs to another clock")
        print(f"check_views: {corner}: {arc_count} port arcs")

    # Each corner faster than the one before it, and the last faster than the first
    # Every clock-to-output arc and clock tree delay must shrink, which a fast model written with the slow
    # corner loaded does not do.
    ordered = [corner for corner, _ in corners if corner in models]
    pairs = list(zip(ordered, ordered[1:]))
    if len(ordered) > 2:
        pairs.append((ordered[0], ordered[-1]))
    for slower, faster in pairs:
        slow_delays = delays(models[slower])
        fast_delays = delays(models[faster])
        common = set(slow_delays) & set(fast_delays)
        not_faster = {key[0] for key in common if fast_delays[key] >= slow_delays[key]}
        count = sum(1 for key in common if fast_delays[key] >= slow_delays[key])
        if not common:
            report(False, "", f"{faster} and {slower} share no clock-to-output or clock tree delay")
            continue
        if none_of(not_faster, f"{faster} is faster than {slower} on all {len(common)} clock-to-output and clock tree delays",
                   f"{faster} is not faster than {slower} on {count} of {len(common)} clock-to-output and clock tree "
                   f"delays, on the pins"):
            ratios = [fast_delays[key] / slow_delays[key] for key in common if slow_delays[key] > 0]
            print(f"check_views: {faster} against {slower}: delays {min(ratios):.2f} to {max(ratios):.2f} times")

    # Arcs of each corner, and of the ports asked for
    for corner in ordered:
        summary = {}
        for name, pin in models[corner]["pins"].items():
            for kind, clock, value in arc_values(name, pin):
                summary.setdefault((kind, clock), []).append(value)
        for (kind, clock), values in sorted(summary.items()):
            print(f"check_views: {corner}: {kind:<20} {clock:<8} {len(values):5d} arcs, "
                  f"{min(values):7.1f} to {max(values):7.1f} ps")
    for name in args.show:
        for corner in ordered:
            pin = models[corner]["pins"].get(name)
            values = arc_values(name, pin) if pin else []
            text = ", ".join(f"{kind} {clock} {value:.1f} ps" for kind, clock, value in values) or "no arcs"
            print(f"check_views: {corner}: {name}: {text}")

    if failures:
        print(f"check_views: FAIL: {len(failures)} of {checks} checks failed")
        return 1
    print(f"check_views: PASS: {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
