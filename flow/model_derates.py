#!/usr/bin/env python3
# usage: flow/model_derates.py MODEL MEASURES LATE_MODEL EARLY_MODEL
import re
import sys
from pathlib import Path

CHECK_ARCS = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
CLOCK_TREE_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*("[^"]*"|[^";{}()]*?)\s*;?\s*$')
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
QUOTED = re.compile(r'"([^"]*)"')


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: {text!r} is not a number")


# port -> check -> edge -> (derated, raw), None where no path was found
def read_measures(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["port", "check", "edge", "derated", "raw"]:
        stop(f"{path}: no header line")
    measures = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in {"setup", "hold", "late", "early", "load"} or fields[2] not in {"rise", "fall"}:
            stop(f"{path} line {count}: unparsed: {line}")
        port, check, edge, derated, raw = fields
        values = tuple(None if value == "none" else number(value, f"{path} line {count}") for value in (derated, raw))
        if None in values and values != (None, None):
            stop(f"{path} line {count}: {port} {check} {edge} has a path only with or only without derates")
        entry = measures.setdefault(port, {}).setdefault(check, {})
        if edge in entry:
            stop(f"{path} line {count}: {port} {check} {edge} twice")
        entry[edge] = values
    if not measures:
        stop(f"{path}: no ports")
    return measures


def measure(measures, port, check, edge):
    values = measures.get(port, {}).get(check, {}).get(edge)
    if values is None:
        stop(f"{port}: {check} {edge} not measured")
    if values[0] is None:
        stop(f"{port}: the model has a {check} {edge} arc, but no path was found")
    return values


# a one-axis table's value at a load, linear between its points and beyond its ends, as the timer reads it
def table_value(index, values, load, where):
    if index is None:
        if len(values) != 1:
            stop(f"{where}: {len(values)} values and no index")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        stop(f"{where}: {len(values)} values for {len(index)} index points")
    upper = next((position for position, point in enumerate(index) if point >= load), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


# every number of each quoted row
def row_values(line, where):
    rows = QUOTED.findall(line)
    if len(rows) != 1:
        stop(f"{where}: expected one row of values in {line.strip()}")
    return [number(item.strip(), where) for item in rows[0].split(",")]


# every number of each quoted row, changed
def change_values(line, change, where):
    def row(match):
        items = match.group(1).split(",")
        return '"' + ",".join(f"{change(number(item.strip(), where)):.5f}" for item in items) + '"'
    changed, rows = QUOTED.subn(row, line)
    if rows == 0:
        stop(f"{where}: no values in {line.strip()}")
    return changed


def main():
    if len(sys.argv) != 5:
        stop("usage: model_derates.py MODEL MEASURES LATE_MODEL EARLY_MODEL")
    model, measures_path, late_path, early_path = (Path(argument) for argument in sys.argv[1:])
    for path in (model, measures_path):
        if not path.is_file():
            stop(f"{path} is missing")
    measures = read_measures(measures_path)

    late = []
    early = []
    stack = []
    pins = {}
    buses = {}
    library = None
    bus = None
    pin = None
    arc = None
    table = None
    valued = False
    continued = False
    used = set()
    table_index = None
    anchors = []
    units = {}
    for count, line in enumerate(model.read_text().splitlines(), 1):
        where = f"{model.name} line {count}"
        late_line = early_line = line

        # table values
        # A clock-to-output table is first moved so that it gives the measured arrival at the output's load from
        # the constraints, with the pin capacitance that the model adds to it, and then scaled by the ratio of
        # the arrivals rather than moved by their difference, because the derate scales the output driver's
        # delay at every load, not only at the constraints' load.
        if continued or (table is not None and line.strip().startswith("values(")):
            if not continued and valued:
                stop(f"{where}: second values in table {table[1]} of {pin}")
            valued = True
            continued = line.rstrip().endswith("\\")
            kind, name, edge = table
            if kind == "check":
                derated, raw = measure(measures, pin, arc["check"], edge)
                late_line = early_line = change_values(line, lambda value: value + raw - derated, where)
                used.add((pin, arc["check"], edge))
            elif kind == "delay":
                derated_late, raw_late = measure(measures, pin, "late", edge)
                derated_early, _ = measure(measures, pin, "early", edge)
                _, load = measure(measures, pin, "load", edge)
                if raw_late <= 0:
                    stop(f"{where}: {pin} has a latest arrival of {raw_late} ps")
                if continued:
                    stop(f"{where}: clock-to-output table {table[1]} of {pin} has more than one row")
                if pins[pin].get("capacitance") is None:
                    stop(f"{where}: {pin} has no capacitance")
                shift = raw_late - table_value(table_index, row_values(line, where), load + pins[pin]["capacitance"], where)
                anchors.append((shift, f"{pin} {edge}"))
                late_line = change_values(line, lambda value: (value + shift) * derated_late / raw_late, where)
                early_line = change_values(line, lambda value: (value + shift) * derated_early / raw_late, where)
                used.update({(pin, "late", edge), (pin, "early", edge), (pin, "load", edge)})
            else:
                change_values(line, lambda value: value, where)
            late.append(late_line)
            early.append(early_line)
            continue

        group = GROUP.match(line)
        simple = SIMPLE.match(line)
        complex_attribute = COMPLEX.match(line)
        if group:
            name, argument = group.groups()
            stack.append(name)
            if name == "library" and len(stack) == 1:
                library = argument
                early_line = line.replace(f"({argument})", f"({argument}_early)", 1)
                if early_line == line:
                    stop(f"{where}: library name not read")
            elif name == "pin":
                pin = argument
                if pin in pins:
                    stop(f"{where}: pin {pin} twice")
                pins[pin] = {"direction": buses[bus] if bus else None, "arcs": []}
            elif name == "bus":
                bus = argument
                buses[bus] = None
            elif name == "timing":
                if pin is None or stack[-2] != "pin":
                    stop(f"{where}: timing group outside a pin")
                arc = {"type": None, "check": None}
                pins[pin]["arcs"].append(arc)
            elif arc is not None:
                valued = False
                table_index = None
                if arc["type"] is None:
                    stop(f"{where}: table {name} of {pin} before its timing_type")
                if arc["type"] in CHECK_ARCS and name in CONSTRAINT_TABLES:
                    table = ("check", name, CONSTRAINT_TABLES[name])
                elif arc["type"] == "rising_edge" and name in DELAY_TABLES:
                    table = ("delay", name, DELAY_TABLES[name])
                elif (arc["type"] == "rising_edge" and name in TRANSITION_TABLES
                      or arc["type"] in CLOCK_TREE_ARCS and name in DELAY_TABLES):
                    table = ("kept", name, None)
                else:
                    stop(f"{where}: table {name} of a {arc['type']} arc on {pin} is not known")
        elif CLOSE.match(line):
            if not stack:
                stop(f"{where}: closes a group that is not open")
            name = stack.pop()
            if table is not None:
                table = None
            elif name == "timing":
                arc = None
            elif name == "pin":
                pin = None
            elif name == "bus":
                bus = None
        elif complex_attribute:
            attribute, arguments = complex_attribute.groups()
            if table is not None and attribute not in {"index_1", "index_2", "index_3"}:
                stop(f"{where}: {attribute} in table {table[1]} of {pin}")
            if table is not None and table[0] == "delay":
                if attribute != "index_1":
                    stop(f"{where}: clock-to-output table {table[1]} of {pin} has more than one axis")
                table_index = row_values(line, where)
            if stack == ["library"] and attribute == "capacitive_load_unit":
                units["capacitance"] = arguments.replace(" ", "").lower()
        elif simple:
            attribute, value = simple.groups()
            value = value.strip('"')
            if arc is not None and attribute == "timing_type":
                if value not in CHECK_ARCS and value not in CLOCK_TREE_ARCS and value != "rising_edge":
                    stop(f"{where}: {pin} has a {value} arc, which has no correction")
                arc["type"] = value
                arc["check"] = CHECK_ARCS.get(value)
            elif stack and stack[-1] == "pin" and attribute == "direction":
                pins[pin]["direction"] = value
            elif stack and stack[-1] == "pin" and attribute == "capacitance":
                pins[pin]["capacitance"] = number(value, where)
            elif stack == ["library"] and attribute == "time_unit":
                units["time"] = value.lower()
            elif stack and stack[-1] == "bus" and attribute == "direction":
                buses[bus] = value
        elif line.strip():
            stop(f"{where}: unparsed: {line.strip()}")
        late.append(late_line)
        early.append(early_line)

    if stack or continued:
        stop(f"{model.name}: ends inside group {stack[-1] if stack else 'values'}")
    if library is None:
        stop(f"{model.name}: no library group")
    # the measures are in ps and fF
    if units != {"time": "1ps", "capacitance": "1,ff"}:
        stop(f"{model.name}: units {units}, expected a time unit of 1ps and a capacitive load unit of 1,ff")

    # every timed port has its arcs, and every arc its measure
    for pin, record in pins.items():
        types = {arc["type"] for arc in record["arcs"]}
        if types & {"setup_rising", "hold_rising"} and record["direction"] != "input":
            stop(f"{pin}: check arcs on a pin of direction {record['direction']}")
        if "rising_edge" in types and record["direction"] != "output":
            stop(f"{pin}: clock-to-output arc on a pin of direction {record['direction']}")
    for port, checks in sorted(measures.items()):
        if port not in pins:
            stop(f"port {port} is not a pin of {model.name}")
        for check, edges in checks.items():
            if check == "load":
                continue
            for edge, values in edges.items():
                if values[0] is not None and (port, check, edge) not in used:
                    stop(f"{port}: {check} {edge} is timed, but {model.name} has no arc for it")

    # largest corrections of each kind
    corrections = {}
    for port, check, edge in used:
        if check == "load":
            continue
        derated, raw = measures[port][check][edge]
        if check in {"setup", "hold"}:
            change = raw - derated
        else:
            change = derated - measures[port]["late"][edge][1]
        corrections.setdefault(check, []).append((change, f"{port} {edge}"))
    for check in ("setup", "hold", "late", "early"):
        found = sorted(corrections.get(check, []))
        if not found:
            stop(f"no {check} arc corrected")
        what = "check" if check in {"setup", "hold"} else "clock-to-output at the constraints' load"
        print(f"{check} {what}: {len(found)} tables, {found[0][0]:+.1f} ({found[0][1]}) to "
              f"{found[-1][0]:+.1f} ps ({found[-1][1]})")

    anchors.sort()
    if not anchors:
        stop("no clock-to-output table set to its arrival")
    print(f"clock-to-output set to the arrival at the load: {len(anchors)} tables, {anchors[0][0]:+.1f} "
          f"({anchors[0][1]}) to {anchors[-1][0]:+.1f} ps ({anchors[-1][1]})")

    late_path.write_text("\n".join(late) + "\n")
    early_path.write_text("\n".join(early) + "\n")
    print(f"model_derates: {late_path.name} ({library}) and {early_path.name} ({library}_early) written")


main()
