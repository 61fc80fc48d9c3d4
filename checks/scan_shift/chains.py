import argparse
import glob
import os
import re
import sys

KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
             "asap7sc7p5t_SEQ_RVT_TT_*.v", "asap7sc7p5t_SIMPLE_RVT_TT_*.v")
# The platform has Verilog for the regular threshold voltage only, so low and
# super-low cells get a wrapper around that model.
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


class ChainError(Exception):
    pass


# KIT MODELS

class KitCell:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports               # [(name, direction)]
        self.function = None             # "buf" or "not" for single-gate cells

    def outputs(self):
        return {name for name, direction in self.ports if direction == "output"}


def read_kit(folder):
    cells = {}
    paths = []
    for pattern in KIT_FILES:
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            raise ChainError("no kit models match %s in %s" % (pattern, folder))
        paths.append(found[-1])
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\s+([^;]+);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [(port.strip(), directions.get(port.strip(), "input")) for port in match.group(2).split(",")]
            cell = KitCell(name, ports)
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
            if len(ports) == 2 and gates in (["buf"], ["not"]):
                cell.function = gates[0]
            cells[name] = cell
    return paths, cells


def kit_cell(cells, name):
    if name in cells:
        return cells[name]
    match = FLAVOUR.match(name)
    if match and match.group(1) + "R" in cells:
        return cells[match.group(1) + "R"]
    return None


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # name -> direction
        self.ranges = {}                 # name -> (msb, lsb)
        self.instances = []              # (cell, name, {pin: expression})
        self.aliases = {}                # net -> net, from assign statements


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand(expression, module):
    """Bit nets of a port expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
        bits = []
        for part in parts:
            bits += expand(part, module)
        return bits
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        width = int(constant.group(1))
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + digit for digit in digits]
    name = expression.split("[")[0].strip()
    if name.startswith("\\"):
        return [expression.strip()]
    part = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if part:
        msb, lsb = int(part.group(1)), int(part.group(2))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    if "[" in expression:
        index = int(re.search(r"\[\s*(\d+)\s*\]", expression).group(1))
        return ["%s[%d]" % (name, index)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        statements = [statement.strip() for statement in body.split(";")]
        for statement in statements:
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement,
                                   re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if declaration.group(2):
                        module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        module.ports[name] = declaration.group(1)
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                left = expand(assignment.group(1), module)
                right = expand(assignment.group(2), module)
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    if pin.group(2).strip():
                        pins[pin.group(1)] = pin.group(2)
                module.instances.append((instance.group(1), instance.group(2), pins))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return [name]


# TRACING

class Tracer:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks             # module name -> its chains (length, parity) and outputs
        self.loads = {}                  # net -> [(instance index, pin, bit)]
        self.scan_flops = set()
        self.instance_pins = []
        for index, (cell, name, pins) in enumerate(module.instances):
            bits = {pin: expand(expression, module) for pin, expression in pins.items()}
            self.instance_pins.append(bits)
            model = kit_cell(cells, cell)
            outputs = model.outputs() if model else self.block_outputs(cell)
            for pin, nets in bits.items():
                for position, net in enumerate(reversed(nets)):
                    net = self.resolve(net)
                    if pin not in outputs:
                        self.loads.setdefault(net, []).append((index, pin, position))
            if model and "SI" in pins:
                self.scan_flops.add(index)
        self.port_out = {}
        for bit in port_bits(module, "scan_out"):
            self.port_out[self.resolve(bit)] = bit

    def block_outputs(self, cell):
        if cell in self.blocks:
            return self.blocks[cell]["outputs"]
        return {"rd_out", "Q", "QN", "Y"}

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def next_stop(self, net, inversions):
        """From a net through buffers and inverters to the next chain element."""
        stops = []
        frontier = [(self.resolve(net), inversions)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.port_out:
                stops.append(("port", self.port_out[current], parity))
            for index, pin, position in self.loads.get(current, []):
                cell, name, _ = self.module.instances[index]
                model = kit_cell(self.cells, cell)
                if model and model.function:
                    output = [port for port, direction in model.ports if direction == "output"][0]
                    target = self.instance_pins[index].get(output)
                    if target:
                        frontier.append((self.resolve(target[0]), parity + (model.function == "not")))
                elif model and pin == "SI":
                    stops.append(("flop", index, parity))
                elif cell in self.blocks and pin == "scan_in":
                    stops.append(("block", (index, position), parity))
        return stops

    def trace(self, chain):
        start = self.resolve("scan_in[%d]" % chain)
        net, parity, length, elements = start, 0, 0, []
        on_chain = set()
        while True:
            stops = self.next_stop(net, parity)
            if len(stops) != 1:
                where = "scan_in[%d]" % chain if not elements else elements[-1]
                raise ChainError("chain %d forks or ends after %s: %d successors" % (chain, where, len(stops)))
            kind, target, parity = stops[0]
            if kind == "port":
                if target != "scan_out[%d]" % chain:
                    raise ChainError("chain %d ends at %s" % (chain, target))
                return length, parity % 2, elements, on_chain
            if kind == "flop":
                if target in on_chain:
                    raise ChainError("chain %d loops at %s" % (chain, self.module.instances[target][1]))
                on_chain.add(target)
                cell, name, _ = self.module.instances[target]
                pins = self.instance_pins[target]
                if "QN" in pins:
                    net, parity = self.resolve(pins["QN"][0]), parity + 1
                elif "Q" in pins:
                    net = self.resolve(pins["Q"][0])
                else:
                    raise ChainError("scan flop %s drives nothing" % name)
                length += 1
                elements.append(name)
            else:
                index, position = target
                cell, name, _ = self.module.instances[index]
                block_length, block_parity = self.blocks[cell]["chains"][position]
                out_bits = list(reversed(self.instance_pins[index]["scan_out"]))
                net = self.resolve(out_bits[position])
                length += block_length
                parity += block_parity
                elements.append("%s.scan_in[%d]" % (name, position))


def chain_count(module):
    msb, lsb = module.ranges.get("scan_in", (0, 0))
    return abs(msb - lsb) + 1


def trace_module(module, cells, blocks):
    tracer = Tracer(module, cells, blocks)
    chains = {}
    covered = set()
    for chain in range(chain_count(module)):
        length, parity, elements, on_chain = tracer.trace(chain)
        if length == 0:
            raise ChainError("chain %d of %s holds no flop" % (chain, module.name))
        chains[chain] = (length, parity)
        covered |= on_chain
    missing = tracer.scan_flops - covered
    if missing:
        names = sorted(module.instances[index][1] for index in missing)
        raise ChainError("%d scan flops of %s are on no chain, such as %s" % (len(names), module.name,
                                                                             ", ".join(names[:5])))
    return chains, len(covered)


# WRAPPERS

def write_wrappers(path, used, physical, cells):
    lines = []
    for name in sorted(used):
        match = FLAVOUR.match(name)
        if name in cells:
            continue
        model = cells.get(match.group(1) + "R") if match else None
        if model is None:
            # Taps and other cells without pins have no model in the kit.
            if name in physical:
                lines.append("module %s;" % name)
                lines.append("endmodule")
            continue
        ports = [port for port, _ in model.ports]
        lines.append("module %s (%s);" % (name, ", ".join(ports)))
        for port, direction in model.ports:
            lines.append("  %s %s;" % (direction, port))
        lines.append("  %s u_cell (%s);" % (model.name, ", ".join(".%s(%s)" % (port, port) for port in ports)))
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist for its shift testbench.")
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block inside it")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True, help="folder for the wrappers, file list and plusargs")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    try:
        kit_paths, cells = read_kit(arguments.kit)
        blocks = {}
        used = set()
        physical = set()
        netlists = []
        for item in arguments.block:
            name, path = item.split("=", 1)
            module = read_netlist(path).get(name)
            if module is None:
                raise ChainError("%s holds no module %s" % (path, name))
            chains, flops = trace_module(module, cells, {})
            outputs = {port for port, direction in module.ports.items() if direction == "output"}
            blocks[name] = {"chains": chains, "outputs": outputs}
            used |= {cell for cell, _, _ in module.instances}
            physical |= {cell for cell, _, pins in module.instances if not pins}
            netlists.append(path)
            print("block %s: %d chains, %d flops, lengths %s" % (name, len(chains), flops,
                                                                 [chains[index][0] for index in sorted(chains)]))
        modules = read_netlist(arguments.netlist)
        top = [module for module in modules.values() if "scan_in" in module.ports]
        if len(top) != 1:
            raise ChainError("%s holds %d modules with scan ports" % (arguments.netlist, len(top)))
        top = top[0]
        chains, flops = trace_module(top, cells, blocks)
        used |= {cell for cell, _, _ in top.instances}
        physical |= {cell for cell, _, pins in top.instances if not pins}
        netlists.append(arguments.netlist)
    except ChainError as error:
        print("scan chains: %s" % error)
        return 1
    write_wrappers(os.path.join(arguments.output, "flavours.v"), used, physical, cells)
    with open(os.path.join(arguments.output, "sources.f"), "w") as handle:
        for path in kit_paths + [os.path.join(arguments.output, "flavours.v")] + netlists:
            handle.write(os.path.abspath(path) + "\n")
    with open(os.path.join(arguments.output, "chains.args"), "w") as handle:
        handle.write("+chains=%d\n" % len(chains))
        for index in sorted(chains):
            handle.write("+length%d=%d +invert%d=%d\n" % (index, chains[index][0], index, chains[index][1]))
    total = sum(length for length, _ in chains.values())
    print("%s: %d chains, %d flops of its own, %d in all, lengths %s, inverting %s" % (
        top.name, len(chains), flops, total, [chains[index][0] for index in sorted(chains)],
        [chains[index][1] for index in sorted(chains)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
