#!/usr/bin/env python3
# ------------------------------------------------------------
# scan_chains.py   chain lengths and reset sources of a netlist
# ------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# ------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------
def read_liberty(path, directions):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin:
                directions[cell].setdefault(pin, found.group(1))


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []


def bit_names(name, width):
    msb, lsb = width
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected}, found {token}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return (None, None)
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # One connection as a list of bit nets, most significant first;
    # constants become '0' or '1' per bit, an open pin an empty list.
    def expression(self):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            count = int(size) if size else len(digits)
            return [str((number >> index) & 1) for index in reversed(range(count))]
        name = plain(self.take())
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{name}[{index}]"]
        return bit_names(name, self.widths.get(name, (None, None)))

    def module(self):
        module = Module(plain(self.take()))
        self.widths = {}
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = plain(self.take())
                    self.widths[name] = width
                    if token != "wire":
                        module.ports[name] = (token, width)
                        module.order.append(name)
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                raise SyntaxError("assign statements are not handled")
            cell = plain(token)
            name = plain(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = plain(self.take())
                self.take("(")
                pins[pin] = self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


# ------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------
class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.chains = {}

    def pin_direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if cell in self.modules:
            return self.modules[cell].ports[base][0]
        if cell not in self.directions:
            raise KeyError(f"no view of cell {cell}")
        return self.directions[cell].get(base, self.directions[cell].get(pin, "input"))

    def pin_bits(self, cell, pin, nets):
        if cell in self.modules:
            return bit_names(pin, self.modules[cell].ports[pin][1])
        if len(nets) == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in reversed(range(len(nets)))]

    def connect(self, module):
        drivers = {}
        loads = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for pin_bit, net in zip(self.pin_bits(cell, pin, nets), nets):
                    if self.pin_direction(cell, pin) == "output":
                        drivers[net] = (cell, name, pin_bit)
                    else:
                        loads.setdefault(net, []).append((cell, name, pin_bit))
        pins_of = {name: (cell, pins) for cell, name, pins in module.instances}
        return drivers, loads, pins_of

    def input_net(self, pins_of, name, pin_bit):
        cell, pins = pins_of[name]
        found = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if found and found.group(1) in pins:
            nets = pins[found.group(1)]
            bits = self.pin_bits(cell, found.group(1), nets)
            return nets[bits.index(pin_bit)]
        return pins[pin_bit][0]

    # Walks one chain back from its output port: scan flops count one,
    # a block's chain counts its own length, buffers and inverters pass.
    def trace(self, module, chain_in, chain_out, drivers, pins_of):
        length = 0
        inverted = False
        flops = []
        net = chain_out
        for _ in range(1000000):
            if net == chain_in:
                return length, inverted, list(reversed(flops))
            if net not in drivers:
                raise ValueError(f"{module.name}: {chain_out} reaches {net}, which has no driver")
            cell, name, pin_bit = drivers[net]
            if cell in self.modules:
                found = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
                block = self.chain_table(cell)
                index = int(found.group(2))
                inner_length, inner_inverted, _ = block[index]
                length += inner_length
                inverted ^= inner_inverted
                flops.append(f"{name}/chain{index}")
                net = self.input_net(pins_of, name, f"scan_in[{index}]")
                continue
            pins = pins_of[name][1]
            if "SCD" in pins:
                length += 1
                flops.append(name)
                net = pins["SCD"][0]
            elif cell.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = pins["A"][0]
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins["A"][0]
            else:
                raise ValueError(f"{module.name}: {chain_out} passes {cell} {name}")
        raise ValueError(f"{module.name}: {chain_out} loops")

    def chain_table(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        drivers, _, pins_of = self.connect(module)
        width = module.ports["scan_out"][1]
        table = []
        for index in range(min(width), max(width) + 1):
            table.append(self.trace(module, f"scan_in[{index}]", f"scan_out[{index}]", drivers, pins_of))
        self.chains[name] = table
        return table


# ------------------------------------------------------------
# Port roles and reset sources
# ------------------------------------------------------------
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def clock_ports(design, module):
    drivers, loads, pins_of = design.connect(module)
    ports = set()
    inner = {}
    for cell, name, pins in module.instances:
        if cell in design.modules:
            inner.setdefault(cell, clock_ports(design, design.modules[cell]))
            starts = [design.input_net(pins_of, name, pin) for pin in inner[cell]]
        elif "CLK" in pins and cell.find("slgcp") < 0:
            starts = pins["CLK"]
        else:
            continue
        for net in starts:
            for _ in range(256):
                if net not in drivers:
                    if module.ports.get(net, ("",))[0] == "input":
                        ports.add(net)
                    break
                cell_up, name_up, _ = drivers[net]
                pins_up = pins_of[name_up][1]
                if "slgcp" in cell_up:
                    net = pins_up["CLK"][0]
                elif PASS_CELLS.match(cell_up):
                    net = pins_up["A"][0]
                else:
                    break
    return sorted(ports)


# Flops and ports in the combinational fan-in of every asynchronous
# reset pin of this level.
def reset_sources(design, module):
    drivers, _, pins_of = design.connect(module)
    seen = set()
    flops = set()
    ports = set()
    pending = []
    inner = {}
    for cell, name, pins in module.instances:
        if "RESET_B" in pins:
            pending += pins["RESET_B"]
        elif cell in design.modules:
            inner.setdefault(cell, reset_sources(design, design.modules[cell])[1])
            pending += [design.input_net(pins_of, name, pin) for pin in inner[cell]]
    while pending:
        net = pending.pop()
        if net in seen or net in ("0", "1"):
            continue
        seen.add(net)
        if net not in drivers:
            if module.ports.get(net, ("",))[0] == "input":
                ports.add(net)
            continue
        cell, name, _ = drivers[net]
        pins = pins_of[name][1]
        if "CLK" in pins or cell in design.modules or cell.startswith("RM_"):
            flops.add(name)
            continue
        for pin, nets in pins.items():
            if design.pin_direction(cell, pin) == "input":
                pending.extend(nets)
    return sorted(flops), sorted(ports)


# ------------------------------------------------------------
# Output
# ------------------------------------------------------------
def escaped(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def write_params(path, name, table, sources):
    lines = []
    lines.append(f"localparam string DESIGN = \"{name}\";")
    lines.append(f"localparam int CHAINS = {len(table)};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{"
                 + ", ".join(str(entry[0]) for entry in table) + "};")
    lines.append("localparam bit CHAIN_INVERTED [CHAINS] = '{"
                 + ", ".join(str(int(entry[1])) for entry in table) + "};")
    lines.append(f"localparam int RESET_SOURCES = {len(sources)};")
    lines.append("")
    lines.append("logic [RESET_SOURCES > 0 ? RESET_SOURCES - 1 : 0 : 0] reset_source;")
    lines.append("string reset_source_name [RESET_SOURCES > 0 ? RESET_SOURCES : 1];")
    for index, name in enumerate(sources):
        lines.append(f"assign reset_source[{index}] = dut.{escaped(name)}.Q;")
        lines.append(f"initial reset_source_name[{index}] = \"{name}\";")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_instance(path, module, clocks, resets, control):
    scan_enable, test_mode = control
    lines = []
    connections = []
    for port in module.order:
        direction, width = module.ports[port]
        if port in clocks:
            value = "test_clock"
        elif port in resets:
            value = "reset_n"
        elif port == scan_enable:
            value = "scan_en"
        elif port == test_mode:
            value = "test_mode"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port} ({value})")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--params", help="chain parameters to write")
    parser.add_argument("--instance", help="instance of the netlist to write")
    parser.add_argument("--report", help="the flow's stitching log, to compare")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    directions = {}
    for path in options.liberty:
        read_liberty(path, directions)
    modules = {}
    for path in options.netlists:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    design = Design(modules, directions)
    module = modules[options.top]

    # chains
    try:
        table = design.chain_table(options.top)
    except ValueError as error:
        print(f"scan chains: {error}")
        return 1
    for name in sorted(modules):
        if name != options.top and "scan_out" in modules[name].ports:
            for index, (length, inverted, _) in enumerate(design.chain_table(name)):
                print(f"chain {name:<14} {index:2d} {length:6d} flops{'  inverted' if inverted else ''}")
    for index, (length, inverted, items) in enumerate(table):
        blocks = [item for item in items if "/chain" in item]
        print(f"chain {options.top:<14} {index:2d} {length:6d} flops{'  inverted' if inverted else ''}"
              + (f"  through {', '.join(blocks)}" if blocks else ""))

    # stitching report of the flow
    if options.report:
        stitched = {}
        with open(options.report) as handle:
            for line in handle:
                found = re.search(r"chain (\d+) .* (\d+) flops +(\d+) block chains", line)
                if found:
                    stitched[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
        for index, (_, _, items) in enumerate(table):
            blocks = sum(1 for item in items if "/chain" in item)
            traced = (len(items) - blocks, blocks)
            if stitched.get(index) != traced:
                print(f"scan chains: chain {index} holds {traced[0]} flops and {traced[1]} block chains,"
                      f" the stitching report {stitched.get(index)}")
                return 1
        print(f"stitching      {len(stitched)} chains as reported")

    # ports and reset sources
    clocks = clock_ports(design, module)
    sources, reset_ports = reset_sources(design, module)
    control = (options.scan_enable, options.test_mode)
    resets = [port for port in reset_ports if port not in control]
    for port in resets:
        if not port.endswith("_n"):
            print(f"scan chains: reset port {port} is not active low by name")
            return 1
    print(f"clock ports    {' '.join(clocks)}")
    print(f"reset ports    {' '.join(resets)}")
    print(f"reset sources  {len(sources)} flops")
    for name in sources:
        print(f"  {name}")

    if options.params:
        write_params(options.params, options.top, table, sources)
    if options.instance:
        write_instance(options.instance, module, clocks, resets, control)
    return 0


if __name__ == "__main__":
    sys.exit(main())
