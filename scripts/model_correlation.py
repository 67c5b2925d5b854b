#!/usr/bin/env python3
"""Compares the delivered timing models with the block timed flat.

usage: model_correlation.py VIEWS ARCS MODES CORNERS

ARCS holds flat_MODE_CORNER.arcs (the delivered netlist, SPEF and SDC) and
model_MODE_CORNER.arcs (the delivered model in a wrapper), both written by
flow/stages/views_arcs.tcl. The full table goes to ARCS/correlation.txt.
"""
import re
import sys
from pathlib import Path

TOLERANCE_PS = 0.5
DESIGN = "sre"

# A model is pessimistic where its setup, hold, late arrival or latest
# insertion is larger than flat, and its early arrival or earliest insertion
# smaller.
EARLY_KINDS = {"early", "insertion_min"}

GROUPS = [
    ("sample port", {"s_valid", "s_first", "s_data", "s_ready"}),
    ("result bus", {"res_valid", "res_last", "res_data", "res_ready"}),
    ("register port in", {"csr_req", "csr_we", "csr_addr", "csr_wdata"}),
    ("register port out", {"csr_ack", "csr_rdata"}),
    ("scan in", {"scan_in"}),
    ("scan out", {"scan_out"}),
    ("reset", {"rst_n", "csr_rst_n"}),
    ("clock tree", {"clk", "csr_clk"}),
]

# Ports that carry no arc, by mode. Bit 31 of the read data and bit 61 of a
# result beat are constant and the top byte of a write is never read, in
# either mode, and scan_en is held by case analysis in both.
CONSTANT = {"res_data[61]", "csr_rdata[31]", "scan_en"} | {f"csr_wdata[{bit}]" for bit in range(24, 32)}
NO_ARC = {"func": CONSTANT, "shift": CONSTANT}


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, members in GROUPS:
        if base in members:
            return name
    return "other"


def read_arcs(path, problems):
    arcs = {}
    if not path.is_file():
        problems.append(f"{path.name} is missing")
        return arcs
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            port, clock, kind, edge, value = fields
            arcs[(port, clock, kind, edge)] = float(value)
        except ValueError:
            problems.append(f"{path.name}:{number}: unreadable line {line!r}")
    if not arcs:
        problems.append(f"{path.name} holds no arc")
    return arcs


def netlist_ports(path, problems):
    ports = []
    if not path.is_file():
        problems.append(f"{path} is missing")
        return ports
    in_header = False
    for line in path.read_text().splitlines():
        if re.match(rf"^module {DESIGN}\b", line):
            in_header = True
            continue
        if not in_header:
            continue
        match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        elif re.match(r"^\s*(wire|endmodule)\b", line):
            break
    if not ports:
        problems.append(f"{path} declares no port")
    return ports


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    views, arcs_dir = Path(sys.argv[1]), Path(sys.argv[2])
    modes, corners = sys.argv[3].split(), sys.argv[4].split()
    problems = []
    ports = netlist_ports(views / f"{DESIGN}.v", problems)
    table = []
    summary = {}
    for mode in modes:
        for corner in corners:
            flat = read_arcs(arcs_dir / f"flat_{mode}_{corner}.arcs", problems)
            model = read_arcs(arcs_dir / f"model_{mode}_{corner}.arcs", problems)
            if not flat or not model:
                continue

            # ARCS MISSING
            for key in sorted(set(flat) - set(model)):
                problems.append(f"{mode} {corner}: {' '.join(key)} has no arc in the model")
            for key in sorted(set(model) - set(flat)):
                problems.append(f"{mode} {corner}: model arc {' '.join(key)} has no flat counterpart")
            timed = {key[0] for key in flat}
            for port in ports:
                if port not in timed and port not in NO_ARC[mode] and port not in ("clk", "csr_clk"):
                    problems.append(f"{mode} {corner}: port {port} has no arc")
                if port in timed and port in NO_ARC[mode]:
                    problems.append(f"{mode} {corner}: port {port} is listed without arc but has one")

            # DIFFERENCES
            for key in sorted(set(flat) & set(model)):
                port, clock, kind, edge = key
                pessimism = model[key] - flat[key]
                if kind in EARLY_KINDS:
                    pessimism = -pessimism
                table.append((mode, corner, group_of(port), port, clock, kind, edge, flat[key], model[key], pessimism))
                if pessimism < -TOLERANCE_PS:
                    problems.append(f"{mode} {corner}: {port} {kind} {edge} on {clock} is {-pessimism:.1f} ps optimistic "
                                    f"(flat {flat[key]:.1f}, model {model[key]:.1f})")
                entry = summary.setdefault((mode, corner, group_of(port), kind), [None, None, 0])
                if entry[0] is None or pessimism < entry[0][-1]:
                    entry[0] = table[-1]
                if entry[1] is None or pessimism > entry[1][-1]:
                    entry[1] = table[-1]
                entry[2] += 1

    # FULL TABLE
    arcs_dir.mkdir(parents=True, exist_ok=True)
    with open(arcs_dir / "correlation.txt", "w") as stream:
        stream.write(f"{'mode':<6}{'corner':<7}{'group':<19}{'port':<16}{'clock':<9}{'kind':<14}{'edge':<5}"
                     f"{'flat':>10}{'model':>10}{'pessimism':>11}\n")
        for row in table:
            stream.write(f"{row[0]:<6}{row[1]:<7}{row[2]:<19}{row[3]:<16}{row[4]:<9}{row[5]:<14}{row[6]:<5}"
                         f"{row[7]:10.2f}{row[8]:10.2f}{row[9]:11.2f}\n")

    # SUMMARY
    # Per group and kind, the arc nearest to optimism and the most pessimistic.
    print("Model against flat timing, ps. Pessimism is how far the model is on the safe side;")
    print(f"an arc fails below -{TOLERANCE_PS} ps. Full table: {arcs_dir / 'correlation.txt'}")
    print(f"{'mode':<6}{'corner':<7}{'group':<19}{'kind':<14}{'arcs':>5}  {'least pessimistic arc':<28}"
          f"{'flat':>9}{'model':>9}{'pess.':>8}{'most':>8}")
    for (mode, corner, group, kind), (least, most, count) in sorted(summary.items()):
        print(f"{mode:<6}{corner:<7}{group:<19}{kind:<14}{count:5d}  {least[3] + ' ' + least[6]:<28}"
              f"{least[7]:9.1f}{least[8]:9.1f}{least[9]:8.1f}{most[9]:8.1f}")
    print()
    for problem in problems[:40]:
        print(f"FAIL  {problem}")
    if len(problems) > 40:
        print(f"FAIL  ... {len(problems) - 40} more")
    if problems:
        print(f"MODEL CORRELATION FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"MODEL CORRELATION PASS: {len(table)} arcs, none more than {TOLERANCE_PS} ps optimistic")


if __name__ == "__main__":
    main()
