# ------------------------------------------------------------
# antenna.py   strict antenna report, nets and verdict
# ------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEY = {f"Ant.b_{layer}": key for layer, key in zip(METALS, METAL_KEYS)}
RATIO_KEY.update({f"Ant.d_{layer}": key for layer, key in zip(VIAS, VIA_KEYS)})
KIT_LIMIT = {"Ant.b": 200.0, "Ant.d": 20.0}

# Layers whose polygon count the deck logs, and which an empty or
# wrong GDS leaves at zero
NEEDED_LAYERS = ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw"]

DEF_ORIENT = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def fail(name, message):
    print(f"antenna {name}: FAIL  {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


class Design:
    """Placements and connections of one DEF."""

    def __init__(self, path, sizes):
        self.components = {}
        self.pins = {}
        self.connections = defaultdict(list)
        self.net_of = {}
        self.grid = defaultdict(list)
        units = 1000.0
        section = None
        statement = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and "MICRONS" in words:
                    units = float(words[words.index("MICRONS") + 1])
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                if words[0] == "-":
                    statement = line
                elif statement is not None:
                    statement += line
                if section == "NETS":
                    if statement is not None and ("+" in statement or ";" in statement):
                        self.add_net(statement.split("+")[0].split(";")[0])
                        statement = None
                    continue
                if statement is None or ";" not in line:
                    continue
                if section == "COMPONENTS":
                    self.add_component(statement, units, sizes)
                elif section == "PINS":
                    match = re.search(r"^\s*-\s+(\S+).*\+\s*DIRECTION\s+(\S+)", statement, re.S)
                    if match:
                        self.pins[unescape(match.group(1))] = match.group(2)
                statement = None

    def add_component(self, statement, units, sizes):
        match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          statement, re.S)
        if not match or match.group(2) not in sizes:
            return
        name, master = unescape(match.group(1)), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes[master]
        turn = db.DTrans(DEF_ORIENT[match.group(5)], 0.0, 0.0)
        box = turn * db.DBox(0, 0, width, height)
        trans = db.DTrans(x - box.left, y - box.bottom) * turn
        placed = trans * db.DBox(0, 0, width, height)
        self.components[name] = (master, trans, placed)
        for column in range(int(placed.left // 20), int(placed.right // 20) + 1):
            for row in range(int(placed.bottom // 20), int(placed.top // 20) + 1):
                self.grid[(column, row)].append(name)

    def add_net(self, head):
        match = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
        if not match:
            return
        net = unescape(match.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            inst, pin = unescape(inst), unescape(pin)
            self.connections[net].append((inst, pin))
            if inst != "PIN":
                self.net_of[(inst, pin)] = net

    def instance_at(self, point):
        for name in self.grid.get((int(point.x // 20), int(point.y // 20)), []):
            master, trans, placed = self.components[name]
            if placed.contains(point):
                return name, master, trans
        return None, None, None


# ------------------------------------------------------------
# gate of each input pin in the kit's cells
# ------------------------------------------------------------
class CellGates:
    def __init__(self, gds_files):
        self.layout = db.Layout()
        for path in gds_files:
            self.layout.read(path)
        self.cache = {}

    def gates(self, master):
        if master in self.cache:
            return self.cache[master]
        cell = self.layout.cell(master)
        result = []
        if cell is not None:
            def region(layer, datatype):
                index = self.layout.find_layer(layer, datatype)
                if index is None:
                    return db.Region()
                return db.Region(cell.begin_shapes_rec(index))
            active, poly, contact, metal1 = region(1, 0), region(5, 0), region(6, 0), region(8, 0)
            labels = []
            index = self.layout.find_layer(8, 25)
            if index is not None:
                for shape in cell.begin_shapes_rec(index).each():
                    if shape.shape().is_text():
                        text = shape.shape().text.transformed(shape.trans())
                        labels.append((text.string, db.Point(text.x, text.y)))
            poly = poly.merged()
            metal1 = metal1.merged()
            for gate in (poly & active).each():
                pin = None
                for wire in poly.interacting(db.Region(gate)).each():
                    for metal in metal1.interacting(contact.interacting(db.Region(wire))).each():
                        for text, point in labels:
                            if metal.inside(point):
                                pin = text
                result.append((gate.bbox().to_dtype(self.layout.dbu), pin))
        self.cache[master] = result
        return result

    def pin_at(self, master, point):
        for box, pin in self.gates(master):
            if box.enlarged(0.005, 0.005).contains(point):
                return pin
        return None


# ------------------------------------------------------------
# net of a marker
# ------------------------------------------------------------
def gate_in(level, point, cells):
    """Instance, master, pin and net of the gate at a point of one DEF."""
    inst, master, trans = level.instance_at(point)
    if inst is None:
        return None, None, None, None
    pin = cells.pin_at(master, trans.inverted() * point)
    return inst, master, pin, level.net_of.get((inst, pin))


def unknown(inst, master):
    if inst is None:
        return "no instance at the gate"
    return f"gate inside {master}, pin not known"


def locate(cell, point, top, blocks, cells):
    """Net, kind and gate of a marker in the top cell or in a block cell."""
    if cell in blocks:
        inst, master, pin, net = gate_in(blocks[cell], point, cells)
        gate = f"{cell}:{inst}/{pin}"
        if net is None:
            return "?", unknown(inst, master), gate
        return f"{cell}:{net}", f"partition-internal net, every {cell}", gate

    inst, master, pin, net = gate_in(top, point, cells)
    if inst is not None and master in blocks:
        level = blocks[master]
        inner_point = top.components[inst][1].inverted() * point
        inner, inner_master, pin, net = gate_in(level, inner_point, cells)
        gate = f"{inst}/{inner}/{pin}"
        if net is None:
            return "?", unknown(inner, inner_master), gate
        ports = [name for kind, name in level.connections[net] if kind == "PIN"]
        if not ports:
            return f"{inst}/{net}", "partition-internal net", gate
        top_net = top.net_of.get((inst, ports[0]), "?")
        if level.pins.get(ports[0]) == "INPUT":
            return top_net, f"top net into the partition ({inst}/{ports[0]})", gate
        return top_net, f"partition output, gate inside ({inst}/{ports[0]})", gate

    gate = f"{inst}/{pin}"
    if net is None:
        return "?", unknown(inst, master), gate
    crossings = []
    for other, other_pin in top.connections[net]:
        if other in top.components and top.components[other][0] in blocks:
            direction = blocks[top.components[other][0]].pins.get(other_pin, "?")
            crossings.append((direction, f"{other}/{other_pin}"))
    outputs = [pin for direction, pin in crossings if direction == "OUTPUT"]
    if outputs:
        return net, f"top gate driven from the partition ({outputs[0]})", gate
    if crossings:
        return net, f"top net crossing into the partition ({crossings[0][1]})", gate
    ports = [port for kind, port in top.connections[net] if kind == "PIN"]
    if ports:
        return net, f"net of port {ports[0]} ({top.pins.get(ports[0], '?').lower()})", gate
    return net, "internal net", gate


# ------------------------------------------------------------
# main
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Summarize the strict antenna report of one level.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[], help="GDS of the kit's cells")
    parser.add_argument("--rules", required=True, help="rule values the deck was given")
    parser.add_argument("--metal-limit", type=float, required=True)
    parser.add_argument("--via-limit", type=float, required=True)
    args = parser.parse_args()
    name = args.name

    # run log
    try:
        log = open(args.log).read()
    except OSError as error:
        fail(name, f"no run log: {error}")
    counts = dict((layer, int(count)) for layer, count in re.findall(r"(\w+_drw) has (\d+) polygons", log))
    empty = [layer for layer in NEEDED_LAYERS if counts.get(layer, 0) == 0]
    if empty:
        fail(name, f"the GDS has no shapes on {', '.join(empty)} ({args.log})")
    if f"Loaded default DRC rules values from {args.rules}" not in log:
        fail(name, f"the deck did not read the rule values of {args.rules}")
    if "Executing rule Ant.i" not in log:
        fail(name, f"the deck did not run to its last rule ({args.log})")

    with open(args.rules) as rules:
        listed = dict(re.findall(r'"(Ant_[bd])": ([0-9.]+)', rules.read()))

    # report
    report = rdb.ReportDatabase("")
    try:
        report.load(args.report)
    except Exception as error:
        fail(name, f"report {args.report} is missing or unreadable: {error}")
    categories = {category.rdb_id(): category.name() for category in report.each_category()}
    if "Ant.b_Metal1" not in categories.values() or "Ant.d_Via1" not in categories.values():
        fail(name, f"report {args.report} lacks the metal and via rules")
    if report.top_cell_name != name:
        fail(name, f"report {args.report} is of {report.top_cell_name}, not {name}")

    # A marker inside a block's cell lies on a net wholly inside the block,
    # and stands for every placement of it. The report keeps one sample
    # placement of any other cell, which takes the marker to the top.
    blocks_named = [entry.split("=", 1)[0] for entry in args.block]

    def to_top(cell_id):
        cell = report.cell_by_id(cell_id)
        if cell.name() == name or cell.name() in blocks_named:
            return cell.name(), db.DCplxTrans()
        for reference in cell.each_reference():
            parent, outer = to_top(reference.parent_cell_id)
            return parent, outer * reference.trans
        return cell.name(), db.DCplxTrans()

    markers = []
    for item in report.each_item():
        rule = categories[item.category_id()]
        polygon = None
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                polygon = value.polygon()
            elif value.is_box():
                polygon = db.DPolygon(value.box())
            elif value.is_float() and value.tag_id:
                values[report.tag_name(value.tag_id)] = value.float()
        ratio = values.get(RATIO_KEY.get(rule))
        cell, trans = to_top(item.cell_id())
        box = (trans * polygon).bbox() if polygon else db.DBox()
        markers.append((rule, ratio, cell, box, values))

    # nets
    try:
        sizes = read_sizes(args.lef)
        top = Design(args.def_file, sizes) if args.def_file else None
        blocks = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            blocks[master] = Design(path, sizes)
        cells = CellGates(args.cells)
    except (OSError, RuntimeError) as error:
        fail(name, f"cannot read the views that name the nets: {error}")

    gates = {}
    for rule, ratio, cell, box, values in markers:
        key = (cell, round(box.center().x, 3), round(box.center().y, 3))
        if key not in gates:
            if top is not None and not box.empty():
                net, kind, gate = locate(cell, box.center(), top, blocks, cells)
            else:
                net, kind, gate = "?", "no DEF given", "?"
            gates[key] = {"net": net, "kind": kind, "gate": gate, "rules": [], "worst": {}, "values": values}
        entry = gates[key]
        entry["rules"].append(rule)
        family = rule.split("_")[0]
        if ratio is not None:
            entry["worst"][family] = max(entry["worst"].get(family, 0.0), ratio)

    # verdict of each gate
    limits = {"Ant.b": args.metal_limit, "Ant.d": args.via_limit}
    for entry in gates.values():
        entry["failed"] = False
        for rule in entry["rules"]:
            family = rule.split("_")[0]
            ratio = entry["worst"].get(family)
            if family not in limits or ratio is None or ratio > limits[family]:
                entry["failed"] = True
        metals = [rule for rule in entry["rules"] if rule.startswith("Ant.b_")]
        entry["layer"] = min(metals, key=lambda rule: METALS.index(rule[6:]))[6:] if metals else "-"
        shares = [(entry["values"].get(key, 0.0), layer) for key, layer in
                  zip(["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"], METALS)]
        entry["largest"] = max(shares)[1] if any(share for share, _ in shares) else "-"

    # by net
    nets = defaultdict(list)
    for key, entry in gates.items():
        group = entry["net"]
        if group == "?":
            group = f"?{entry['gate'].split('/')[0]}:{entry['worst'].get('Ant.b', 0.0):.1f}"
        nets[(group, entry["kind"])].append((key, entry))

    lines = [f"antenna {name}: strict deck, driver counted only on its own or a lower metal",
             f"report {args.report}",
             f"listed from metal ratio {listed.get('Ant_b', '?')} and via ratio {listed.get('Ant_d', '?')}",
             f"limits: metal ratio {args.metal_limit:g} (kit {KIT_LIMIT['Ant.b']:g}), "
             f"via ratio {args.via_limit:g} (kit {KIT_LIMIT['Ant.d']:g}), any other rule 0 markers",
             ""]
    lines.append(f"{'rule':<18}{'markers':>8}{'worst ratio':>13}")
    per_rule = defaultdict(list)
    for rule, ratio, cell, box, values in markers:
        per_rule[rule].append(ratio)
    for rule in categories.values():
        if rule in per_rule:
            ratios = [ratio for ratio in per_rule[rule] if ratio is not None]
            worst = f"{max(ratios):.1f}" if ratios else "n/a"
            lines.append(f"{rule:<18}{len(per_rule[rule]):>8}{worst:>13}")
    if not markers:
        lines.append(f"{'(none)':<18}{0:>8}{'-':>13}")
    lines.append("")

    if nets:
        lines.append(f"{'net':<36}{'gates':>6}{'metal':>9}{'via':>8}  {'first':<10}{'most':<10}{'location (um)':<22}kind")
    ordered = sorted(nets.items(), key=lambda item: -max(entry["worst"].get("Ant.b", 0.0) for _, entry in item[1]))
    failed_nets = 0
    shown = []
    for (net, kind), members in ordered:
        net = net if not net.startswith("?") else "?"
        worst_metal = max(entry["worst"].get("Ant.b", 0.0) for _, entry in members)
        worst_via = max(entry["worst"].get("Ant.d", 0.0) for _, entry in members)
        failed = any(entry["failed"] for _, entry in members)
        failed_nets += failed
        key, first = min(members, key=lambda member: METALS.index(member[1]["layer"])
                         if member[1]["layer"] in METALS else 99)
        location = f"{key[1]:.2f},{key[2]:.2f}"
        mark = "FAIL" if failed else "ok"
        lines.append(f"{net:<36}{len(members):>6}{worst_metal:>9.1f}{worst_via:>8.2f}  "
                     f"{first['layer']:<10}{first['largest']:<10}{location:<22}{kind}  {mark}")
        shown.append(lines[-1])
        for gate_key, entry in sorted(members):
            lines.append(f"    gate {entry['gate']} at {gate_key[1]:.3f},{gate_key[2]:.3f} in {gate_key[0]}: "
                         f"{' '.join(entry['rules'])}")
    lines.append("")

    worst = {}
    for family in ("Ant.b", "Ant.d"):
        ratios = [(entry["worst"][family], entry["net"]) for entry in gates.values() if family in entry["worst"]]
        worst[family] = f"{max(ratios)[0]:.1f} ({max(ratios)[1]})" if ratios else "none listed"
    figures = f"worst metal ratio {worst['Ant.b']}, worst via ratio {worst['Ant.d']}"
    if failed_nets:
        verdict = f"antenna {name}: FAIL  {failed_nets} of {len(nets)} listed nets over the limits, {figures}"
    else:
        verdict = f"antenna {name}: PASS  no net over the limits, {len(nets)} listed, {figures}"
    lines.append(verdict)

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")

    # The screen gets the tables without the gates, and the worst nets only
    head = [line for line in lines if not line.startswith("    gate ") and line not in shown[40:]]
    if len(shown) > 40:
        head.insert(-2, f"... {len(shown) - 40} more nets in {args.summary}")
    print("\n".join(head))
    return 1 if failed_nets else 0


if __name__ == "__main__":
    sys.exit(main())
