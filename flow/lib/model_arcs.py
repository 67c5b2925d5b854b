#!/usr/bin/env python3
"""Moves a nominal timing model's arcs onto the block's flat timing.

usage: model_arcs.py NOMINAL FLAT MODEL LATE EARLY REPORT [MARGIN_PS]

FLAT and MODEL hold the port arcs of the block timed flat with its SDC and of
the nominal model read in a wrapper (flow/lib/port_arcs.tcl). Each arc's
tables move by the difference at the SDC's driving cell and load, plus the
margin towards the pessimistic side. The two models differ only in their
clock-to-output arcs, late in LATE and early in EARLY. OpenSTA keeps only the
first of two arcs between the same pins, so one file cannot carry both.
"""
import os
import re
import sys

LATE_KINDS = {"setup", "late", "insertion_max"}
TIMING_KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "late",
    "max_clock_tree_path": "insertion_max",
    "min_clock_tree_path": "insertion_min",
}
TABLE_EDGES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}


def read_arcs(path):
    arcs = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unreadable arc line: {line.strip()}")
            port, clock, kind, edge, value = fields
            arcs[(port, clock, kind, edge)] = float(value)
    return arcs


def group_lines(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index + 1
    sys.exit("unbalanced braces in the model")


def moved(group, port, kind, shifts, used):
    related = port
    out = []
    table = None
    for line in group:
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) in (*TABLE_EDGES, "rise_transition", "fall_transition"):
            table = match.group(1)
        values = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
        if values and table in TABLE_EDGES:
            key = (port, related, kind, TABLE_EDGES[table])
            if key not in shifts:
                sys.exit(f"model arc {' '.join(key)} has no flat or no nominal figure")
            used.add(key)
            numbers = [float(value) + shifts[key] for value in values.group(2).split(",")]
            line = values.group(1) + ",".join(f"{value:.5f}" for value in numbers) + values.group(3)
        out.append(line)
    return out


def main():
    if len(sys.argv) not in (7, 8):
        sys.exit(__doc__)
    nominal, flat_path, model_path, late_path, early_path, report = sys.argv[1:7]
    margin = float(sys.argv[7]) if len(sys.argv) == 8 else 1.0
    flat = read_arcs(flat_path)
    model = read_arcs(model_path)

    # SHIFTS
    # Late arcs move up and early arcs down by the margin.
    shifts = {}
    rows = []
    for key in sorted(flat):
        if key not in model:
            sys.exit(f"flat arc {' '.join(key)} is missing from the nominal model")
        sign = 1.0 if key[2] in LATE_KINDS or key[2] == "hold" else -1.0
        shifts[key] = flat[key] - model[key] + sign * margin
        rows.append((key, flat[key], model[key], shifts[key]))
    for key in model:
        if key not in flat:
            sys.exit(f"nominal model arc {' '.join(key)} has no flat figure")

    # LIBRARIES
    with open(nominal) as stream:
        lines = stream.read().split("\n")
    late = []
    early = []
    used = set()
    port = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            port = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            end = group_lines(lines, index)
            group = lines[index:end]
            kind_match = re.search(r"timing_type\s*:\s*(\w+)", "\n".join(group))
            if not kind_match or kind_match.group(1) not in TIMING_KINDS:
                sys.exit(f"pin {port}: timing type {kind_match.group(1) if kind_match else 'none'} is not handled")
            kind = TIMING_KINDS[kind_match.group(1)]
            late += moved(group, port, kind, shifts, used)
            early += moved(group, port, "early" if kind == "late" else kind, shifts, used)
            index = end
            continue
        match = re.match(r'(\s*library\s*\()([^)]*)(\).*)', line)
        if match:
            late.append(line)
            early.append(match.group(1) + match.group(2) + "_early" + match.group(3))
            index += 1
            continue
        match = re.match(r'(\s*comment\s*:\s*)"[^"]*"(;.*)', line)
        if match:
            line = match.group(1) + '"arcs moved onto flat timing with the SDC\'s derates and uncertainty"' + match.group(2)
        late.append(line)
        early.append(line)
        index += 1
    unused = sorted(set(shifts) - used)
    if unused:
        sys.exit(f"{len(unused)} flat arcs found no arc in the model, first {' '.join(unused[0])}")
    for path, text in ((late_path, late), (early_path, early)):
        with open(path + ".tmp", "w") as stream:
            stream.write("\n".join(text))

    # REPORT
    with open(report, "w") as stream:
        stream.write(f"{'port':<20} {'clock':<8} {'kind':<14} {'edge':<5} {'flat':>10} {'nominal':>10} {'shift':>9}\n")
        for (port_name, clock, kind, edge), flat_value, model_value, shift in rows:
            stream.write(f"{port_name:<20} {clock:<8} {kind:<14} {edge:<5} {flat_value:10.3f} {model_value:10.3f} {shift:9.3f}\n")
    for path in (late_path, early_path):
        os.replace(path + ".tmp", path)
    print(f"{len(rows)} arcs moved by {min(shifts.values()):.1f} to {max(shifts.values()):.1f} ps into {late_path} and {early_path}")


if __name__ == "__main__":
    main()
