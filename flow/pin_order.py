#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

# Orientation of a pin's placed shape: the rectangle corners map as below.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGE_ORDER = ["south", "east", "north", "west"]

# MIRRORED INSTANCES
def lane_note(width):
    return f"""\
The positions are those of the lane in its own R0 orientation, in which the
west instances ``u_lane0`` and ``u_lane2`` are placed. The east instances
``u_lane1`` and ``u_lane3`` are placed MY, which mirrors the lane about its
vertical centre line. A pin at (x, y) in this table then stands at
({width:g} - x, y) in the instance, on its west edge, and the order along the
edge from south to north is unchanged. At the top, the instance's origin is
added to that position.
"""


class DefError(Exception):
    pass


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        raise DefError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]

    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"{path}: PINS says {section.group(1)}, found {len(statements)}")

    pins = []
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise DefError(f"{path}: unparsed pin statement '{statement[:60]}'")
        name = words[1]
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not direction or len(layers) != 1 or len(places) != 1:
            raise DefError(f"{path}: pin {name} has no direction, or not exactly one shape and place")
        layer, *corners = layers[0]
        x, y, orientation = places[0]
        if orientation not in ORIENTATIONS:
            raise DefError(f"{path}: pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        (ax, ay), (bx, by) = turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))
        box = (int(x) + min(ax, bx), int(y) + min(ay, by), int(x) + max(ax, bx), int(y) + max(ay, by))
        edges = []
        if box[1] == die[1]:
            edges.append("south")
        if box[3] == die[3]:
            edges.append("north")
        if box[0] == die[0]:
            edges.append("west")
        if box[2] == die[2]:
            edges.append("east")
        if len(edges) != 1:
            raise DefError(f"{path}: pin {name} touches {len(edges)} die edges")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "edge": edges[0],
            "layer": layer,
            "x": (box[0] + box[2]) / 2 / scale,
            "y": (box[1] + box[3]) / 2 / scale,
        })
    return design.group(1), [value / scale for value in die], pins


def edge_order(pin):
    along = pin["x"] if pin["edge"] in ("south", "north") else pin["y"]
    return (EDGE_ORDER.index(pin["edge"]), along, pin["name"])


def write_table(design, die, pins, def_path, command, out):
    title = f"Pin order of {design}"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(
        f"This table is generated from the routed layout ({def_path}) by ``{command}``, and it is not "
        "edited by hand. The floorplan check holds the placed pins to it, so the layout and this table "
        "cannot drift apart.", 80) + [""]
    lines += textwrap.wrap(
        f"The outline is {die[2] - die[0]:g} x {die[3] - die[1]:g} um. Positions are the centres of the pin "
        "shapes in um from the lower left corner. The edges follow in the order south, east, north and "
        "west, and the pins of an edge from west to east or from south to north. Supply pins are straps "
        "across the outline and are given by the abstract, not here.", 80) + [""]
    if design == "rdr_lane":
        lines += lane_note(die[2] - die[0]).splitlines() + [""]
    lines += [
        ".. csv-table::",
        "   :header: pin, direction, edge, layer, x (um), y (um)",
        "",
    ]
    for pin in sorted(pins, key=edge_order):
        lines.append(f"   {pin['name']}, {pin['direction']}, {pin['edge']}, {pin['layer']}, "
                     f"{pin['x']:.3f}, {pin['y']:.3f}")
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", required=True, help="the command to name in the table's text")
    args = parser.parse_args()
    try:
        design, die, pins = read_pins(args.def_file)
    except DefError as error:
        sys.exit(f"pin order: {error}")
    if not pins:
        sys.exit(f"pin order: {args.def_file} has no signal pins")
    with open(args.out, "w") as out:
        write_table(design, die, pins, args.def_file, args.command, out)
    print(f"pin order: {len(pins)} pins of {design} written to {args.out}")


if __name__ == "__main__":
    main()
