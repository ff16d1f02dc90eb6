#!/usr/bin/env python3
# ------------------------------------------------------------
# power_units.py   sign-off power by class, unit and cell type
# ------------------------------------------------------------
"""Break one level's sign-off power down by class, unit and cell type.

Every instance of instances.tsv is given to exactly one unit:

  1. Registers and macros by their name, through the level's unit table
     (first matching pattern).
  2. Clock network: every buffer, inverter, delay cell and clock gate
     reached from a clock port (one with a period_<port>_ns figure in
     report.json) through buffers, inverters and the clock pins of clock
     gates goes to the clock tree.
  3. Every other cell by connectivity: the unit that most registers of
     its fan-out cone belong to, the cone ending at the first registers,
     macros, clock-network cells and ports. With no register there, the
     registers of its fan-in cone decide the same way. Ties go to the unit
     listed first. A cell whose two cones reach only ports and macro pins
     is a feed-through, and a cell with no connection at all is other.

Where the netlist kept a unit's path in a combinational cell's name, the
name is compared with the connectivity result and the agreement reported.

A register's clock-pin power is estimated as the internal power that the
run gives a register of the same master and clock root (port or clock
gate) whose output never toggled, their median; with fewer than three such
registers, the least internal power of the group. The clock tree's power
is shared among the clock sinks below each buffer.

The script stops with exit 1 on a missing or unparsed input, an instance
that the DEF and instances.tsv do not both hold, a cell missing from the
Liberty, sums that do not match report.json, or units that do not add up
to the total of instances.tsv.
"""

import argparse
import csv
import hashlib
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

NAME = "power_units"

# ------------------------------------------------------------
# Unit tables
# ------------------------------------------------------------

CLOCK_TREE = "clock tree"
FEED_THROUGH = "feed-through"
OTHER = "other"

UNITS = {
    "rdc_pair": [
        ("FIR",                r"^u_trk\d\.u_fir\."),
        ("interpolator",       r"^u_trk\d\.u_interp\."),
        ("timing loop",        r"^u_trk\d\.u_timing\."),
        ("gain loop",          r"^u_trk\d\.u_gain\."),
        ("Viterbi",            r"^u_trk\d\.u_viterbi\."),
        ("asperity detector",  r"^u_trk\d\.u_asperity\."),
        ("packer",             r"^u_trk\d\.u_packer\."),
        ("sample and mark",    r"^u_trk\d\.[^.]+$"),
        ("ring station",       r"^u_station\."),
        ("loaders",            r"^u_trk\d_loader\."),
        ("word outputs",       r"^(word_q|word_valid_q|taken_q|quiesce_done_q)\b|^u_quiesce_sync\."),
    ],
    "holbeach_rdc": [
        ("buffer write sides", r"^u_buffer\d\.u_wr\."),
        ("buffer read sides",  r"^u_buffer\d\.u_rd\."),
        ("formatter port",     r"^u_fmt_port\."),
        ("bus ranks",          r"^u_wbus_rank\d_c\d\."),
        ("ring controller",    r"^u_ring_ctrl\."),
        ("stop controller",    r"^u_stop_ctrl\."),
        ("reset controller",   r"^u_reset_ctrl\."),
        ("SRAMs",              r"^u_buffer\d\.u_ram\."),
        ("partitions",         r"^u_pair\d$"),
    ],
}

# Register groups that the low-power measures act on
GROUPS = {
    "rdc_pair": [
        ("asperity residual line",  r"^u_trk\d\.u_asperity\.y_line\["),
        ("asperity decision line",  r"^u_trk\d\.u_asperity\.bit_line\["),
        ("held settings, station",  r"^u_station\.gen_track\[\d\]\.(gen_coef\[\d+\]\.gen_used\.coef_q|kp_q|ki_q|gain_step_q|ta_thresh_q)\["),
        ("active settings, loaders", r"^u_trk\d_loader\.cfg_"),
        ("active settings, units",  r"^u_trk\d\.u_(fir\.coef_active|timing\.k[pi]_active|gain\.step_active|asperity\.thresh_active)\["),
        ("status and mark words",   r"^u_trk\d_loader\.status_|^u_trk\d\.u_packer\.mark_|^u_trk\d\.marked_sample\[|^u_station\.gen_track\[\d\]\.load_"),
        ("word and mark counters",  r"^u_trk\d\.u_packer\.word_index\[|^u_trk\d\.u_asperity\.(mark|start)_count\["),
    ],
    "holbeach_rdc": [
        ("stop timers",             r"^u_stop_ctrl\.gen_pair\[\d\]\.timer_q\["),
        ("discard counts",          r"^u_stop_ctrl\.gen_pair\[\d\]\.discard_q\[|^u_ring_ctrl\.gen_discard\[\d\]\.value_q\["),
        ("bus ranks",               r"^u_wbus_rank\d_c\d\.q\["),
        ("skid buffer",             r"^u_fmt_port\.skid_q\["),
        ("SRAM write data and address", r"^u_buffer\d\.u_wr\.ram_(data|addr)_q\["),
        ("SRAM read capture",       r"^u_buffer\d\.u_rd\.capture_q\["),
        ("pointer synchronizers",   r"^u_buffer\d\.u_(wr\.u_rd|rd\.u_wr)_ptr_sync\."),
    ],
}

# Cells that the layout flow adds, by the names it gives them
ORIGINS = [
    ("clock tree",                 r"^(clkbuf_|clkload|u_pair\d_clock_align|u_buffer\d_read_clock|clk_ring_delay_)"),
    ("port buffers",               r"^(input|output)\d+$"),
    ("planned repeaters",          r"^(word|wbus)_repeater\d+$"),
    ("repair buffers and gates",   r"^(rebuffer|split|fanout|max_length|load_slew|remap|wire)\d+$"),
    ("hold and capture delay",     r"^(hold|delay)\d+$"),
    ("diodes, fillers and taps",   r"^(ANTENNA_|partition_antenna_|FILLER_|TAP_|PHY_)"),
    ("spare cells",                r"^spare_"),
]

FAMILIES = ["scan flip-flops", "flip-flops", "clock gates", "clock buffers and inverters",
            "logic", "buffers", "delay cells", "port buffers", "ties, diodes and fillers",
            "SRAMs", "partitions"]


def fail(message):
    sys.exit(f"{NAME}: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_WORD = re.compile(r"\s*([A-Za-z_][\w.\-]*)\s*")


def liberty_close(text, position):
    depth = 0
    while position < len(text):
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1)
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ValueError("unclosed parenthesis")


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    length = len(text)
    try:
        while True:
            while position < length and text[position] in " \t\r\n;":
                position += 1
            if position >= length:
                break
            if text[position] == "}":
                stack.pop()
                position += 1
                continue
            match = LIBERTY_WORD.match(text, position)
            if not match:
                raise ValueError(f"unexpected text {text[position:position + 30]!r}")
            word = match.group(1)
            position = match.end()
            if text[position] == ":":
                end = position + 1
                while text[end] in " \t":
                    end += 1
                if text[end] == '"':
                    end = text.index('"', end + 1) + 1
                    value = text[position + 1:end].strip()
                else:
                    stop = min(index for index in (text.find(";", end), text.find("\n", end)) if index >= 0)
                    value = text[end:stop].strip()
                    end = stop
                stack[-1].attributes[word] = value.strip('"')
                position = end
            elif text[position] == "(":
                close = liberty_close(text, position)
                args = text[position + 1:close].strip().strip('"')
                position = close + 1
                while position < length and text[position] in " \t\r\n":
                    position += 1
                if position < length and text[position] == "{":
                    group = Group(word, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position += 1
                else:
                    stack[-1].attributes.setdefault(word, args)
            else:
                raise ValueError(f"no ':' or '(' after {word}")
    except (ValueError, IndexError) as error:
        fail(f"cannot parse {path} near offset {position}: {error}")
    if len(stack) != 1:
        fail(f"cannot parse {path}: {len(stack) - 1} groups left open")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.capacitance = {}
        self.clock_pins = set()
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.scan = False
        self.clock_gate = False
        self.gate_clock_pin = None
        self.macro = False
        self.memory = False

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.pins.get(pin.split("[")[0])

    @property
    def buffer_kind(self):
        # one input and one output, Q = A or Q = !A
        if self.sequential or self.clock_gate or self.macro:
            return None
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        pin = self.inputs[0]
        if function in (pin, f"({pin})"):
            return "buffer"
        if function in (f"!{pin}", f"({pin})'", f"{pin}'", f"!({pin})"):
            return "inverter"
        return None

    @property
    def constant(self):
        return not self.inputs and self.outputs and all(
            self.functions.get(pin, "").strip() in ("0", "1") for pin in self.outputs)


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        root = parse_liberty(path)
        libraries = root.find("library")
        if not libraries:
            fail(f"no library group in {path}")
        library = libraries[0]
        if voltage is None and "nom_voltage" in library.attributes:
            voltage = float(library.attributes["nom_voltage"])
        for group in library.find("cell"):
            cell = Cell(group.args)
            cell.sequential = bool(group.find("ff") or group.find("latch"))
            cell.scan = bool(group.find("test_cell"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
            cell.macro = group.attributes.get("is_macro_cell") == "true" or bool(group.find("memory"))
            cell.memory = bool(group.find("memory"))
            pins = group.find("pin") + [pin for bus in group.find("bus") for pin in [bus] + bus.find("pin")]
            for pin in pins:
                direction = pin.attributes.get("direction")
                if not direction:
                    continue
                cell.pins[pin.args] = direction
                if pin.kind == "pin" and "[" not in pin.args or pin.kind == "bus":
                    (cell.outputs if direction == "output" else cell.inputs).append(pin.args)
                if pin.attributes.get("clock") == "true":
                    cell.clock_pins.add(pin.args)
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    cell.gate_clock_pin = pin.args
                if "function" in pin.attributes:
                    cell.functions[pin.args] = pin.attributes["function"]
                if "capacitance" in pin.attributes:
                    cell.capacitance[pin.args] = float(pin.attributes["capacitance"])
            cells[cell.name] = cell
    return cells, voltage


# ------------------------------------------------------------
# DEF
# ------------------------------------------------------------

def def_name(text):
    return text.replace("\\", "")


def section(text, keyword, path):
    start = re.search(rf"^{keyword} \d+ ;", text, re.M)
    end = re.search(rf"^END {keyword}\b", text, re.M)
    if not start or not end:
        fail(f"no {keyword} section in {path}")
    return text[start.end():end.start()]


def read_def(path):
    text = read_text(path)
    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            fail(f"unparsed component in {path}: {statement.strip()[:80]}")
        components[def_name(match.group(1))] = match.group(2)

    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            fail(f"unparsed pin in {path}: {statement.strip()[:80]}")
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if not direction:
            fail(f"pin {match.group(1)} has no direction in {path}")
        ports[def_name(match.group(1))] = direction.group(1).lower()

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        if not statement.strip():
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            fail(f"unparsed net in {path}: {statement.strip()[:80]}")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        nets[def_name(match.group(1))] = [(def_name(instance), def_name(pin)) for instance, pin in connections]
    return components, ports, nets


# ------------------------------------------------------------
# Sign-off power files
# ------------------------------------------------------------

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    rows = {}
    text = read_text(path)
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path} does not end with a line break (cut short?)")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"unparsed line {number} of {path}: {line[:80]!r}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"unparsed number on line {number} of {path}: {line[:80]!r}")
        # the power tool sums in single precision
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
            fail(f"line {number} of {path}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            fail(f"instance {fields[0]} twice in {path}")
        rows[fields[0]] = (fields[1], values)
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "workload_ns", "workload_energy_nj"]
    missing = [key for key in needed if key not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return report


# ------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------

def cones(nodes, neighbours, endpoint):
    """Union of endpoint bits over each node's cone, memoized.

    endpoint(node) gives a bit mask for a cone end, or None where the cone
    goes on through the node."""
    memo = {}
    loops = 0
    for root in nodes:
        if root in memo:
            continue
        memo[root] = None
        value = {root: 0}
        stack = [(root, iter(neighbours(root)))]
        while stack:
            node, pending = stack[-1]
            descended = False
            for other in pending:
                bits = endpoint(other)
                if bits is not None:
                    value[node] |= bits
                    continue
                if other not in memo:
                    memo[other] = None
                    value[other] = 0
                    stack.append((other, iter(neighbours(other))))
                    descended = True
                    break
                if memo[other] is None:
                    loops += 1
                else:
                    value[node] |= memo[other]
            if not descended:
                stack.pop()
                memo[node] = value.pop(node)
                if stack:
                    value[stack[-1][0]] |= memo[node]
    return memo, loops


def majority(bits, masks, order):
    best, best_count = None, 0
    for unit in order:
        count = (bits & masks[unit]).bit_count()
        if count > best_count:
            best, best_count = unit, count
    return best


# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

def table(header, rows, align=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [f"{str(value):{side}{width}}" for value, side, width in zip(row, align, widths)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def pct(value, total):
    return f"{100.0 * value / total:.1f}%" if total else "n/a"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--signoff-dir", required=True,
                        help="sign-off folder: report.json, and instances.tsv and power.log in it or in power/")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF that the run read")
    parser.add_argument("--liberty", action="append", default=[], help="typical Liberty of cells and macros")
    parser.add_argument("--macro-report", action="append", default=[],
                        help="MASTER=report.json: a hardened block whose power its own run gives")
    parser.add_argument("--units", help="unit table to use in place of the level's: lines of UNIT<tab>PATTERN")
    parser.add_argument("--run", default="", help="run and commit named in the first line of the outputs")
    parser.add_argument("--out", required=True, help="output stem: STEM.rst and STEM.csv are written")
    args = parser.parse_args()

    # The sign-off folder keeps the power files in power/, a copy may hold
    # all three side by side
    def signoff_file(name):
        for path in (os.path.join(args.signoff_dir, name), os.path.join(args.signoff_dir, "power", name)):
            if os.path.isfile(path):
                return path
        fail(f"missing file {name} in {args.signoff_dir} or its power/ folder")

    instances_path = signoff_file("instances.tsv")
    report_path = signoff_file("report.json")
    log_path = signoff_file("power.log")

    # ------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------
    if "SCRIPT FINISHED" not in read_text(log_path):
        fail(f"{log_path} does not say SCRIPT FINISHED")
    report = read_report(report_path)
    figures = report["figures"]
    rows = read_instances(instances_path)
    if not args.liberty:
        fail("no --liberty given")
    cells, voltage = read_liberty(args.liberty)
    if not voltage:
        fail(f"no nom_voltage in {args.liberty[0]}")
    components, ports, nets = read_def(args.def_path)

    # The DEF must be the one that the run read, where the report lists it
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    tail = "/".join(os.path.abspath(args.def_path).split("/")[-2:])
    listed = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(tail)}
    if listed and digest not in listed.values():
        fail(f"{args.def_path} is not the DEF that {report_path} lists ({', '.join(listed)})")

    if args.units:
        patterns = []
        for number, line in enumerate(read_text(args.units).splitlines(), start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                fail(f"unparsed line {number} of {args.units}")
            patterns.append((fields[0], re.compile(fields[1])))
    else:
        patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[args.level]]
    order = [unit for unit, _ in patterns]
    order += [unit for unit in (CLOCK_TREE, FEED_THROUGH, OTHER) if unit not in order]

    def named_unit(instance):
        for unit, pattern in patterns:
            if pattern.search(instance):
                return unit
        return None

    only_tsv = sorted(set(rows) - set(components))
    only_def = sorted(set(components) - set(rows))
    if only_tsv or only_def:
        fail(f"{len(only_tsv)} instances of instances.tsv are not in the DEF ({', '.join(only_tsv[:3])}) "
             f"and {len(only_def)} of the DEF not in instances.tsv ({', '.join(only_def[:3])})")
    for instance, (master, _) in rows.items():
        if components[instance] != master:
            fail(f"{instance} is {master} in instances.tsv and {components[instance]} in the DEF")
        if master not in cells:
            fail(f"no Liberty cell {master} (instance {instance})")

    macro_power = {}
    for item in args.macro_report:
        master, _, path = item.partition("=")
        macro_power[master] = read_report(path)["figures"]["power_mw"]

    # ------------------------------------------------------------
    # Pins and nets
    # ------------------------------------------------------------
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in ports:
                    fail(f"net {net} names port {pin}, which the DEF's PINS lack")
                (drivers if ports[pin] == "input" else loads)[net].append((None, pin))
                continue
            if instance not in components:
                fail(f"net {net} names instance {instance}, which the DEF's COMPONENTS lack")
            cell = cells[components[instance]]
            direction = cell.direction(pin)
            if direction is None:
                fail(f"pin {pin} of {components[instance]} is not in the Liberty (net {net})")
            if direction in ("output", "inout"):
                drivers[net].append((instance, pin))
            if direction in ("input", "inout"):
                loads[net].append((instance, pin))
    outputs_of = defaultdict(list)
    inputs_of = defaultdict(list)
    for net, items in drivers.items():
        for instance, pin in items:
            if instance:
                outputs_of[instance].append(net)
    for net, items in loads.items():
        for instance, pin in items:
            if instance:
                inputs_of[instance].append((net, pin))

    def cell_of(instance):
        return cells[components[instance]]

    registers = sorted(instance for instance in rows
                       if cell_of(instance).sequential and not cell_of(instance).clock_gate)
    macros = sorted(instance for instance in rows if cell_of(instance).macro)

    # ------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------
    periods = {match.group(1): value for key, value in figures.items()
               for match in [re.fullmatch(r"period_(\w+)_ns", key)] if match}
    if not periods:
        fail(f"{report_path} gives no period_<clock>_ns figure")
    for port in periods:
        if port not in ports:
            fail(f"clock {port} of {report_path} is not a port of {args.def_path}")
    port_net = {pin: net for net, items in drivers.items() for instance, pin in items if instance is None}

    tree = {}                      # clock-network cell -> clock port
    below = defaultdict(list)      # clock-network cell or port -> cells and sinks on its output
    sink_root = {}                 # register -> (port, nearest gate or port)
    macro_sinks = []
    for port in sorted(periods):
        if port not in port_net:
            fail(f"clock port {port} drives no net")
        queue = [(port_net[port], port, port)]
        while queue:
            net, source, root = queue.pop()
            for instance, pin in loads[net]:
                if instance is None:
                    continue
                cell = cell_of(instance)
                if cell.macro:
                    macro_sinks.append((instance, pin, port))
                    below[source].append(instance)
                elif cell.sequential and not cell.clock_gate and pin in cell.clock_pins:
                    sink_root[instance] = (port, root)
                    below[source].append(instance)
                elif (cell.clock_gate and pin == cell.gate_clock_pin) or cell.buffer_kind:
                    if instance in tree:
                        continue
                    tree[instance] = port
                    below[source].append(instance)
                    next_root = instance if cell.clock_gate else root
                    for out in outputs_of[instance]:
                        queue.append((out, instance, next_root))

    # ------------------------------------------------------------
    # Attribution
    # ------------------------------------------------------------
    unit_of = {}
    rule_of = {}
    for instance in registers + macros:
        unit_of[instance] = named_unit(instance) or OTHER
        rule_of[instance] = "name"
    for instance in tree:
        unit_of[instance] = CLOCK_TREE
        rule_of[instance] = "clock trace"
    for instance in rows:
        if cell_of(instance).clock_gate and instance not in unit_of:
            unit_of[instance] = CLOCK_TREE
            rule_of[instance] = "clock gate"

    bit = {instance: 1 << index for index, instance in enumerate(registers)}
    edge_bit = 1 << len(registers)
    masks = defaultdict(int)
    for instance in registers:
        masks[unit_of[instance]] |= bit[instance]

    def ends(instance):
        if instance is None or instance in tree or cell_of(instance).macro:
            return edge_bit
        if instance in bit:
            return bit[instance]
        if cell_of(instance).clock_gate:
            return 0
        return None

    def fanout(instance):
        for net in outputs_of[instance]:
            for other, _ in loads[net]:
                yield other

    def fanin(instance):
        for net, _ in inputs_of[instance]:
            for other, _ in drivers[net]:
                yield other

    rest = [instance for instance in sorted(rows) if instance not in unit_of]
    forward, forward_loops = cones(rest, fanout, ends)
    backward, backward_loops = cones(rest, fanin, ends)
    for instance in rest:
        unit = majority(forward[instance], masks, order)
        rule = "fan-out"
        if unit is None:
            unit = majority(backward[instance], masks, order)
            rule = "fan-in"
        if unit is None:
            touched = (forward[instance] | backward[instance]) & edge_bit
            unit = FEED_THROUGH if touched else OTHER
            rule = "no register"
        unit_of[instance] = unit
        rule_of[instance] = rule

    # Name against connectivity, where the name holds a unit's path
    agree = Counter()
    agree_power = Counter()
    differ = Counter()
    for instance in rest:
        named = named_unit(instance)
        if named is None or "." not in instance or not cell_of(instance).inputs:
            continue
        same = named == unit_of[instance]
        agree["same" if same else "differ"] += 1
        agree_power["same" if same else "differ"] += rows[instance][1][3]
        if not same:
            differ[(named, unit_of[instance])] += rows[instance][1][3]

    # ------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------
    total = [0.0] * 4
    for _, values in rows.values():
        for index in range(4):
            total[index] += values[index]
    total_mw = total[3] * 1e3
    reported = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    for index, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(total[index] * 1e3 - figures[key]) > 5e-4:
            fail(f"instances.tsv gives {total[index] * 1e3:.4f} mW of {key[:-3]}, report.json {figures[key]:.4f} mW")
    if abs(total_mw - reported) > 5e-4:
        fail(f"instances.tsv totals {total_mw:.4f} mW, report.json {reported:.4f} mW")

    by_unit = defaultdict(lambda: [0.0] * 4)
    cells_of_unit = Counter()
    registers_of_unit = Counter()
    for instance, (_, values) in rows.items():
        unit = unit_of[instance]
        for index in range(4):
            by_unit[unit][index] += values[index]
        cells_of_unit[unit] += 1
        if instance in bit:
            registers_of_unit[unit] += 1
    if sum(cells_of_unit.values()) != len(rows):
        fail(f"{sum(cells_of_unit.values())} instances attributed of {len(rows)}")
    unit_sum = sum(values[3] for values in by_unit.values()) * 1e3
    if abs(unit_sum - total_mw) > 5e-4:
        fail(f"units add up to {unit_sum:.4f} mW, instances.tsv to {total_mw:.4f} mW")

    # Hardened blocks count with the power of their own runs
    extra = Counter()
    for instance in macros:
        master = components[instance]
        if rows[instance][1][3] == 0.0 and not cell_of(instance).memory:
            if master not in macro_power:
                fail(f"{instance} ({master}) has no power in instances.tsv; give --macro-report {master}=report.json")
            extra[unit_of[instance]] += macro_power[master]
    level_mw = total_mw + sum(extra.values())
    if abs(level_mw - figures["power_mw"]) > 5e-4:
        fail(f"instances.tsv and the blocks' runs give {level_mw:.4f} mW, report.json power_mw {figures['power_mw']:.4f} mW")
    memory_mw = sum(rows[instance][1][3] for instance in macros if cell_of(instance).memory) * 1e3
    own_mw = figures["power_mw"] - sum(extra.values()) - memory_mw

    # ------------------------------------------------------------
    # Clock pins and the clock tree's share
    # ------------------------------------------------------------
    quiet = defaultdict(list)
    group_values = defaultdict(list)
    for instance in registers:
        if instance not in sink_root:
            continue
        key = (components[instance], sink_root[instance][1])
        internal = rows[instance][1][0]
        group_values[key].append(internal)
        if rows[instance][1][1] == 0.0:
            quiet[key].append(internal)
    clock_pin = {}
    for key, values in group_values.items():
        clock_pin[key] = statistics.median(quiet[key]) if len(quiet[key]) >= 3 else min(values)
    pin_power = Counter()
    unclocked = 0
    for instance in registers:
        if instance not in sink_root:
            unclocked += 1
            continue
        key = (components[instance], sink_root[instance][1])
        pin_power[unit_of[instance]] += min(rows[instance][1][0], clock_pin[key])

    sinks_of = {}

    def sinks_under(node):
        if node not in sinks_of:
            found = set()
            for child in below.get(node, []):
                if child in tree:
                    found |= sinks_under(child)
                else:
                    found.add(child)
            sinks_of[node] = found
        return sinks_of[node]

    tree_share = Counter()
    for instance in tree:
        sinks = sinks_under(instance)
        power = rows[instance][1][3]
        if not sinks:
            tree_share[CLOCK_TREE] += power
            continue
        for unit, count in Counter(unit_of[sink] for sink in sinks).items():
            tree_share[unit] += power * count / len(sinks)

    def group_sum(pattern):
        expression = re.compile(pattern)
        chosen = [instance for instance in registers if expression.search(instance)]
        power = sum(rows[instance][1][3] for instance in chosen)
        mask = sum(bit[instance] for instance in chosen)
        logic = sum(rows[instance][1][3] for instance in rest
                    if forward[instance] and not forward[instance] & ~mask)
        pins = sum(min(rows[instance][1][0], clock_pin[(components[instance], sink_root[instance][1])])
                   for instance in chosen if instance in sink_root)
        share = 0.0
        for instance in tree:
            sinks = sinks_under(instance)
            if sinks:
                share += rows[instance][1][3] * len(sinks.intersection(chosen)) / len(sinks)
        return len(chosen), power, logic, pins, share

    # ------------------------------------------------------------
    # Cell families, masters and origins
    # ------------------------------------------------------------
    port_nets = {net for net, items in list(drivers.items()) + list(loads.items())
                 for instance, _ in items if instance is None}

    def family(instance):
        cell = cell_of(instance)
        if cell.macro:
            return "SRAMs" if cell.memory else "partitions"
        if cell.clock_gate:
            return "clock gates"
        if cell.sequential:
            return "scan flip-flops" if cell.scan else "flip-flops"
        if instance in tree:
            return "clock buffers and inverters"
        if not cell.outputs or cell.constant:
            return "ties, diodes and fillers"
        if cell.name.startswith("sg13g2_dly"):
            return "delay cells"
        if cell.buffer_kind and (set(outputs_of[instance]) | {net for net, _ in inputs_of[instance]}) & port_nets:
            return "port buffers"
        if cell.buffer_kind == "buffer":
            return "buffers"
        return "logic"

    by_family = defaultdict(lambda: [0, 0.0])
    by_master = defaultdict(lambda: [0, 0.0])
    by_origin = defaultdict(lambda: [0, 0.0])
    origin_patterns = [(origin, re.compile(pattern)) for origin, pattern in ORIGINS]
    for instance, (master, values) in rows.items():
        entry = by_family[family(instance)]
        entry[0] += 1
        entry[1] += values[3]
        entry = by_master[master]
        entry[0] += 1
        entry[1] += values[3]
        if instance in bit:
            origin = "registers"
        elif cell_of(instance).macro:
            origin = "SRAMs and partitions"
        else:
            origin = next((name for name, pattern in origin_patterns if pattern.search(instance)), "synthesized logic")
        entry = by_origin[origin]
        entry[0] += 1
        entry[1] += values[3]

    # Clock tree by clock port; the sinks' pins are charged at the port's
    # full rate, also behind a gate
    by_clock = defaultdict(lambda: {"cells": 0, "leaves": 0, "internal": 0.0, "switching": 0.0,
                                    "registers": 0, "macros": 0, "pins": 0.0})
    for instance, port in tree.items():
        entry = by_clock[port]
        entry["cells"] += 1
        entry["internal"] += rows[instance][1][0]
        entry["switching"] += rows[instance][1][1]
        if any(child not in tree for child in below.get(instance, [])):
            entry["leaves"] += 1
    rate = {port: voltage ** 2 / (period * 1e-9) * 1e-12 for port, period in periods.items()}
    for instance, (port, _) in sink_root.items():
        cell = cell_of(instance)
        by_clock[port]["registers"] += 1
        by_clock[port]["pins"] += sum(cell.capacitance.get(pin, 0.0) for pin in cell.clock_pins) * rate[port]
    for instance, pin, port in macro_sinks:
        by_clock[port]["macros"] += 1
        by_clock[port]["pins"] += cell_of(instance).capacitance.get(pin, 0.0) * rate[port]

    # ------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------
    run = f"{args.run}, " if args.run else ""
    origin_line = (f"written by flow/common/power_units.py from {run}sign-off {report.get('name')} "
                   f"({report.get('verdict')}{', release' if report.get('release') else ''}), "
                   f"{os.path.relpath(args.def_path)}")
    macros_present = bool(extra)
    cycles = figures["workload_ns"] / figures.get("period_ns", 1.0)

    class_rows = [
        ("Total", figures["power_mw"]),
        ("Internal", figures["internal_power_mw"]),
        ("Switching", figures["switching_power_mw"]),
        ("Leakage", figures["leakage_power_mw"]),
        ("Clock network", figures["clock_power_mw"]),
        ("Sequential", figures["sequential_power_mw"]),
        ("Combinational", figures["combinational_power_mw"]),
        ("Macros", figures["macro_power_mw"]),
    ]
    csv_rows = []
    for name, value in class_rows:
        csv_rows.append(["class", name, "", "", "", "", "", f"{value:.6f}",
                         f"{100.0 * value / figures['power_mw']:.3f}", "", ""])

    unit_rows = []
    for unit in order:
        if unit not in cells_of_unit and unit not in extra:
            continue
        internal, switching, leakage, power = [value * 1e3 for value in by_unit[unit]]
        power += extra[unit]
        row = [unit, f"{cells_of_unit[unit]:,}", f"{registers_of_unit[unit]:,}",
               mw(internal), mw(switching), mw(power), pct(power, figures["power_mw"])]
        if macros_present:
            row.append("n/a" if unit in extra or unit == "SRAMs" else pct(power, own_mw))
        unit_rows.append(row)
        csv_rows.append(["unit", unit, cells_of_unit[unit], registers_of_unit[unit], f"{internal:.6f}",
                         f"{switching:.6f}", f"{leakage:.6f}", f"{power:.6f}",
                         f"{100.0 * power / figures['power_mw']:.3f}",
                         f"{pin_power[unit] * 1e3:.6f}", f"{tree_share[unit] * 1e3:.6f}"])
    total_row = ["Total", f"{len(rows):,}", f"{len(registers):,}", mw(total[0] * 1e3), mw(total[1] * 1e3),
                 mw(level_mw), "100.0%"]
    if macros_present:
        total_row.append("n/a")
    unit_rows.append(total_row)

    family_rows = []
    for name in FAMILIES:
        if name not in by_family:
            continue
        count, power = by_family[name]
        power = power * 1e3 + (sum(extra.values()) if name == "partitions" else 0.0)
        family_rows.append([name, f"{count:,}", mw(power), pct(power, figures["power_mw"])])
        csv_rows.append(["cell type", name, count, "", "", "", "", f"{power:.6f}",
                         f"{100.0 * power / figures['power_mw']:.3f}", "", ""])
    master_rows = []
    for master, (count, power) in sorted(by_master.items(), key=lambda item: -item[1][1])[:15]:
        power *= 1e3
        master_rows.append([f"``{master}``", f"{count:,}", mw(power), pct(power, figures['power_mw'])])
        csv_rows.append(["master", master, count, "", "", "", "", f"{power:.6f}",
                         f"{100.0 * power / figures['power_mw']:.3f}", "", ""])
    origin_rows = []
    for origin in ["registers", "synthesized logic"] + [name for name, _ in ORIGINS] + ["SRAMs and partitions"]:
        if origin not in by_origin:
            continue
        count, power = by_origin[origin]
        power *= 1e3
        origin_rows.append([origin, f"{count:,}", mw(power), pct(power, figures['power_mw'])])
        csv_rows.append(["origin", origin, count, "", "", "", "", f"{power:.6f}",
                         f"{100.0 * power / figures['power_mw']:.3f}", "", ""])

    register_rows = []
    for unit in order:
        if not registers_of_unit[unit] and not tree_share[unit]:
            continue
        unit_power = by_unit[unit][3] * 1e3
        register_power = sum(rows[instance][1][3] for instance in registers if unit_of[instance] == unit) * 1e3
        pins = pin_power[unit] * 1e3
        register_rows.append([unit, f"{registers_of_unit[unit]:,}", mw(register_power), mw(pins),
                              pct(pins, unit_power), mw(tree_share[unit] * 1e3)])
    register_rows.append(["Total", f"{len(registers):,}",
                          mw(sum(rows[instance][1][3] for instance in registers) * 1e3),
                          mw(sum(pin_power.values()) * 1e3), pct(sum(pin_power.values()) * 1e3, total_mw),
                          mw(sum(tree_share.values()) * 1e3)])

    group_rows = []
    for name, pattern in GROUPS[args.level]:
        count, power, logic, pins, share = group_sum(pattern)
        group_rows.append([name, f"{count:,}", mw(power * 1e3), mw(pins * 1e3), mw(logic * 1e3), mw(share * 1e3)])
        csv_rows.append(["register group", name, count, count, "", "", "", f"{power * 1e3:.6f}",
                         f"{100.0 * power * 1e3 / figures['power_mw']:.3f}", f"{pins * 1e3:.6f}", f"{share * 1e3:.6f}"])
        csv_rows.append(["register group logic", name, "", "", "", "", "", f"{logic * 1e3:.6f}",
                         f"{100.0 * logic * 1e3 / figures['power_mw']:.3f}", "", ""])

    clock_rows = []
    for port in sorted(by_clock):
        entry = by_clock[port]
        sinks = entry["registers"] + entry["macros"]
        power = (entry["internal"] + entry["switching"]) * 1e3
        clock_rows.append([f"``{port}``", f"{periods[port]:g}", f"{entry['cells']:,}", f"{entry['leaves']:,}",
                           f"{sinks:,}", f"{sinks / entry['leaves']:.1f}" if entry["leaves"] else "n/a",
                           mw(entry["internal"] * 1e3), mw(entry["switching"] * 1e3), mw(entry["pins"] * 1e3),
                           mw(power)])
        csv_rows.append(["clock", port, entry["cells"], entry["registers"], f"{entry['internal'] * 1e3:.6f}",
                         f"{entry['switching'] * 1e3:.6f}", "", f"{power:.6f}",
                         f"{100.0 * power / figures['power_mw']:.3f}", f"{entry['pins'] * 1e3:.6f}", ""])

    rule_rows = []
    rule_power = defaultdict(lambda: [0, 0.0])
    for instance, rule in rule_of.items():
        rule_power[rule][0] += 1
        rule_power[rule][1] += rows[instance][1][3]
    for rule in ["name", "clock trace", "clock gate", "fan-out", "fan-in", "no register"]:
        if rule in rule_power:
            count, power = rule_power[rule]
            rule_rows.append([rule, f"{count:,}", mw(power * 1e3), pct(power * 1e3, figures['power_mw'])])
            csv_rows.append(["rule", rule, count, "", "", "", "", f"{power * 1e3:.6f}",
                             f"{100.0 * power * 1e3 / figures['power_mw']:.3f}", "", ""])

    quiet_values = [value for values in quiet.values() for value in values]
    smp_ports = [port for port in periods if port.startswith("clk_smp")]
    smp_quiet = [rows[instance][1][0] for instance in registers
                 if instance in sink_root and sink_root[instance][0] in smp_ports
                 and rows[instance][1][1] == 0.0 and components[instance] == "sg13g2_sdfrbpq_1"]

    # ------------------------------------------------------------
    # reStructuredText fragment
    # ------------------------------------------------------------
    name = report.get("top", args.level)
    text = [f".. {origin_line}", ""]
    text += [f"The power of ``{name}`` by class, as report.json gives it "
             f"({figures['workload_energy_nj']:.1f} nJ over {figures['workload_ns'] / 1e3:.2f} us, "
             f"{figures['workload_energy_nj'] / cycles * 1e3:.1f} pJ per {figures.get('period_ns', 0):g} ns cycle):", ""]
    text += [table(["Class", "mW", "Share"],
                   [[label, mw(value), pct(value, figures["power_mw"])] for label, value in class_rows]), ""]
    unit_header = ["Unit", "Cells", "Registers", "Internal mW", "Switching mW", "Total mW", "Share"]
    if macros_present:
        unit_header.append("Of own logic")
        text += [f"The power by unit follows. The partitions count with the power of their own runs "
                 f"and the own logic is the total less partitions and SRAMs, {own_mw:.3f} mW:", ""]
    else:
        text += ["The power by unit follows:", ""]
    text += [table(unit_header, unit_rows), ""]
    text += ["The power by cell type:", "", table(["Cell type", "Cells", "mW", "Share"], family_rows), ""]
    text += ["The fifteen cell masters that draw the most power:", "",
             table(["Master", "Cells", "mW", "Share"], master_rows), ""]
    text += ["The cells by origin, the layout flow's by the names it gives them:", "",
             table(["Origin", "Cells", "mW", "Share"], origin_rows), ""]
    text += ["Registers and their clock pins by unit. The clock tree column shares each clock "
             "buffer's power among the sinks below it:", "",
             table(["Unit", "Registers", "Register mW", "Clock pins mW", "Of unit", "Clock tree mW"],
                   register_rows), ""]
    text += ["The register groups that the low-power measures act on. Their own logic is the "
             "combinational cells whose fan-out cone holds registers of the group alone:", "",
             table(["Group", "Registers", "mW", "Clock pins mW", "Own logic mW", "Clock tree mW"], group_rows), ""]
    text += ["The clock tree by clock port. Sink pins is the switching power of the sinks' clock-pin "
             "capacitance from the Liberty at the port's full rate:", "",
             table(["Clock", "Period ns", "Cells", "Leaves", "Sinks", "Per leaf", "Internal mW",
                    "Switching mW", "Sink pins mW", "Total mW"], clock_rows), ""]
    text += ["The attribution by rule:", "", table(["Rule", "Cells", "mW", "Share"], rule_rows), ""]
    notes = []
    if agree:
        notes.append(f"Of the {sum(agree.values()):,} cells attributed by connectivity whose names hold a unit's "
                     f"path, {agree['same']:,} ({agree_power['same'] * 1e3:.3f} mW) land in that unit and "
                     f"{agree['differ']:,} ({agree_power['differ'] * 1e3:.3f} mW) in another.")
    if smp_quiet:
        notes.append(f"A ``sg13g2_sdfrbpq_1`` on a sample clock whose output never toggled draws "
                     f"{statistics.median(smp_quiet) * 1e6:.2f} uW (median of {len(smp_quiet):,}).")
    if quiet_values:
        notes.append(f"{len(quiet_values):,} registers never toggled their output in the workload.")
    if unclocked:
        notes.append(f"{unclocked} registers are reached by no clock port's trace and have no clock-pin estimate.")
    if forward_loops or backward_loops:
        notes.append(f"The cones met {forward_loops + backward_loops} combinational loops, cut where met.")
    text += [" ".join(notes), ""]

    # ------------------------------------------------------------
    # Files
    # ------------------------------------------------------------
    os.makedirs(os.path.dirname(os.path.abspath(args.out)) or ".", exist_ok=True)
    with open(args.out + ".rst", "w") as handle:
        handle.write("\n".join(text))
    with open(args.out + ".csv", "w", newline="") as handle:
        handle.write(f"# {origin_line}\n")
        writer = csv.writer(handle)
        writer.writerow(["table", "name", "cells", "registers", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw", "share_pct", "clock_pin_mw", "clock_tree_mw"])
        writer.writerows(csv_rows)

    print(f"{NAME}: {name} {level_mw:.3f} mW, instances {total_mw:.3f} mW, units {unit_sum:.3f} mW "
          f"in {len(cells_of_unit)} units; wrote {args.out}.rst and {args.out}.csv")
    for (named, found), power in differ.most_common(8):
        print(f"{NAME}: {power * 1e3:.4f} mW of cells named in {named} went to {found} by connectivity")


if __name__ == "__main__":
    main()
