#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hierarchy import CannotRun, read_text  # noqa: E402


# LIBERTY
# A group is (kind, arguments, attributes, subgroups). Only the sequential
# libraries are read, for the clock pin's internal power of each flop.
LIBERTY_TOKEN = re.compile(
    r'(?P<space>\s+|/\*.*?\*/|\\\n)|(?P<string>"(?:[^"\\]|\\.)*")|(?P<word>[^\s(){}:;,"]+)|(?P<punct>[(){}:;,])', re.S)


def liberty_tokens(path):
    text = read_text(path)
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}: unparsed Liberty text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match["space"] is None:
            value = match.group()
            tokens.append(value[1:-1] if match["string"] else value)
    return tokens


def liberty_groups(path):
    tokens = liberty_tokens(path)
    index = 0

    def expect(symbol):
        nonlocal index
        if index >= len(tokens) or tokens[index] != symbol:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise CannotRun(f"{path}: expected '{symbol}' in Liberty, found '{found}'")
        index += 1

    def body():
        nonlocal index
        attributes = {}
        groups = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                index += 1
                attributes[name] = tokens[index]
                index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            expect("(")
            arguments = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index])
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                inner_attributes, inner_groups = body()
                expect("}")
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes[name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        return attributes, groups

    attributes, groups = body()
    if index != len(tokens) or not groups or groups[0][0] != "library":
        raise CannotRun(f"{path}: not a Liberty library")
    return groups[0]


def numbers(text, path):
    try:
        return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]
    except ValueError:
        raise CannotRun(f"{path}: table values are not numbers: {text}")


def table_value(table, slew, path):
    values = numbers(table[2].get("values", []), path)
    if "index_1" not in table[2]:
        if len(values) != 1:
            raise CannotRun(f"{path}: scalar power table with {len(values)} values")
        return values[0]
    index = numbers(table[2]["index_1"], path)
    if len(index) != len(values) or len(index) < 2:
        raise CannotRun(f"{path}: power table of {len(values)} values on an index of {len(index)}")
    segment = max(1, min(len(index) - 1, next((i for i, x in enumerate(index) if x >= slew), len(index) - 1)))
    x0, x1 = index[segment - 1], index[segment]
    y0, y1 = values[segment - 1], values[segment]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


class ClockPinPower:
    def __init__(self, cell, groups, clock_pin, output_pins, path):
        self.cell = cell
        self.groups = groups
        self.clock_pin = clock_pin
        self.output_pins = output_pins
        self.path = path

    def energy_terms(self, slew):
        # Mean of the rise and fall energy, for each condition and supply pin
        terms = []
        for group in self.groups:
            tables = [sub for sub in group[3] if sub[0] in ("rise_power", "fall_power")]
            if not tables:
                raise CannotRun(f"{self.path}: {self.cell} {self.clock_pin}: internal power without tables")
            energy = sum(table_value(table, slew, self.path) for table in tables) / len(tables)
            terms.append((energy, group[2].get("when")))
        return terms


def sequential_cells(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(path)
        if library[2].get("capacitive_load_unit") != ["1", "ff"] or library[2].get("voltage_unit") != "1V":
            raise CannotRun(f"{path}: energy unit is not fJ (1 fF at 1 V)")
        for group in library[3]:
            if group[0] != "cell" or not any(sub[0] in ("ff", "latch") for sub in group[3]):
                continue
            name = group[1][0]
            pins = [sub for sub in group[3] if sub[0] == "pin"]
            clock_pins = [pin for pin in pins if pin[2].get("clock") == "true"]
            outputs = [pin[1][0] for pin in pins if pin[2].get("direction") == "output"]
            if len(clock_pins) != 1 or len(outputs) != 1:
                raise CannotRun(f"{path}: {name} has {len(clock_pins)} clock pins and {len(outputs)} outputs")
            clock = clock_pins[0]
            power = [sub for sub in clock[3] if sub[0] == "internal_power"]
            if not power:
                raise CannotRun(f"{path}: {name} has no internal power on its clock pin")
            cells[name] = ClockPinPower(name, power, clock[1][0], outputs, path)
    return cells


# CONDITIONS
# Probability of a Liberty condition from the static probabilities of the
# pins, taken as independent.
CONDITION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w]*)|(?P<op>[!*&|+^()'])|(?P<const>[01]))")


def condition_probability(expression, probability):
    tokens = []
    position = 0
    while position < len(expression.rstrip()):
        match = CONDITION_TOKEN.match(expression, position)
        if not match:
            raise CannotRun(f"unparsed condition '{expression}'")
        tokens.append(match.group().strip())
        position = match.end()
    index = 0

    def primary():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = disjunction()
            if tokens[index] != ")":
                raise CannotRun(f"unbalanced condition '{expression}'")
            index += 1
        elif token in ("0", "1"):
            value = float(token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = probability(token)
        else:
            raise CannotRun(f"unparsed condition '{expression}'")
        while index < len(tokens) and tokens[index] == "'":
            value = 1 - value
            index += 1
        return value

    def conjunction():
        nonlocal index
        value = primary()
        while index < len(tokens) and tokens[index] not in ("+", "|", "^", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            value *= primary()
        return value

    def disjunction():
        nonlocal index
        value = conjunction()
        while index < len(tokens) and tokens[index] in ("+", "|", "^"):
            operator = tokens[index]
            index += 1
            other = conjunction()
            value = value + other - (2 if operator == "^" else 1) * value * other
        return value

    result = disjunction()
    if index != len(tokens):
        raise CannotRun(f"unparsed condition '{expression}'")
    return result


# ACTIVITY
# One line a pin or port: toggles a second and static probability.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<probability>\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            density = float(match["density"])
            probability = float(match["probability"])
        except (TypeError, ValueError):
            raise CannotRun(f"{path}:{number}: unparsed activity line '{line[:100]}'")
        if not (math.isfinite(density) and density >= 0 and 0 <= probability <= 1):
            raise CannotRun(f"{path}:{number}: activity out of range '{line[:100]}'")
        activity[re.sub(r"\\(.)", r"\1", match["name"])] = (density, probability)
    if not activity:
        raise CannotRun(f"{path}: no activity lines")
    return activity


def pin_activity(activity, instance, pin, path):
    name = f"{instance}.{pin}"
    if name not in activity:
        raise CannotRun(f"{path}: no activity for pin {name}")
    return activity[name]


# INSTANCE POWER
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instance_power(path):
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != POWER_HEADER:
        raise CannotRun(f"{path}: header is not {' '.join(POWER_HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed row '{line[:100]}'")
        # Liberty's internal energy may fall below zero on some arcs, so an
        # instance's internal power may be slightly negative; the rest may not.
        internal, switching, leakage, total = values
        if not (all(math.isfinite(value) for value in values) and min(switching, leakage, total) >= 0):
            raise CannotRun(f"{path}:{number}: power out of range '{line[:100]}'")
        if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
            raise CannotRun(f"{path}:{number}: total is not internal + switching + leakage '{line[:100]}'")
        if fields[0] in power:
            raise CannotRun(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], values)
    if not power:
        raise CannotRun(f"{path}: no instance rows")
    return power


# NETLIST
# A flat netlist of one module: declarations, assignments of one net to
# another, and instances whose pins connect nets, bits, constants or
# concatenations of them.
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<punct>[()\[\]{}:;,.=])", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.ports = set()
        self.tokens = self.tokenize(read_text(path))
        self.index = 0
        self.parse()

    def tokenize(self, text):
        tokens = []
        position = 0
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                raise CannotRun(f"{self.path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
            position = match.end()
            if match["space"] is None:
                tokens.append(match.group()[1:] if match["escaped"] else match.group())
        return tokens

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CannotRun(f"{self.path}: unexpected end of the netlist")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise CannotRun(f"{self.path}: expected '{expected}', found '{token}' near token {self.index}")
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def net(self):
        token = self.take()
        if token == "{":
            nets = []
            while self.peek() != "}":
                nets.extend(self.net())
                if self.peek() == ",":
                    self.take()
            self.take("}")
            return nets
        if re.fullmatch(r"\d+'[bBdDhHoO]\S+|\d+", token):
            return []
        if self.peek() == "[":
            self.take()
            bit = self.take()
            self.take("]")
            token = f"{token}[{bit}]"
        return [token]

    def parse(self):
        self.take("module")
        self.take()
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                if self.peek() == "[":
                    for expected in ("[", None, ":", None, "]"):
                        self.take(expected)
                while True:
                    name = self.take()
                    if keyword != "wire":
                        self.ports.add(name)
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            elif keyword == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                if len(left) != 1 or len(right) != 1:
                    raise CannotRun(f"{self.path}: unparsed assignment to {left}")
                self.alias[left[0]] = right[0]
            else:
                name = self.take()
                if name in self.instances:
                    raise CannotRun(f"{self.path}: instance {name} declared twice")
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.net() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.instances[name] = (keyword, pins)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.loads[self.resolve(net)].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise CannotRun(f"{self.path}: pin {instance}.{pin} is not connected to one net")
        return self.resolve(nets[0])


# CLASSES
CELL_NAME = re.compile(r"^(?P<family>\w+?)_ASAP7_75t_(?P<flavour>L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLERxp5|FILLER|DECAPx\d+|TAPCELL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|INVx\d+|INVxp\d+|CKINVDCx\d+|HB\dxp67)$")
HOLD_CELL = re.compile(r"^HB\dxp67$")
GATE = re.compile(r"^ICGx")
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF|DHL|DLL|ASYNC_DFF)")
COMBINATIONAL = re.compile(
    r"^(A2O1A1I|A2O1A1O1I|O2A1O1I|AOI?\d+|OAI?\d+|AND\d|OR\d|NAND\d|NOR\d|XN?OR\d|MAJI?|FA|HA|TIEHI|TIELO)x")
# The repair before routing names its buffers hold1, hold2 and so on, and the
# step after routing names its delay cells route_hold_1 and so on.
HOLD_NAME = re.compile(r"^(?P<source>hold|route_hold_)\d+$")
HOLD_SOURCES = {"hold": "named holdN by the repair before routing",
                "route_hold_": "named route_hold_N by the step after routing"}
# A clock gate split before the clock tree keeps its name, and its clones
# take the name with _clone1, _clone2 and so on.
CLONE_NAME = re.compile(r"^(?P<original>.+)_clone\d+$")


def cell_kind(cell, macro_mw, sequential):
    if cell in macro_mw:
        return "sram"
    match = CELL_NAME.match(cell)
    if not match:
        raise CannotRun(f"cell {cell} is neither a standard cell nor a macro with an estimate")
    family = match["family"]
    if PHYSICAL.match(family):
        return "physical"
    if GATE.match(family):
        return "gate"
    if BUFFER.match(family):
        return "buffer"
    if SEQUENTIAL.match(family):
        if cell not in sequential:
            raise CannotRun(f"flop {cell} is in none of the Liberty files")
        return "flop"
    if COMBINATIONAL.match(family):
        return "combinational"
    raise CannotRun(f"cell {cell} can't be classified")


# CLOCK NETWORK
# From the clk port through buffers, inverters and clock gates to the clock
# pins of flops and SRAMs. Each object is keyed by its nearest gate above it
# (None on the free clock).
def trace_clock(netlist, kinds, sequential, clock_port):
    if clock_port not in netlist.ports:
        raise CannotRun(f"{netlist.path}: no port {clock_port}")
    tree, gates, flops, srams = {}, {}, {}, {}
    queue = [(netlist.resolve(clock_port), None, None)]
    visited = set()
    while queue:
        net, driver, gate = queue.pop()
        if net in visited:
            raise CannotRun(f"{netlist.path}: clock net {net} reached twice")
        visited.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if (instance, pin) == driver:
                continue
            cell = netlist.instances[instance][0]
            kind = kinds[instance]
            if kind == "buffer" and pin == "A":
                tree[instance] = gate
                queue.append((netlist.pin_net(instance, "Y"), (instance, "Y"), gate))
            elif kind == "gate" and pin == "CLK":
                gates[instance] = gate
                queue.append((netlist.pin_net(instance, "GCLK"), (instance, "GCLK"), instance))
            elif kind == "flop" and pin == sequential[cell].clock_pin:
                flops[instance] = gate
            elif kind == "sram" and pin.lower() == "clk":
                srams[instance] = gate
            else:
                raise CannotRun(f"clock net {net} reaches {instance}.{pin} ({cell}), no buffer, gate or clock pin")
    # Spare flip-flops have their clock tied low and stay outside the tree.
    missing = [name for name, kind in kinds.items()
               if kind in ("flop", "gate") and name not in flops and name not in gates and not name.startswith("spare_")]
    if missing:
        raise CannotRun(f"{len(missing)} flops or gates are not clocked from {clock_port}, for example {missing[0]}")
    return tree, gates, flops, srams


def clock_pin_power(instance, cell, activity, slew, path):
    density, _ = pin_activity(activity, instance, cell.clock_pin, path)
    energy = 0.0
    for term, condition in cell.energy_terms(slew):
        duty = 1.0
        if condition is not None:
            duty = condition_probability(condition, lambda pin: pin_activity(activity, instance, pin, path)[1])
        energy += term * duty
    return energy * 1e-15 * density


def register_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


# TABLES
def mw(value):
    return f"{value * 1e3:.3f}"


def rst_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def title(text, underline="="):
    return f"{text}\n{underline * len(text)}\n"


# An estimate has a total only, and clock pins are no instances of their own.
class Group:
    def __init__(self, label, instances=True):
        self.label = label
        self.instances = instances
        self.count = 0
        self.power = [0.0, 0.0, 0.0]
        self.estimate = 0.0

    def add(self, values, count=1, estimate=0.0):
        self.count += count
        self.power = [total + value for total, value in zip(self.power, values)]
        self.estimate += estimate

    def total(self):
        return sum(self.power) + self.estimate


def combine(label, groups):
    combined = Group(label)
    for group in groups:
        combined.add(group.power, group.count if group.instances else 0, group.estimate)
    return combined


# A row of the main table: label, instance count or None, the three parts
# or None, and the total, in W.
def table_entry(group, parts=True):
    shown = parts and (any(group.power) or not group.estimate)
    return group.label, group.count, list(group.power) if shown else None, group.total()


def rst_row(row):
    label, count, parts, total = row
    return ([label, "" if count is None else f"{count:,}"]
            + ([mw(value) for value in parts] if parts else ["", "", ""]) + [mw(total)])


# MACHINE-READABLE TABLE
# Comment lines start with #, figures are in mW and an empty field is a
# figure that the group does not have.
TSV_HEADER = ["group", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]


def tsv_row(row):
    label, count, parts, total = row
    if "\t" in label:
        raise CannotRun(f"group label '{label}' holds a tab")
    figures = [f"{value * 1e3:.6f}" for value in parts] if parts else ["", "", ""]
    return "\t".join([label, "" if count is None else str(count)] + figures + [f"{total * 1e3:.6f}"])


def read_table_tsv(path):
    comments = []
    header = None
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            comments.append(line.lstrip("#").strip())
            continue
        fields = line.split("\t")
        if header is None:
            if fields != TSV_HEADER:
                raise CannotRun(f"{path}:{number}: header is not {' '.join(TSV_HEADER)}")
            header = fields
            continue
        try:
            if len(fields) != len(TSV_HEADER) or not fields[0]:
                raise ValueError
            count = int(fields[1]) if fields[1] else None
            parts = [float(field) for field in fields[2:5] if field]
            total = float(fields[5])
            if len(parts) not in (0, 3):
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed row '{line[:100]}'")
        if not all(math.isfinite(value) and value >= 0 for value in parts + [total]) or (count or 0) < 0:
            raise CannotRun(f"{path}:{number}: figure out of range '{line[:100]}'")
        if fields[0] in rows:
            raise CannotRun(f"{path}:{number}: group '{fields[0]}' listed twice")
        rows[fields[0]] = total * 1e-3
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return comments, rows


# Rounded first, so that a change below the last digit shows no sign of its own
def change_text(before, after):
    change = after - before
    percent = f"{round(change / before * 100, 1) + 0.0:+.1f}" if before > 0 else ""
    return f"{round(change * 1e3, 3) + 0.0:+.3f}", percent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--clock-slew", type=float, default=15.0)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--tsv")
    parser.add_argument("--label")
    parser.add_argument("--before")
    parser.add_argument("--max-hold-buffers", type=int)
    parser.add_argument("--min-logic-reduction", type=float)
    args = parser.parse_args()

    if args.min_logic_reduction is not None and args.before is None:
        raise CannotRun("--min-logic-reduction needs --before, the table to compare with")
    args.tsv = args.tsv or str(Path(args.table).with_suffix(".tsv"))
    args.label = args.label or f"{args.run} and {args.netlist}"
    for output in (args.table, args.gates, args.tsv):
        Path(output).unlink(missing_ok=True)
    run = Path(args.run)
    power_path = run / "power" / "instances.tsv"
    activity_path = run / "activity" / "activity.tcl"
    report_path = run / "report.json"

    # INPUTS
    try:
        signoff_mw = float(json.loads(read_text(report_path))["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise CannotRun(f"{report_path}: no figure power_mw")
    try:
        macro_mw = tomllib.loads(read_text(args.limits))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError):
        raise CannotRun(f"{args.limits}: no [power] macro_mw")
    sequential = sequential_cells(args.liberty)
    power = read_instance_power(power_path)
    activity = read_activity(activity_path)
    netlist = Netlist(args.netlist)
    before_comments, before = read_table_tsv(args.before) if args.before else ([], None)

    if set(power) != set(netlist.instances):
        only_power = sorted(set(power) - set(netlist.instances))
        only_netlist = sorted(set(netlist.instances) - set(power))
        raise CannotRun(f"instances differ: {len(only_power)} only in {power_path} {only_power[:2]}, "
                        f"{len(only_netlist)} only in {args.netlist} {only_netlist[:2]}")
    for name, (cell, _) in power.items():
        if netlist.instances[name][0] != cell:
            raise CannotRun(f"{name} is {cell} in {power_path} and {netlist.instances[name][0]} in {args.netlist}")
    kinds = {name: cell_kind(cell, macro_mw, sequential) for name, (cell, _) in power.items()}

    # CLASSIFY
    tree, gates, flops, srams = trace_clock(netlist, kinds, sequential, args.clock_port)
    clock_density = activity.get(args.clock_port, (0.0, 0.0))[0]
    if clock_density <= 0:
        raise CannotRun(f"{activity_path}: no toggle rate for the port {args.clock_port}")

    # GATE CLONES
    # A clone gets its gate's enable, possibly through other buffers, so its
    # GCLK must toggle as the gate's does.
    original = {}
    cloned = {}
    for name in gates:
        match = CLONE_NAME.match(name)
        original[name] = match["original"] if match and match["original"] in gates else name
        if original[name] != name:
            cloned.setdefault(original[name], []).append(name)
    for gate, clones in cloned.items():
        gate_density = pin_activity(activity, gate, "GCLK", activity_path)[0]
        for name in clones:
            density = pin_activity(activity, name, "GCLK", activity_path)[0]
            if not math.isclose(density, gate_density, rel_tol=0.01, abs_tol=1e-4 * clock_density):
                raise CannotRun(f"clone {name} toggles GCLK at {density:g}/s, its gate {gate} at {gate_density:g}/s")
            if gates[name] != gates[gate]:
                raise CannotRun(f"clone {name} sits under {gates[name]}, its gate {gate} under {gates[gate]}")
    clone_count = sum(len(clones) for clones in cloned.values())

    sram_liberty = {cell: Group(f"{cell}, Liberty") for cell in macro_mw}
    sram_estimate = {cell: Group(f"{cell}, specification ({macro_mw[cell]} mW each)") for cell in macro_mw}
    groups = {key: Group(label, key != "clock_pins") for key, label in [
        ("tree", "clock tree buffers"), ("gate", "clock gates"), ("clock_pins", "flip-flops, clock pins"),
        ("hold", "hold buffers"), ("flop_rest", "flip-flops less clock pins"),
        ("combinational", "combinational cells"), ("buffer", "other buffers and inverters"),
        ("physical", "fill, decap and tap cells")]}
    clock_part = {}
    hold_cells = defaultdict(lambda: defaultdict(int))
    other_hold_cells = defaultdict(int)
    for name, (cell, values) in power.items():
        kind = kinds[name]
        internal, switching, leakage, _ = values
        if kind == "sram":
            sram_liberty[cell].add(values[:3])
            sram_estimate[cell].add([0.0, 0.0, 0.0], estimate=macro_mw[cell] * 1e-3)
        elif kind == "flop":
            part = clock_pin_power(name, sequential[cell], activity, args.clock_slew, activity_path)
            if part > internal * 1.01:
                raise CannotRun(f"{name}: clock pin part {mw(part)} mW exceeds the flop's internal {mw(internal)} mW")
            part = min(part, internal)
            clock_part[name] = part
            groups["clock_pins"].add([part, 0.0, 0.0])
            groups["flop_rest"].add([internal - part, switching, leakage])
        elif kind == "buffer" and name in tree:
            groups["tree"].add(values[:3])
        elif kind == "buffer" and HOLD_NAME.match(name):
            groups["hold"].add(values[:3])
            hold_cells[HOLD_NAME.match(name)["source"]][CELL_NAME.match(cell)["family"]] += 1
        else:
            if kind == "buffer" and HOLD_CELL.match(CELL_NAME.match(cell)["family"]):
                other_hold_cells[re.sub(r"\d+$", "", name)] += 1
            groups[kind].add(values[:3])
    for name in tree:
        if HOLD_CELL.match(CELL_NAME.match(netlist.instances[name][0])["family"]):
            raise CannotRun(f"hold buffer cell {name} drives a clock net")

    sram_liberty_all = combine("SRAMs, Liberty", sram_liberty.values())
    sram_estimate_all = combine("SRAMs, specification's estimate", sram_estimate.values())
    clock_network = combine("clock network", [groups[key] for key in ("tree", "gate", "clock_pins")])
    rest = combine("rest of the logic", [groups[key] for key in ("flop_rest", "combinational", "buffer", "physical")])
    logic = combine("logic (all but the SRAMs)", [clock_network, groups["hold"], rest])
    srams_all = combine("SRAMs, Liberty and estimate", [sram_liberty_all, sram_estimate_all])
    srams_all.count = sram_liberty_all.count
    everything = combine("all instances and SRAM estimates", [srams_all, logic])
    instance_sum = sum(values[3] for _, values in power.values())
    if not math.isclose(everything.total(), instance_sum + sum(g.total() for g in sram_estimate.values()), abs_tol=1e-9):
        raise CannotRun("the groups do not add up to the instance power")
    if abs(everything.total() * 1e3 - signoff_mw) > args.tolerance:
        raise CannotRun(f"instances.tsv and the SRAM estimates add to {mw(everything.total())} mW, "
                        f"report.json gives power_mw {signoff_mw:.3f} mW (tolerance {args.tolerance} mW)")

    # CHECK OF THE CLOCK PIN PART
    # A flop whose other pins never toggle spends internal power on its clock
    # pin alone, so the derived part must match its whole figure.
    ratios = []
    for name, part in clock_part.items():
        cell, values = power[name]
        others = [pin for pin in netlist.instances[name][1] if pin != sequential[cell].clock_pin]
        if values[0] > 0 and all(pin_activity(activity, name, pin, activity_path)[0] == 0 for pin in others):
            ratios.append(part / values[0])
    if ratios and not 0.95 <= sorted(ratios)[len(ratios) // 2] <= 1.05:
        raise CannotRun(f"on flops with idle data pins the derived clock pin part is "
                        f"{sorted(ratios)[len(ratios) // 2]:.3f} of their internal power")

    # MAIN TABLE
    header = ["group", "instances", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]
    rows = [table_entry(group) for group in sram_liberty.values()]
    rows.append(table_entry(sram_liberty_all))
    rows += [table_entry(group) for group in sram_estimate.values()]
    rows.append(table_entry(sram_estimate_all))
    rows.append(table_entry(srams_all, parts=False))
    rows += [table_entry(groups[key]) for key in ("tree", "gate", "clock_pins")]
    rows.append(table_entry(clock_network))
    rows.append(table_entry(groups["hold"]))
    rows += [table_entry(groups[key]) for key in ("flop_rest", "combinational", "buffer", "physical")]
    rows.append(table_entry(rest))
    rows.append(table_entry(logic))
    if everything.count != len(power):
        raise CannotRun(f"the groups hold {everything.count} instances of {len(power)}")
    rows.append(table_entry(everything))
    rows.append(("sign-off figure (report.json power_mw)", None, None, signoff_mw * 1e-3))
    table_rows = [rst_row(row) for row in rows]

    # BEFORE AND AFTER
    before_text = []
    if before is not None:
        # The SRAM estimates' labels carry each grade's macro power, so a
        # table of the other grade's is matched on the rest of the label.
        def group_key(label):
            return re.sub(r" \([0-9.]+ mW each\)$", "", label)
        keys = {group_key(row[0]): row[0] for row in rows}
        renamed = {keys.get(group_key(label), label): value for label, value in before.items()}
        if len(renamed) == len(before):
            before = renamed
        labels = [row[0] for row in rows]
        if set(before) != set(labels):
            raise CannotRun(f"{args.before} has other groups than this table: "
                            f"{sorted(set(before) - set(labels))[:3]} only there, "
                            f"{sorted(set(labels) - set(before))[:3]} only here")
        if before[logic.label] <= 0:
            raise CannotRun(f"{args.before}: no logic power to compare with")
        header += ["before (mW)", "change (mW)", "change (%)"]
        table_rows = [table_row + [mw(before[row[0]]), *change_text(before[row[0]], row[3])]
                      for table_row, row in zip(table_rows, rows)]
        source = f" ({before_comments[0]})" if before_comments else ""
        before_text = [f"The before column is {args.before}{source}, and the change is from it to this run.", ""]
    logic_change = logic.total() - before[logic.label] if before is not None else None

    inputs = f"{power_path}, {activity_path}, {report_path}, {args.netlist} and {args.limits}"
    hold_text = " and ".join(
        f"{sum(hold_cells[source].values()):,} {description}"
        + (" (" + ", ".join(f"{count:,} {family}" for family, count in sorted(hold_cells[source].items())) + ")"
           if hold_cells[source] else "") for source, description in HOLD_SOURCES.items())
    other_hold_text = ", ".join(f"{count} named {prefix}N" for prefix, count in sorted(other_hold_cells.items()))
    ratio_text = (f"On the {len(ratios):,} flops whose other pins never toggle, so that their internal power is "
                  f"the clock pin's alone, it gives {min(ratios):.3f} to {max(ratios):.3f} of their figure "
                  f"in the instance power." if ratios else "No flop has idle data pins, so the part is unchecked.")
    macro_rows = [[name, power[name][0]] + [mw(value) for value in power[name][1]]
                  + [f"{macro_mw[power[name][0]]:.3f}"] for name in sorted(srams) + sorted(
                      set(name for name, kind in kinds.items() if kind == "sram") - set(srams))]
    text = [
        title("Lane power by group"),
        f"Generated by checks/power_table.py from {inputs}.",
        "",
        f"Power at TT with the workload activity. The sum of the instance power and the specification's "
        f"SRAM estimates is {mw(everything.total())} mW against the sign-off figure of {signoff_mw:.3f} mW.",
        "",
        *before_text,
        rst_table(header, table_rows),
        "",
        f"- The clock network is the net of the ``{args.clock_port}`` port and every net below it through buffers, "
        f"inverters and the clock gates' GCLK outputs. Tree buffers are the buffers and inverters that drive "
        f"those nets. Their switching power includes the load of the clock pins.",
        f"- The clock pin part of each flop is the internal power of the CLK pin's groups in the TT Liberty, "
        f"for VDD and VSS, at a clock slew of {args.clock_slew:g} ps, each group weighted by the probability "
        f"of its condition from the static probabilities of the flop's pins and multiplied by the CLK pin's "
        f"toggle rate. {ratio_text}",
        f"- Hold buffers are {groups['hold'].count:,} instances: {hold_text}. "
        f"HB cells under other names ({other_hold_text or 'none'}) count as other buffers.",
        f"- The {len(gates):,} clock gates are {len(gates) - clone_count:,} from the RTL and {clone_count:,} "
        f"clones of {len(cloned):,} of them, which the flow adds before the clock tree.",
        f"- The SRAM rows give each macro's own Liberty power and, separately, the specification's fixed "
        f"estimate per macro, and sign-off adds both. The estimates have no split into internal, switching "
        f"and leakage power, so only the totals include them.",
        "",
        title("SRAM macros", "-"),
        rst_table(["instance", "cell", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                   "estimate (mW)"], macro_rows),
        "",
    ]
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(text))
    Path(args.tsv).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tsv).write_text("\n".join([f"# generated by checks/power_table.py from {args.label}",
                                         "\t".join(TSV_HEADER)] + [tsv_row(row) for row in rows]) + "\n")

    # CLOCK GATES
    clock_frequency = clock_density / 2
    # Clones count under their gate
    fold = {None: None, **original}
    below = defaultdict(lambda: {"flops": Group(""), "clock_pins": 0.0, "tree": Group(""), "srams": 0, "gates": 0})
    for name, gate in flops.items():
        below[fold[gate]]["flops"].add(power[name][1][:3])
        below[fold[gate]]["clock_pins"] += clock_part[name]
    for name, gate in tree.items():
        below[fold[gate]]["tree"].add(power[name][1][:3])
    for name, gate in srams.items():
        below[fold[gate]]["srams"] += 1
    for name, gate in gates.items():
        if original[name] == name:
            below[fold[gate]]["gates"] += 1
    gate_rows = []
    for name in gates:
        if original[name] != name:
            continue
        gclk_density = pin_activity(activity, name, "GCLK", activity_path)[0]
        enable = pin_activity(activity, name, "ENA", activity_path)[1]
        entry = below[name]
        clones = cloned.get(name, [])
        gate_power = sum(power[instance][1][3] for instance in [name] + clones)
        gate_rows.append((entry["flops"].total() + entry["tree"].total(), [
            name, len(clones), f"{gclk_density / clock_density:.4f}", f"{enable:.4f}", entry["flops"].count,
            mw(entry["flops"].total()), mw(entry["clock_pins"]), entry["tree"].count, mw(entry["tree"].total()),
            mw(gate_power), entry["srams"], entry["gates"]]))
    gate_rows.sort(key=lambda row: (-row[0], row[1][0]))
    free = below[None]
    gate_header = ["gate", "clones", "GCLK / clk", "ENA high", "flops", "flops (mW)", "their clock pins (mW)",
                   "tree buffers", "buffers (mW)", "gate (mW)", "SRAMs", "gates"]
    gate_table_rows = [row for _, row in gate_rows]
    gate_table_rows.append([f"free clock (``{args.clock_port}``, no gate)", "", "1.0000", "", free["flops"].count,
                            mw(free["flops"].total()), mw(free["clock_pins"]), free["tree"].count,
                            mw(free["tree"].total()), "", free["srams"], free["gates"]])

    quiet = defaultdict(lambda: [0, 0.0, 0.0])
    for name, gate in flops.items():
        if gate is not None:
            continue
        output = sequential[power[name][0]].output_pins[0]
        if pin_activity(activity, name, output, activity_path)[0] / clock_frequency < 0.01:
            entry = quiet[register_name(name)]
            entry[0] += 1
            entry[1] += power[name][1][3]
            entry[2] += clock_part[name]
    quiet_rows = sorted(quiet.items(), key=lambda item: (-item[1][1], item[0]))
    quiet_count = sum(entry[0] for entry in quiet.values())
    quiet_power = sum(entry[1] for entry in quiet.values())
    quiet_clock = sum(entry[2] for entry in quiet.values())
    quiet_table = [[register, count, mw(total), mw(clock)] for register, (count, total, clock) in quiet_rows[:20]]
    quiet_table.append([f"all {len(quiet_rows)} registers", quiet_count, mw(quiet_power), mw(quiet_clock)])

    text = [
        title("Lane clock gates at the workload"),
        f"Generated by checks/power_table.py from {inputs}.",
        "",
        f"Each gate's duty is its GCLK toggle rate over that of the ``{args.clock_port}`` port, and the static "
        f"probability of its ENA pin. Flops and tree buffers count under the nearest gate above them. "
        f"Power is the instances' whole power at TT, and the clock pin part is derived as in the power table.",
        "",
        f"A gate that the flow splits before the clock tree has one row, with its clones (named after it with "
        f"_clone1, _clone2 and so on) and everything below them folded in, and its gate power includes "
        f"the clones'. The flow added {clone_count:,} clones to {len(cloned):,} gates.",
        "",
        rst_table(gate_header, gate_table_rows),
        "",
        title("Free clock flops whose output rarely toggles", "-"),
        f"Of the {free['flops'].count:,} flops on the free clock ({mw(free['flops'].total())} mW), "
        f"{quiet_count:,} ({mw(quiet_power)} mW, {mw(quiet_clock)} mW of it at their clock pins) have an output "
        f"that toggles in less than 1% of the clock cycles. By register, largest first:",
        "",
        rst_table(["register", "flops", "power (mW)", "clock pins (mW)"], quiet_table),
        "",
    ]
    Path(args.gates).write_text("\n".join(text))

    print(f"power table: {mw(everything.total())} mW against the sign-off figure of {signoff_mw:.3f} mW; "
          f"clock network {mw(clock_network.total())} mW, hold buffers {mw(groups['hold'].total())} mW")
    print(f"written {args.table}, {args.tsv} and {args.gates}")
    if logic_change is not None:
        change_mw, change_percent = change_text(before[logic.label], logic.total())
        print(f"{logic.label}: {mw(before[logic.label])} mW before, {mw(logic.total())} mW now, "
              f"{change_mw} mW ({change_percent}%)")

    # TARGETS
    missed = 0
    if args.max_hold_buffers is not None:
        count = groups["hold"].count
        passed = count <= args.max_hold_buffers
        missed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  hold buffers: {count:,} in the lane, "
              f"at most {args.max_hold_buffers:,}")
    if args.min_logic_reduction is not None:
        reduction = -logic_change / before[logic.label] * 100
        passed = reduction >= args.min_logic_reduction
        missed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  logic power reduction: {reduction:.1f}% "
              f"({mw(logic.total())} mW against {mw(before[logic.label])} mW before), "
              f"at least {args.min_logic_reduction:g}%")
    if missed:
        print(f"FAIL  power targets: {missed} missed")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"FAIL  power table: {error}")
        sys.exit(1)
