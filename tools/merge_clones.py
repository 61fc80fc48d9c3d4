"""Folds the clock gate clones that the flow makes before its clock tree back
into their gates, for the equivalence job.

A clone named GATE_cloneN is folded only where it is the same cell as GATE,
and its clock, enable and test enable inputs reach the same source as the
gate's through buffers and inverters alone, with the same polarity. Its
output net then joins the gate's, and the clone is removed. Anything else
stops the script, so that a clone that differs is never hidden.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);[ \t]*\n?", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
GATE_PINS = ("CLK", "ENA", "SE")


def fail(message):
    print(f"merge_clones: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    text = sys.stdin.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (cell, pins, match)
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = (cell, pins)

    # Source of a net through buffers and inverters, and its polarity
    def source(net):
        inverted = False
        for _ in range(200):
            if net not in drivers:
                return net, inverted
            cell, pins = drivers[net]
            if re.match(r"(BUF|HB)", cell):
                net = pins["A"]
            elif cell.startswith("INV"):
                net = pins["A"]
                inverted = not inverted
            else:
                return net, inverted
        fail(f"no source found for {net}")

    joined = {}
    removed = []
    for name, (cell, pins, match) in instances.items():
        found = re.fullmatch(r"(.*)_clone\d+", name)
        if not cell.startswith("ICG") or not found:
            continue
        gate = found.group(1)
        if gate not in instances:
            fail(f"{name} has no gate {gate}")
        gate_cell, gate_pins, _ = instances[gate]
        if gate_cell != cell:
            fail(f"{name} is a {cell} and {gate} a {gate_cell}")
        for pin in GATE_PINS:
            if source(pins[pin]) != source(gate_pins[pin]):
                fail(f"{name}/{pin} comes from {source(pins[pin])}, {gate}/{pin} from {source(gate_pins[pin])}")
        joined[pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(match)
    if not removed:
        fail("no clock gate clone found")

    for match in sorted(removed, key=lambda match: match.start(), reverse=True):
        text = text[:match.start()] + text[match.end():]
    text = IDENTIFIER.sub(lambda match: joined.get(match.group(0), match.group(0)), text)

    # Wire declarations that now name the same net twice
    lines = []
    declared = set()
    for line in text.split("\n"):
        if line.strip().startswith("wire "):
            if line.strip() in declared:
                continue
            declared.add(line.strip())
        lines.append(line)
    sys.stdout.write("\n".join(lines))
    print(f"merge_clones: {len(removed)} clones folded into their gates", file=sys.stderr)


if __name__ == "__main__":
    main()
