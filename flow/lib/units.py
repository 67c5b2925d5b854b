import collections
import os
import re

import odb

# Each standard cell is given the unit it serves. Registers keep their RTL
# path, or the name of the net that they drive at a module output, and are
# assigned by name from the port connections of the top-level RTL. Every other
# cell takes the majority unit of the registers and output ports that it
# drives, found by a walk back from them over the signal nets, and failing
# that the majority of its drivers. A buffer without a 75% majority is counted
# as shared, and every cell that drives a clock net is the clock tree.

# UNITS
REGISTER_NAMES = {
    "Ingress": ["u_ingress", "u_capture_x.write_data", "u_capture_x.write_address",
                "u_capture_x.write_enable", "u_capture_y.write_data", "u_capture_y.write_address",
                "u_capture_y.write_enable", "capture_done", "ingress_ready", "write_enable",
                "write_address", "write_data"],
    "Lag unit": ["u_lag", "read_data_x", "read_data_y", "read_enable", "read_address", "read_load",
                 "lag_data", "lag_valid", "lag_first", "lag_last", "early_valid", "early_first"],
    "Power units": ["g_power", "power_word", "stored_word"],
    "Peak tracker": ["u_peak", "peak_done", "peak_address", "peak_frequency", "peak_power",
                     "peak_lag_power", "peak_busy"],
    "Controller": ["u_ctrl", "start_ack", "abort_ack", "done_req", "busy", "lags", "shift",
                   "capture_open", "capture_close", "pass_start", "pass_stop", "frequency_load",
                   "frequency_word", "readout_busy", "power_select", "power_accumulate",
                   "spectrum_enable", "spectrum_write", "spectrum_address", "spectrum_read_load",
                   "bin_consider", "bin_restart", "bin_finish", "bin_address", "bin_frequency",
                   "message_start", "hold_load", "coarse_index", "zoom1_index"],
    "Result port": ["u_result", "hold_freq", "hold_coarse", "hold_zoom1", "hold_zoom2", "hold_power",
                    "hold_lag_power", "res_data", "res_last", "message_busy"],
    "Register port": ["u_csr", "csr_ack_reg", "csr_rdata", "start_req", "abort_req", "done_ack",
                      "snap_f_start", "snap_f_step", "snap_bins", "snap_records", "snap_lags",
                      "snap_shift"],
    "Crossings": ["u_cdc", "u_core_reset_sync", "u_csr_reset_sync", "start_req_core",
                  "abort_req_core", "done_ack_core", "start_ack_csr", "abort_ack_csr", "busy_csr",
                  "core_reset_csr", "done_req_csr"],
}

PORT_UNITS = [
    (r"^(s_valid|s_first|s_data|s_ready)$", "Ingress"),
    (r"^res_", "Result port"),
    (r"^csr_(req|we|addr|wdata|ack|rdata)$", "Register port"),
    (r"^(rst_n|csr_rst_n)$", "Crossings"),
]

# Flattening names a module's output register after the input net of the
# module that reads it when that net lies inside one instance.
INPUT_NAMES = [
    (r"^g_engine\[\d+\]\.u_engine\.(lag_data|lag_valid|lag_first|early_valid|early_first)\b", "Lag unit"),
    (r"^g_engine\[\d+\]\.u_engine\.(frequency_load|frequency_word)\b", "Controller"),
    (r"^g_power\[\d+\]\.u_power\.(select|accumulate)\b", "Controller"),
]

ENGINE_BITS = 112    # four lags of 28 bits in each engine_accumulator word
SHARE = 0.75         # majority a buffer needs to join a unit

CLOCK_TREE = "Clock tree"
SHARED = "Shared buffers"
UNASSIGNED = "Unassigned"
PHYSICAL = {"CORE_WELLTAP": "Taps", "ENDCAP": "Taps", "CORE_TIEHIGH": "Tie cells",
            "CORE_TIELOW": "Tie cells", "CORE_SPACER": "Fill"}

HOLD = re.compile(r"^(hold\d+|reset_hold_.*)$")
REPAIR = re.compile(r"^(input|output|place|load_slew|wire|rebuffer|split|clone|max_cap|max_length|fanout)\d+$")

_register_rules = [(re.compile(r"^" + re.escape(prefix) + r"(\.|\[|\$)"), unit)
                   for unit, prefixes in REGISTER_NAMES.items() for prefix in prefixes]
_input_rules = [(re.compile(pattern), unit) for pattern, unit in INPUT_NAMES]
_port_rules = [(re.compile(pattern), unit) for pattern, unit in PORT_UNITS]


def register_unit(name, engines):
    name = name.replace("\\", "")
    for rule, unit in _input_rules:
        if rule.match(name):
            return unit
    match = re.match(r"^g_engine\[(\d+)\]\.", name)
    if match:
        return f"Engine {match.group(1)}"

    # The unpacked engine_accumulator array runs from 0 to E - 1, so its
    # flattened bits hold engine 0 at the top.
    match = re.match(r"^engine_accumulator_[iq]\[(\d+)\]", name)
    if match:
        return f"Engine {engines - 1 - int(match.group(1)) // ENGINE_BITS}"
    for rule, unit in _register_rules:
        if rule.match(name):
            return unit
    return None


def port_unit(name):
    for rule, unit in _port_rules:
        if rule.match(name):
            return unit
    return None


def unit_order(unit):
    order = list(REGISTER_NAMES) + [CLOCK_TREE, SHARED, UNASSIGNED]
    if unit.startswith("Engine "):
        return (order.index("Power units") - 0.5, int(unit.split()[1]))
    return (order.index(unit), 0)


class Cell:
    __slots__ = ("inst", "kind", "unit", "area", "sinks", "drivers", "votes")

    def __init__(self, inst, kind, unit, area):
        self.inst = inst
        self.kind = kind    # register, logic, hold, repair, clock, macro or physical
        self.unit = unit
        self.area = area
        self.sinks = set()
        self.drivers = set()
        self.votes = None


def add_votes(total, votes):
    for unit, share in votes.items():
        total[unit] += share


def normalized(total):
    size = sum(total.values())
    if size == 0:
        return {}
    return {unit: share / size for unit, share in total.items()}


def classify(block):
    scale = block.getDbUnitsPerMicron()
    cells = {}
    unknown = []
    engines = set()
    for inst in block.getInsts():
        match = re.match(r"^g_engine\\?\[(\d+)", inst.getName())
        if match:
            engines.add(match.group(1))

    # CELL KINDS
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        kind = None
        unit = None
        if master.isBlock():
            kind = "macro"
        elif master.getType() in PHYSICAL:
            kind = "physical"
            unit = PHYSICAL[master.getType()]
        elif any(iterm.isOutputSignal() and iterm.getNet() is not None
                 and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms()):
            kind = "clock"
            unit = CLOCK_TREE
        elif master.isSequential():
            kind = "register"
            unit = register_unit(inst.getName(), len(engines))
            if unit is None:
                unknown.append(inst.getName())
        elif HOLD.match(inst.getName()):
            kind = "hold"
        elif REPAIR.match(inst.getName()):
            kind = "repair"
        else:
            kind = "logic"
        cells[inst.getId()] = Cell(inst, kind, unit, area)
    if unknown:
        raise RuntimeError(f"{len(unknown)} registers of no known unit, first {unknown[:5]}")

    # CONNECTIONS
    # Port votes are kept under negative keys, one per unit.
    port_keys = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        drivers = []
        loads = []
        for iterm in net.getITerms():
            cell = cells[iterm.getInst().getId()]
            if cell.kind in ("physical", "clock"):
                continue
            if iterm.isOutputSignal():
                drivers.append(cell)
            elif iterm.isInputSignal():
                loads.append(cell)
        for bterm in net.getBTerms():
            unit = port_unit(bterm.getName())
            if unit is None:
                continue
            key = port_keys.setdefault(unit, -1 - len(port_keys))
            if bterm.getIoType() == "OUTPUT":
                for driver in drivers:
                    driver.sinks.add(key)
            else:
                for load in loads:
                    load.drivers.add(key)
        for driver in drivers:
            for load in loads:
                if load is not driver:
                    driver.sinks.add(load.inst.getId())
                    load.drivers.add(driver.inst.getId())
    port_votes = {key: {unit: 1.0} for unit, key in port_keys.items()}

    def votes_of(key):
        if key < 0:
            return port_votes[key]
        cell = cells[key]
        if cell.kind == "register":
            return {cell.unit: 1.0}
        return cell.votes or {}

    free = [cell for cell in cells.values() if cell.kind in ("logic", "hold", "repair")]

    # BACKWARD WALK FROM REGISTERS
    pending = {}
    for cell in free:
        pending[cell.inst.getId()] = sum(1 for key in cell.sinks
                                         if key >= 0 and cells[key].kind in ("logic", "hold", "repair"))
    queue = collections.deque(cell for cell in free if pending[cell.inst.getId()] == 0)
    while queue:
        cell = queue.popleft()
        total = collections.Counter()
        for key in cell.sinks:
            add_votes(total, votes_of(key))
        cell.votes = normalized(total)
        for key in cell.drivers:
            if key >= 0 and key in pending:
                pending[key] -= 1
                if pending[key] == 0:
                    queue.append(cells[key])

    # FORWARD WALK FOR THE REST
    for _ in range(50):
        changed = False
        for cell in free:
            if cell.votes:
                continue
            total = collections.Counter()
            for key in cell.drivers:
                add_votes(total, votes_of(key))
            if total:
                cell.votes = normalized(total)
                changed = True
        if not changed:
            break

    # UNITS OF FREE CELLS
    for cell in free:
        if not cell.votes:
            cell.unit = UNASSIGNED
            continue
        unit, share = max(cell.votes.items(), key=lambda item: (item[1], item[0]))
        if cell.kind in ("hold", "repair") and share < SHARE:
            unit = SHARED
        cell.unit = unit
    return cells


def unit_table(cells):
    rows = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        if cell.kind == "macro":
            continue
        row = rows[cell.unit]
        row["cells"] += 1
        row["area"] += cell.area
        row[cell.kind] += 1
    physical = set(PHYSICAL.values())
    standard = sorted((unit for unit in rows if unit not in physical), key=unit_order)
    cell_total = sum(rows[unit]["cells"] for unit in standard)
    area_total = sum(rows[unit]["area"] for unit in standard)

    lines = [f"{'Unit':<16} {'Registers':>9} {'Logic':>7} {'Hold':>6} {'Repair':>6} {'Cells':>7} "
             f"{'Area um2':>9} {'Area %':>6}"]
    for unit in standard:
        row = rows[unit]
        lines.append(f"{unit:<16} {row['register']:>9} {row['logic']:>7} {row['hold']:>6} {row['repair']:>6} "
                     f"{row['cells']:>7} {row['area']:>9.1f} {100 * row['area'] / area_total:>6.1f}")
    lines.append(f"{'Standard cells':<16} {'':>9} {'':>7} {'':>6} {'':>6} {cell_total:>7} {area_total:>9.1f} "
                 f"{100.0:>6.1f}")
    for unit in ("Tie cells", "Taps", "Fill"):
        row = rows.get(unit, collections.Counter())
        lines.append(f"{unit:<16} {'':>9} {'':>7} {'':>6} {'':>6} {row['cells']:>7} {row['area']:>9.1f}")
    return "\n".join(lines) + "\n"


def report(cells):
    table = unit_table(cells)
    print(table, end="")
    if os.environ.get("UNIT_TABLE"):
        with open(os.environ["UNIT_TABLE"], "w") as stream:
            stream.write(table)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


if __name__ == "__main__":
    report(classify(read_block(os.environ["DB"])))
