#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

from check_views import ViewError, allowed, bits, liberty_groups, liberty_top

EXEMPT = {"link_clk", "mac_clk", "apb_clk", "link_rst_n", "mac_rst_n", "apb_rst_n",
          "scan_clk", "test_mode", "scan_en", *bits("scan_in", 7, 0), *bits("scan_out", 7, 0)}

# rows of the port budget table: label, direction, clock pin, port patterns
GROUPS = (
    ("h2d_* inputs", "input", "link_clk", ["h2d_*"]),
    ("d2h_* inputs (ready)", "input", "link_clk", ["d2h_*_ready"]),
    ("north outputs", "output", "link_clk", ["h2d_*", "d2h_*"]),
    ("desc_* inputs, line_ready", "input", "link_clk", ["desc_*", "line_ready"]),
    ("south outputs", "output", "link_clk", ["desc_*", "line_*"]),
    ("apb_p* inputs", "input", "apb_clk", ["apb_p*"]),
    ("apb_p* outputs", "output", "apb_clk", ["apb_p*"]),
    ("mac_in_*", "input", "mac_clk", ["mac_in_*"]),
    ("mac_out_*", "output", "mac_clk", ["mac_out_*"]),
)

LOAD_AXES = {"total_output_net_capacitance"}
TRANSITION_AXES = {"input_net_transition", "input_transition_time"}
TIME_SCALE = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1000000.0}
LOAD_SCALE = {"ff": 1.0, "pf": 1000.0}


def matches(patterns, name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern in patterns:
        expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        if re.fullmatch(expression, name) or re.fullmatch(expression, base):
            return True
    return False


def read_model(path):
    _, arguments, attributes, groups = liberty_groups(path)
    unit = re.fullmatch(r"([\d.]+)\s*([a-z]+)", attributes.get("time_unit", "1ns").strip().lower())
    if not unit or unit.group(2) not in TIME_SCALE:
        raise ViewError(f"{path}: unparsed time_unit {attributes.get('time_unit')}")
    load_unit = attributes.get("capacitive_load_unit")
    if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1].lower() not in LOAD_SCALE:
        raise ViewError(f"{path}: unparsed capacitive_load_unit {load_unit}")
    model = {
        "name": arguments[0] if arguments else "",
        "ps": float(unit.group(1)) * TIME_SCALE[unit.group(2)],
        "fF": float(load_unit[0]) * LOAD_SCALE[load_unit[1].lower()],
        "templates": {group[1][0]: group[2] for group in groups if group[0] == "lu_table_template" and group[1]},
        "pins": {},
    }

    bus_types, cell = liberty_top(path, groups)

    def add(name, fields, children, parent):
        direction = fields.get("direction") or parent.get("direction")
        if direction is None:
            raise ViewError(f"{path}: pin {name} has no direction")
        pin = model["pins"].setdefault(name, {"direction": direction, "timing": []})
        pin["timing"].extend(child for child in children if child[0] == "timing")

    for kind, names, fields, children in cell[3]:
        if kind == "pin":
            for name in names:
                add(name, fields, children, {})
        elif kind == "bus":
            if fields.get("bus_type") not in bus_types:
                raise ViewError(f"{path}: bus {names[0]} has an unknown bus_type {fields.get('bus_type')}")
            first, last = bus_types[fields["bus_type"]]
            shared = [child for child in children if child[0] == "timing"]
            members = [child for child in children if child[0] == "pin"]
            # a bus without pin groups stands for all of its bits
            if not members:
                for name in bits(names[0], last, first):
                    add(name, fields, shared, fields)
            for _, member_names, member_fields, member_children in members:
                for name in member_names:
                    add(name, member_fields, member_children + shared, fields)
    return model


def read_table(path, port, group, templates):
    kind, arguments, fields, _ = group
    template = arguments[0] if arguments else ""
    if template == "scalar":
        variables, defaults = [], {}
    elif template in templates:
        defaults = templates[template]
        variables = [defaults[key] for key in ("variable_1", "variable_2", "variable_3") if key in defaults]
    else:
        raise ViewError(f"{path}: port {port} {kind} uses an unknown template '{template}'")
    if len(variables) > 2:
        raise ViewError(f"{path}: port {port} {kind} has more than two axes")

    try:
        indices = []
        for number in range(1, len(variables) + 1):
            index = fields.get(f"index_{number}") or defaults.get(f"index_{number}")
            if not isinstance(index, list) or len(index) != 1:
                raise ViewError(f"{path}: port {port} {kind} has no index_{number}")
            indices.append([float(value) for value in index[0].split(",")])
        values = fields.get("values")
        if not isinstance(values, list):
            raise ViewError(f"{path}: port {port} {kind} has no values")
        rows = [[float(value) for value in row.split(",")] for row in values]
    except ValueError as error:
        raise ViewError(f"{path}: port {port} {kind}: {error}")

    if len(variables) < 2:
        rows = [[value] for row in rows for value in row]
    shape = [len(index) for index in indices] + [1, 1]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise ViewError(f"{path}: port {port} {kind} values do not fit its indices")
    grid = {(i, j)[:len(variables)]: value for i, row in enumerate(rows) for j, value in enumerate(row)}
    return variables, indices, grid


def delay_at(path, port, group, templates, load):
    variables, indices, grid = read_table(path, port, group, templates)
    weights = []
    for variable, index in zip(variables, indices):
        if variable not in LOAD_AXES | TRANSITION_AXES:
            raise ViewError(f"{path}: port {port} {group[0]} has an axis {variable} of no known kind")
        if variable in TRANSITION_AXES or load is None or len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        if any(low >= high for low, high in zip(index, index[1:])):
            raise ViewError(f"{path}: port {port} {group[0]} load index does not rise")
        # beyond the index the end segments extrapolate, as the timer would
        k = max(0, min(len(index) - 2, sum(value <= load for value in index) - 1))
        fraction = (load - index[k]) / (index[k + 1] - index[k])
        weights.append([(k, 1.0 - fraction), (k + 1, fraction)])
    total = 0.0
    for combination in itertools.product(*weights):
        weight = 1.0
        for _, share in combination:
            weight *= share
        total += weight * grid[tuple(position for position, _ in combination)]
    return total


def sdc_loads(path, ports):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    loads = {}
    for line in text.splitlines():
        command = re.match(r"\s*set_load\s+(.*?)\s*$", line)
        if not command:
            continue
        target = re.fullmatch(r"([\d.]+)\s+\[(all_outputs|get_ports\s+"
                              r"(?:-filter\s+\"direction\s*==\s*(\w+)\"\s+)?(\{[^}]*\}|[^\s\]$]+))\]",
                              command.group(1))
        if not target:
            raise ViewError(f"{path}: unparsed set_load: {line.strip()}")
        value, selector, direction, patterns = target.groups()
        if selector == "all_outputs":
            direction, patterns = "output", "*"
        for name, port_direction in ports.items():
            if direction in (None, port_direction) and matches(patterns.strip("{}").split(), name):
                loads[name] = float(value)
    return loads


def budgets(path, model, loads, allow):
    rows = {label: {"setup": [], "hold": [], "output": [], "ports": 0} for label, *_ in GROUPS}
    for name, pin in sorted(model["pins"].items()):
        if name in EXEMPT:
            continue
        found = [group for group in GROUPS if group[1] == pin["direction"] and matches(group[3], name)]
        if len(found) != 1:
            labels = ", ".join(group[0] for group in found) or "none"
            raise ViewError(f"{path}: port {name} ({pin['direction']}) falls in {len(found)} groups: {labels}")
        label, direction, clock, _ = found[0]
        row = rows[label]
        row["ports"] += 1

        kinds = set()
        for timing in pin["timing"]:
            fields = timing[2]
            kind = fields.get("timing_type", "combinational")
            if fields.get("related_pin") != clock:
                raise ViewError(f"{path}: port {name} has a {kind} arc to {fields.get('related_pin')}, not {clock}")
            tables = {child[0]: child for child in timing[3]}
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                needed, key = ("rise_constraint", "fall_constraint"), kind.split("_")[0]
            elif direction == "output" and kind == "rising_edge":
                needed, key = ("cell_rise", "cell_fall"), "output"
            else:
                raise ViewError(f"{path}: port {name} has a {kind} arc that the table has no place for")
            for table in needed:
                if table not in tables:
                    raise ViewError(f"{path}: port {name} {kind} arc has no {table}")
                if key == "output":
                    # set_load is in fF, the unit of the ASAP7 cell libraries that the SDC is read with
                    load = loads.get(name)
                    load = None if load is None else load / model["fF"]
                    row[key].append(delay_at(path, name, tables[table], model["templates"], load) * model["ps"])
                else:
                    _, _, grid = read_table(path, name, tables[table], model["templates"])
                    row[key].append(max(grid.values()) * model["ps"])
            kinds.add(key)

        # unread inputs and constant outputs of sign-off carry no arcs
        if direction == "input" and name not in allow["unread_input"]:
            missing = {"setup", "hold"} - kinds
        elif direction == "output" and name not in allow["constant_output"]:
            missing = {"output"} - kinds
        else:
            missing = set()
        if missing:
            arcs = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
            raise ViewError(f"{path}: port {name} has no {' or '.join(arcs[key] for key in sorted(missing))} arc")

    for label, direction, *_ in GROUPS:
        for key in ("output",) if direction == "output" else ("setup", "hold"):
            if not rows[label][key]:
                raise ViewError(f"{path}: group {label} has {rows[label]['ports']} ports and no {key} arc")
    return rows


def figure(value):
    return f"{value + 0.0:,.1f}"


def main():
    parser = argparse.ArgumentParser(description="Port budget table of the Liberty views, as RST.")
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--sdc", required=True, help="the mode whose set_load gives each output's load")
    parser.add_argument("--config", default="signoff/txf.toml", help="allowed unread inputs and constant outputs")
    arguments = parser.parse_args()

    try:
        allow = allowed(arguments.config)
        models = {}
        for corner, path in (("ss", arguments.ss), ("ff", arguments.ff)):
            models[corner] = read_model(path)
            if not models[corner]["name"].lower().endswith(f"_{corner}"):
                raise ViewError(f"{path}: library {models[corner]['name']} is not of corner {corner.upper()}")
        ports = {name: pin["direction"] for name, pin in models["ss"]["pins"].items()}
        other = {name: pin["direction"] for name, pin in models["ff"]["pins"].items()}
        if ports != other:
            name = sorted(set(ports.items()) ^ set(other.items()))[0][0]
            raise ViewError(f"{arguments.ss} and {arguments.ff} differ at port {name}")
        loads = sdc_loads(arguments.sdc, ports)
        rows = {corner: budgets(path, models[corner], loads, allow)
                for corner, path in (("ss", arguments.ss), ("ff", arguments.ff))}
    except (OSError, ValueError, ViewError) as error:
        sys.exit(f"FAIL {error}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 28 24 24 24")
    print()
    print("   * - Ports")
    print("     - Setup at SS / FF (ps)")
    print("     - Hold at SS / FF (ps)")
    print("     - Clock to output at SS / FF (ps)")
    for label, direction, *_ in GROUPS:
        ss, ff = rows["ss"][label], rows["ff"][label]
        if direction == "input":
            cells = [f"{figure(max(ss[key]))} / {figure(max(ff[key]))}" for key in ("setup", "hold")] + [""]
        else:
            cells = ["", "", " / ".join(f"{figure(min(row['output']))} to {figure(max(row['output']))}"
                                        for row in (ss, ff))]
        print(f"   * - {label}")
        for cell in cells:
            print(f"     - {cell}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
