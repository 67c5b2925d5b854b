import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_L"
CLOCKS = ("clk", "csr_clk")
RESETS = {"rst_n": ("clk", "reset"), "csr_rst_n": ("csr_clk", "csr_reset")}
SCAN = ("scan_en", "scan_in", "scan_out")


def read_lef_pins(path):
    pins = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
            elif words[:1] == ["DIRECTION"] and name:
                pins[name] = words[1].lower()
            elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
                del pins[name]
                name = None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return pins


def read_pin_order(path):
    order = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#") or line in ("west", "east south", "east north"):
                continue
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
            if match:
                name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                order += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            else:
                order.append(line)
    return order


def base(pin):
    return pin.split("[")[0]


def instance_name(kind, pin):
    return kind + "_" + re.sub(r"\W+", "_", pin).strip("_")


def main():
    lef_file, order_file, netlist_file = sys.argv[1:4]
    pins = read_lef_pins(lef_file)
    order = read_pin_order(order_file)
    if sorted(order) != sorted(pins):
        missing = sorted(set(pins) ^ set(order))
        sys.exit(f"pin order and LEF pins differ: {' '.join(missing[:8])}")

    # BUSES
    widths = {}
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
        else:
            widths.setdefault(pin, 0)

    def declare(kind, name):
        width = widths[name]
        return f"  {kind} [{width - 1}:0] {name};" if width else f"  {kind} {name};"

    # PORT REGISTERS
    # Launch registers of a domain form a shift chain in pin order, seeded by
    # a top port, so that each one sits between two near neighbours.
    cells = []
    previous = {"clk": "core_seed", "csr_clk": "csr_seed"}
    for pin in order:
        name = base(pin)
        if name in CLOCKS or name in RESETS or name in SCAN:
            continue
        clock = "csr_clk" if name.startswith("csr_") else "clk"
        if pins[pin] == "input":
            cells.append(f"  {FLOP} {instance_name('launch', pin)} (.CLK({clock}), .D({previous[clock]}), .QN({pin}));")
            previous[clock] = pin
        else:
            cells.append(f"  {FLOP} {instance_name('capture', pin)} (.CLK({clock}), .D({pin}), .QN());")
    for pin, (clock, port) in RESETS.items():
        cells.append(f"  {FLOP} {instance_name('release', pin)} (.CLK({clock}), .D({port}), .QN({pin}));")

    # NETLIST
    top_ports = ["clk", "csr_clk", "reset", "csr_reset", "core_seed", "csr_seed", "scan_en", "scan_in", "scan_out"]
    lines = ["module sre_top (" + ", ".join(top_ports) + ");"]
    for port in top_ports[:7]:
        lines.append(f"  input {port};")
    lines.append(declare("input", "scan_in"))
    lines.append(declare("output", "scan_out"))
    for name in widths:
        if name not in CLOCKS and name not in SCAN:
            lines.append(declare("wire", name))
    lines += cells
    connections = ", ".join(f".{name}({name})" for name in widths)
    lines.append(f"  sre u_sre ({connections});")
    lines.append("endmodule")
    with open(netlist_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    launch = sum(1 for cell in cells if " launch_" in cell)
    capture = sum(1 for cell in cells if " capture_" in cell)
    print(f"TOP NETLIST {len(pins)} block pins, {launch} launch and {capture} capture registers, "
          f"{len(RESETS)} reset registers")


if __name__ == "__main__":
    main()
