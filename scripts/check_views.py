#!/usr/bin/env python3
"""Hold the hand-off views of txf_top to its ports, its die and its pin order."""

import argparse
import re
import sys
import tomllib

TOP = "txf_top"
PASS_FIELDS = ("data", "keep", "user", "valid", "start", "end", "error")


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb <= msb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


# netlist

def netlist_ports(path):
    """Bit names and directions from the header of the top module."""
    header = []
    try:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if header and re.match(r"(wire|reg|assign|endmodule)\b|\w+\s+\\?\S+\s*\(", stripped):
                    break
                header.append(stripped)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    text = " ".join(header)
    match = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;", text)
    if not match:
        raise ViewError(f"{path}: no module {TOP} header")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    directions = {}
    widths = {}
    pattern = r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, text[match.end():]):
        for name in names.split(","):
            name = name.strip()
            directions[name] = direction
            widths[name] = (int(msb), int(lsb)) if msb else (None, None)
    missing = [name for name in listed if name not in directions]
    if missing:
        raise ViewError(f"{path}: ports without a direction: {', '.join(missing[:5])}")
    ports = {}
    for name in listed:
        for bit in bits(name, *widths[name]):
            ports[bit] = directions[name]
    return ports


# def

def die_area(path):
    """Die width and height in um from DIEAREA."""
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    if units is None:
                        raise ViewError(f"{path}: DIEAREA before UNITS")
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2:
                        raise ViewError(f"{path}: unparsed DIEAREA: {line.strip()}")
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    raise ViewError(f"{path}: no DIEAREA")


# lef

def lef_macro(path):
    """SIZE, and each pin's direction, use and first rectangle."""
    text = read_text(path)
    match = re.search(rf"^\s*MACRO\s+{TOP}\s*$(.*?)^\s*END\s+{TOP}\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no MACRO {TOP}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE in MACRO {TOP}")
    pins = {}
    pin_text = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_text[name] = pin
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        rect = re.search(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin, re.M)
        if not direction or not rect:
            raise ViewError(f"{path}: pin {name} has no DIRECTION or no RECT")
        pins[name] = {
            "direction": direction.group(1).lower(),
            "use": use.group(1).upper() if use else "SIGNAL",
            "rect": tuple(float(value) for value in rect.groups()),
        }
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    if declared != len(pins) or not pins:
        raise ViewError(f"{path}: {declared} PIN lines, {len(pins)} pins parsed")
    for name, pin in pins.items():
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", pin_text[name], re.M)
        pin["layer"] = layer.group(1) if layer else None
    obstructions = {}
    blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not blocks:
        raise ViewError(f"{path}: no OBS in MACRO {TOP}")
    layer = None
    for line in "".join(blocks).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words:
            raise ViewError(f"{path}: unparsed obstruction line '{line.strip()}'")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """The group tree, each group as (kind, arguments, attributes, children)."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        raise ViewError(f"{path}: {message} at token {position} of {len(tokens)}")

    def parse_body(closed):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                if not closed:
                    fail("unbalanced '}'")
                return attributes, children
            if position >= len(tokens):
                fail("unexpected end")
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = parse_body(True)
                    children.append((name, arguments, child_attributes, grandchildren))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    attributes.setdefault(name, arguments)
                else:
                    fail(f"'{name} (...)' ends neither in a group nor in ';'")
            else:
                fail(f"unparsed statement '{name} {tokens[position]}'")
        if closed:
            fail("unclosed group")
        return attributes, children

    _, groups = parse_body(False)
    if len(groups) != 1 or groups[0][0] != "library":
        raise ViewError(f"{path}: not exactly one library group")
    return groups[0]


def liberty_top(path, groups):
    """The bus types of a library and its one cell of the top module."""
    bus_types = {}
    for kind, arguments, attributes, _ in groups:
        if kind == "type" and arguments:
            try:
                bus_types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError(f"{path}: type {arguments[0]} has no bit_from or bit_to")
    cells = [group for group in groups if group[0] == "cell" and group[1] == [TOP]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {TOP}")
    return bus_types, cells[0]


def liberty_pins(path):
    """Each bit's direction, clock flag and timing arcs as (type, related pin)."""
    _, _, _, groups = liberty_groups(path)
    bus_types, cell = liberty_top(path, groups)
    pins = {}

    def arcs(children):
        found = []
        for kind, _, attributes, _ in children:
            if kind == "timing":
                found.append((attributes.get("timing_type", "combinational"), attributes.get("related_pin", "")))
        return found

    def add(name, attributes, children, parent=None):
        direction = attributes.get("direction") or (parent or {}).get("direction")
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        entry = pins.setdefault(name, {"direction": direction, "clock": False, "arcs": []})
        entry["clock"] |= attributes.get("clock", "false") == "true"
        entry["arcs"].extend(arcs(children))
        return entry

    supplies = {}
    for kind, arguments, attributes, children in cell[3]:
        if kind == "pg_pin":
            for name in arguments:
                supplies[name] = attributes.get("pg_type", "")
        elif kind == "pin":
            for name in arguments:
                add(name, attributes, children)
        elif kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in bus_types:
                raise ViewError(f"{path}: bus {arguments[0]} has an unknown bus_type {bus_type}")
            first, last = bus_types[bus_type]
            names = bits(arguments[0], last, first)
            members = [child for child in children if child[0] == "pin"]
            # a bus without pin groups stands for all of its bits
            if not members:
                for name in names:
                    add(name, attributes, children)
            for _, child_arguments, child_attributes, grandchildren in members:
                for name in child_arguments:
                    if name not in names:
                        raise ViewError(f"{path}: bus {arguments[0]} holds a pin {name} out of its range")
                    add(name, child_attributes, grandchildren + [child for child in children if child[0] == "timing"],
                        attributes)
    for name, pg_type in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if supplies.get(name) != pg_type:
            raise ViewError(f"{path}: no pg_pin {name} of pg_type {pg_type}")
    return pins


# checks

def compare_pins(label, found, ports, failures):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(name for name in set(ports) & set(found) if found[name] != ports[name])
    if missing:
        failures.append(f"{label}: {len(missing)} ports missing: {', '.join(missing[:8])}")
    if extra:
        failures.append(f"{label}: {len(extra)} pins that are no port: {', '.join(extra[:8])}")
    for name in turned[:8]:
        failures.append(f"{label}: {name} is {found[name]}, the netlist has {ports[name]}")


def check_pass_order(path, size, pins, failures):
    """mac_in on the west edge and mac_out on the east edge, bit for bit at one order."""
    width = size[0]
    order = {}
    for side, prefix, edge in (("west", "mac_in_", 0.0), ("east", "mac_out_", width)):
        found = {}
        for name, pin in pins.items():
            if not name.startswith(prefix):
                continue
            x_low, y_low, x_high, y_high = pin["rect"]
            if not (x_low <= edge + 1e-3 and x_high >= edge - 1e-3):
                failures.append(f"{path}: {name} is not on the {side} edge (x {x_low} to {x_high})")
            found[name[len(prefix):]] = (y_low + y_high) / 2
        if not found:
            failures.append(f"{path}: no {prefix}* pins")
        order[side] = [suffix for suffix, _ in sorted(found.items(), key=lambda item: item[1])]
    west, east = order["west"], order["east"]
    if set(west) != set(east):
        only = sorted(set(west) ^ set(east))
        failures.append(f"{path}: pass-through bits on one edge only: {', '.join(only[:8])}")
        return
    for index, (left, right) in enumerate(zip(west, east)):
        if left != right:
            failures.append(f"{path}: pass-through order differs at slot {index} from the south: mac_in_{left} against mac_out_{right}")
            break
    fields = {re.sub(r"\[\d+\]$", "", suffix) for suffix in west}
    if fields != set(PASS_FIELDS):
        failures.append(f"{path}: pass-through fields {sorted(fields)}, expected {list(PASS_FIELDS)}")


def check_access(path, pins, obstructions, failures):
    """No obstruction covers a signal pin on its own layer."""
    covered = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x_low, y_low, x_high, y_high = pin["rect"]
        for left, bottom, right, top in obstructions.get(pin["layer"], []):
            if left < x_high and x_low < right and bottom < y_high and y_low < top:
                covered.append(name)
                break
    if covered:
        failures.append(f"{path}: {len(covered)} pins under an obstruction of their layer: {', '.join(covered[:8])}")
    for level in range(1, 8):
        if f"M{level}" not in obstructions:
            failures.append(f"{path}: M{level} is not obstructed")


def sdc_facts(path):
    """Functional clock ports and ports under case analysis."""
    text = read_text(path)
    clocks = set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([\w\s]+?)\}?\]", text, re.M))
    held = set()
    for names in re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text, re.M):
        held.update(names.split())
    if not clocks:
        raise ViewError(f"{path}: no create_clock on a port")
    return {name.strip() for name in clocks}, held


def allowed(path):
    """Unread inputs and constant outputs that sign-off allows."""
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ViewError(f"{path}: {error}")
    names = {"unread_input": set(), "constant_output": set()}
    for entry in configuration.get("allow", []):
        if entry.get("what") in names:
            names[entry["what"]].update(entry.get("names", []))
    return names


def check_arcs(path, pins, ports, clocks, held, resets, allow, failures):
    """Clocks, setup and hold at inputs, clock to output at outputs, resets."""
    for clock in sorted(clocks):
        if clock not in pins or not pins[clock]["clock"]:
            failures.append(f"{path}: {clock} is no clock pin")
    misses = {"setup": [], "hold": [], "output": []}
    for name, direction in sorted(ports.items()):
        if name in clocks or name in held or name not in pins:
            continue
        kinds = {kind for kind, _ in pins[name]["arcs"]}
        if direction == "input":
            if name in allow["unread_input"]:
                continue
            if name in resets:
                related = {related for kind, related in pins[name]["arcs"] if kind.startswith(("setup", "recovery"))}
                if not related & clocks:
                    failures.append(f"{path}: reset {name} has no setup or recovery arc to a clock")
                continue
            if not any(kind.startswith("setup") for kind in kinds):
                misses["setup"].append(name)
            if not any(kind.startswith("hold") for kind in kinds):
                misses["hold"].append(name)
        elif direction == "output":
            if name in allow["constant_output"]:
                continue
            if not kinds & {"rising_edge", "falling_edge"}:
                misses["output"].append(name)
    for label, names in (("no setup arc", misses["setup"]), ("no hold arc", misses["hold"]),
                         ("no clock-to-output arc", misses["output"])):
        if names:
            failures.append(f"{path}: {len(names)} ports with {label}: {', '.join(names[:8])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist with the top module's header")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for DIEAREA")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc", help="the mode that the Liberty files model")
    parser.add_argument("--config", default="signoff/txf.toml", help="allowed unread inputs and constant outputs")
    parser.add_argument("--resets", nargs="+", default=["link_rst_n", "mac_rst_n", "apb_rst_n"])
    arguments = parser.parse_args()

    failures = []
    try:
        ports = netlist_ports(arguments.netlist)
        die = die_area(arguments.def_file)
        size, lef_pins, obstructions = lef_macro(arguments.lef)
        clocks, held = sdc_facts(arguments.sdc)
        allow = allowed(arguments.config)
        libraries = {path: liberty_pins(path) for path in arguments.liberty}
    except ViewError as error:
        print(f"FAIL {error}")
        return 1

    for name in arguments.resets:
        if ports.get(name) != "input":
            failures.append(f"{arguments.netlist}: reset {name} is no input")

    # lef
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supplies.get(name, {}).get("use") != use:
            failures.append(f"{arguments.lef}: no pin {name} of USE {use}")
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if name not in supplies}
    compare_pins(arguments.lef, signals, ports, failures)
    if any(abs(lef - def_) > 0.0005 for lef, def_ in zip(size, die)):
        failures.append(f"{arguments.lef}: SIZE {size[0]} BY {size[1]}, the die is {die[0]} by {die[1]} um")
    check_pass_order(arguments.lef, size, lef_pins, failures)
    check_access(arguments.lef, lef_pins, obstructions, failures)

    # liberty
    for path, pins in libraries.items():
        compare_pins(path, {name: pin["direction"] for name, pin in pins.items()}, ports, failures)
        check_arcs(path, pins, ports, clocks, held, set(arguments.resets), allow, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(ports)} ports in {arguments.lef} and {len(libraries)} Liberty files, "
          f"die {die[0]} x {die[1]} um, pass-through order on both edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
