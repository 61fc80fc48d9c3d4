#!/usr/bin/env python3
"""Hold buffers of a routed lane by the pin that their chain ends at."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hierarchy import CannotRun, read_text  # noqa: E402

# Instances that the hold repair and the routed hold step name
HOLD_NAME = re.compile(r"^(hold\d+|route_hold_\d+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        raise CannotRun(f"no {name} section")
    return text[start:end]


def read_def(path):
    text = read_text(path)
    cells = {}
    for line in section(text, "COMPONENTS").splitlines()[1:]:
        match = COMPONENT.match(line)
        if match:
            cells[match[1].replace("\\", "")] = match[2]
    nets = {}
    pin_net = {}
    for statement in section(text, "NETS").split(";")[1:]:
        match = re.search(r"- (\S+)", statement)
        if not match:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(statement.split("+")[0])]
        nets[match[1]] = pins
        for pin in pins:
            pin_net[pin] = match[1]
    if not cells or not nets:
        raise CannotRun(f"{path}: no components or nets")
    return cells, nets, pin_net


def register(name):
    """A register's name without bit indices or the mapped cell's suffix."""
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


def chain_end(cells, nets, pin_net, inst):
    """The first load that is not a hold buffer, after the chain from inst."""
    for _ in range(len(cells)):
        net = pin_net.get((inst, "Y"))
        if net is None:
            raise CannotRun(f"hold buffer {inst} drives no net")
        loads = [pin for pin in nets[net] if pin[0] != inst]
        following = [pin for pin in loads if HOLD_NAME.match(pin[0])]
        if not following:
            if not loads:
                raise CannotRun(f"hold buffer {inst} has no load")
            return loads[0], net
        inst = following[0][0]
    raise CannotRun(f"the chain from {inst} does not end")


def end_class(cells, nets, pin_net, load):
    inst, pin = load
    if inst == "PIN":
        return "lane output ports"
    cell = cells.get(inst)
    if cell is None:
        raise CannotRun(f"unknown instance {inst}")
    if cell.startswith("fakeram"):
        return "SRAM inputs"
    if cell.startswith(("SDF", "DFF")):
        if pin == "SI":
            return "flop SI pins (scan shift)"
        return f"flop D pins, {register(inst)}"
    if cell.startswith("ICG"):
        return "clock gate enables"
    # A gate ahead of a register: name the register that it feeds
    net = pin_net.get((inst, "Y"))
    following = [pin for pin in nets.get(net, []) if pin[0] != inst]
    kind = cell.split("_ASAP7")[0]
    if len(following) == 1 and cells.get(following[0][0], "").startswith(("SDF", "DFF")):
        return f"{kind} inputs ahead of {register(following[0][0])}"
    return f"{kind} inputs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--group", type=int, default=2, help="name levels kept for a register group")
    args = parser.parse_args()
    try:
        cells, nets, pin_net = read_def(args.def_file)
        ends = collections.Counter()
        count = 0
        for inst in cells:
            if HOLD_NAME.match(inst):
                count += 1
                load, _ = chain_end(cells, nets, pin_net, inst)
                label = end_class(cells, nets, pin_net, load)
                parts = label.split(", ", 1)
                if len(parts) == 2:
                    label = parts[0] + ", " + ".".join(parts[1].split(".")[:args.group])
                elif " ahead of " in label:
                    head, tail = label.split(" ahead of ")
                    label = head + " ahead of " + ".".join(tail.split(".")[:args.group])
                ends[label] += 1
    except CannotRun as error:
        print(f"hold buffers: {error}")
        return 1
    if count == 0:
        print(f"hold buffers: none named in {args.def_file}")
        return 1
    width = max(len(label) for label in ends)
    print(f"{'chain ends at':<{width}}  buffers")
    for label, number in ends.most_common():
        print(f"{label:<{width}}  {number:7d}")
    print(f"{'all hold buffers':<{width}}  {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
