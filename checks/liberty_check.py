#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PORT_PREFIXES = ("in_", "out_", "s_axil_")


class LibertyError(Exception):
    pass


# LIBERTY READER
# Groups, attributes and tables of the subset that write_timing_model emits
def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_group(stream, name, args):
    group = {"name": name, "args": args, "attributes": {}, "groups": []}
    while True:
        token = next(stream, None)
        if token is None:
            raise LibertyError(f"group {name} is not closed")
        if token == "}":
            return group
        word = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            if next(stream) != ";":
                raise LibertyError(f"attribute {word} has no ';'")
            group["attributes"][word] = value.strip('"')
        elif following == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            after = next(stream)
            if after == "{":
                group["groups"].append(parse_group(stream, word, values))
            elif after == ";":
                group["attributes"].setdefault(word, values)
            else:
                raise LibertyError(f"unparsed statement {word} ({values}) {after}")
        else:
            raise LibertyError(f"unparsed statement {word} {following}")


def read_liberty(path):
    stream = tokens(open(path).read())
    if next(stream, None) != "library" or next(stream) != "(":
        raise LibertyError(f"{path} does not start with a library group")
    name = next(stream).strip('"')
    if next(stream) != ")" or next(stream) != "{":
        raise LibertyError(f"{path}: unparsed library header")
    return parse_group(stream, "library", [name])


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


def lookup(table, templates, first, second):
    """A table's value at the two variables given by name, linear between its points."""
    template = templates[table["args"][0]] if table["args"] and table["args"][0] in templates else {}
    variables = [template.get("variable_1"), template.get("variable_2")]
    index_1 = numbers(table["attributes"].get("index_1", template.get("index_1", [])))
    index_2 = numbers(table["attributes"].get("index_2", template.get("index_2", [])))
    values = numbers(table["attributes"]["values"])
    if table["args"] and table["args"][0] == "scalar":
        return values[0]
    wanted = []
    for variable in variables:
        if variable is None:
            wanted.append(None)
        elif variable in first:
            wanted.append(first[variable])
        elif variable in second:
            wanted.append(second[variable])
        else:
            raise LibertyError(f"table variable {variable} is not known")

    def interpolate(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        for low in range(len(points) - 1):
            if value <= points[low + 1] or low == len(points) - 2:
                share = (value - points[low]) / (points[low + 1] - points[low])
                return low, low + 1, share
        raise LibertyError("empty index")

    if not index_2:
        low, high, share = interpolate(index_1, wanted[0])
        return values[low] + share * (values[high] - values[low])
    if len(values) != len(index_1) * len(index_2):
        raise LibertyError(f"table of {len(values)} values for {len(index_1)} x {len(index_2)} points")
    low_1, high_1, share_1 = interpolate(index_1, wanted[0])
    low_2, high_2, share_2 = interpolate(index_2, wanted[1])

    def at(i, j):
        return values[i * len(index_2) + j]

    top = at(low_1, low_2) + share_2 * (at(low_1, high_2) - at(low_1, low_2))
    bottom = at(high_1, low_2) + share_2 * (at(high_1, high_2) - at(high_1, low_2))
    return top + share_1 * (bottom - top)


def port_arcs(library, load):
    """{(port, clock): {check: value}} for the ports named by the prefixes."""
    templates = {}
    for group in library["groups"]:
        if group["name"] == "lu_table_template":
            attributes = dict(group["attributes"])
            templates[group["args"][0]] = attributes
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"expected one cell, found {len(cells)}")
    pins = []
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            pins.append(group)
        elif group["name"] == "bus":
            pins += [pin for pin in group["groups"] if pin["name"] == "pin"]

    # Ports are driven without slew and loaded as the constraints load them,
    # as in the flat session.
    port_slew = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    port_load = {"total_output_net_capacitance": load}
    arcs = {}
    for pin in pins:
        name = pin["args"][0]
        if not name.startswith(PORT_PREFIXES):
            continue
        arcs.setdefault((name, None), {})
        for timing in pin["groups"]:
            if timing["name"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin")
            early = "sdf_cond" in timing["attributes"]
            tables = {group["name"]: group for group in timing["groups"]}
            entry = arcs.setdefault((name, clock), {})
            if kind in ("setup_rising", "hold_rising"):
                value = max(lookup(tables[edge], templates, port_slew, {})
                            for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                check = "setup" if kind == "setup_rising" else "hold"
                entry[check] = max(entry.get(check, value), value)
            elif kind == "rising_edge":
                values = [lookup(tables[edge], templates, port_slew, port_load)
                          for edge in ("cell_rise", "cell_fall") if edge in tables]
                if early:
                    entry["min"] = min(values + [entry.get("min", min(values))])
                else:
                    entry["max"] = max(values + [entry.get("max", max(values))])
            else:
                raise LibertyError(f"pin {name} has an arc of type {kind}, which the check does not read")
    return arcs


# FLAT FIGURES
def read_flat(path):
    figures = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = {"port", "clock", "check", "flat_ps"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            raise LibertyError(f"{path} lacks the columns {sorted(expected)}")
        for row in reader:
            value = row["flat_ps"]
            if value in ("", "-"):
                figures[(row["port"], row["clock"], row["check"])] = None
                continue
            try:
                figures[(row["port"], row["clock"], row["check"])] = float(value)
            except ValueError:
                raise LibertyError(f"{path}: unparsed figure '{value}' of {row['port']}")
    return figures


def sdc_derates(path):
    """The design-wide early and late derates of a constraint set."""
    derates = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise LibertyError(f"{path} sets no design-wide early and late derate")
    return derates


def compare(corner, arcs, flat, derates, tolerance, report):
    failures = 0
    compared = 0
    worst = (0.0, "")
    checks = {"setup", "hold", "max", "min"}
    names = {key[0] for key in arcs} | {key[0] for key in flat}
    for name in sorted(names):
        pairs = {}
        for (port, clock), entry in arcs.items():
            if port == name and clock is not None:
                for check, value in entry.items():
                    pairs[(clock, check)] = [value, None]
        for (port, clock, check), value in flat.items():
            if port == name and value is not None:
                pairs.setdefault((clock, check), [None, None])[1] = value
        for (clock, check), (model, figure) in sorted(pairs.items()):
            if check not in checks:
                continue
            compared += 1
            if model is None or figure is None:
                failures += 1
                side = "the view" if model is None else "flat timing"
                report.append(f"FAIL  {corner} {name} {check} to {clock}: no arc in {side}")
                continue
            # The view's clock-to-output arcs carry no derate, while its setup
            # and hold arcs do, so the constraint set's derates are applied to
            # the former as a user of the view applies them.
            if check == "max":
                model *= derates["late"]
            elif check == "min":
                model *= derates["early"]
            difference = model - figure
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {check} to {clock}")
            if abs(difference) > tolerance:
                failures += 1
                report.append(f"FAIL  {corner} {name} {check} to {clock}: view {model:.1f} ps, "
                              f"flat {figure:.1f} ps, {difference:+.1f} ps")
    return compared, failures, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LIBERTY", "FLAT"), required=True)
    parser.add_argument("--sdc", required=True, help="the constraint set whose derates the view's user applies")
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints, fF")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    report = []
    failures = 0
    try:
        derates = sdc_derates(args.sdc)
    except (LibertyError, OSError) as error:
        print(f"FAIL  {error}\nliberty check: 1 failed")
        return 1
    for corner, liberty, flat in args.corner:
        try:
            arcs = port_arcs(read_liberty(liberty), args.load)
            figures = read_flat(flat)
        except (LibertyError, OSError, StopIteration, KeyError, ValueError) as error:
            report.append(f"FAIL  {corner}: {error or 'unexpected end of file'}")
            failures += 1
            continue
        compared, failed, worst = compare(corner, arcs, figures, derates, args.tolerance, report)
        ports = len({key[0] for key in arcs})
        if compared == 0:
            failed += 1
            report.append(f"FAIL  {corner}: no arcs compared")
        report.append(f"{'PASS' if failed == 0 else 'FAIL'}  {corner}: {compared} arcs of {ports} ports, "
                      f"{failed} off by more than {args.tolerance:g} ps; largest difference {worst[0]:+.1f} ps "
                      f"({worst[1] or 'none'})")
        failures += failed
    report.append(f"liberty check: {failures} failed")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
