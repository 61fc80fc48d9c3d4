#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"missing or empty input {path}")
    return path.read_text()


# SLVT SHARE
# Cells are the kit's standard cells of the level's own netlist. Fill, decap
# and tap cells carry no logic and are left out, and so are the SRAM macros
# and the lane copies at the top.
CELL_NAME = re.compile(r"^(?P<family>\w+?)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)


def netlist_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    modules = set()
    masters = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules.add(statement.split(None, 2)[1].split("(")[0])
            continue
        if keyword in DECLARATIONS or keyword.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CannotRun(f"{path}: unparsed statement '{statement[:80]}'")
        masters[match["master"]] = masters.get(match["master"], 0) + 1
    if not modules:
        raise CannotRun(f"{path}: no module found")
    return modules, masters


def slvt_share(args):
    failures = 0
    for entry in args.netlists:
        level, _, path = entry.partition("=")
        if not path:
            raise CannotRun(f"'{entry}' is not LEVEL=NETLIST")
        modules, masters = netlist_masters(path)
        flavours = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
        unknown = []
        for master, count in masters.items():
            cell = CELL_NAME.match(master)
            if cell:
                if not PHYSICAL_ONLY.match(master):
                    flavours[cell["flavour"]] += count
            elif not (master.startswith("fakeram") or master.startswith("rdr_lane") or master in modules):
                unknown.append(master)
        if unknown:
            raise CannotRun(f"{path}: instances of unknown masters {', '.join(sorted(unknown)[:5])}")
        cells = sum(flavours.values())
        if cells == 0:
            raise CannotRun(f"{path}: no standard cells counted")
        share = 100.0 * flavours["SL"] / cells
        print(f"{level}: {cells} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}"
              f" (fill, decap, taps and macros left out), from {path}")
        passed = share <= args.limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  SLVT share of {level}: {share:.1f}% of cells (at most {args.limit:g}%)")
    return failures


# IR DROP SUM
# Each level's sign-off report holds the worst static drop of every supply
# net, as a share of the supply, under the items drop/NET of the check ir.
DROP = re.compile(r"^\s*(?P<value>[-+0-9.eE]+)\s*%")


def level_drops(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path}: the sign-off run holds no ir check (verdict {report.get('verdict')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: unparsed ir item {name}: '{item.get('text', '')}'")
        drops[name[len("drop/"):]] = float(match["value"])
    if not drops:
        raise CannotRun(f"{path}: the ir check gave no drop per supply net (status {check.get('status')})")
    return report.get("name", "?"), drops


def ir_sum(args):
    lane_name, lane = level_drops(args.lane)
    top_name, top = level_drops(args.top)
    failures = 0
    for rail in sorted(set(lane) | set(top)):
        if rail not in lane or rail not in top:
            missing = lane_name if rail not in lane else top_name
            print(f"FAIL  IR drop of {rail}: no figure from {missing}")
            failures += 1
            continue
        total = lane[rail] + top[rail]
        for level, value, bar in ((lane_name, lane[rail], args.lane_limit), (top_name, top[rail], args.top_limit)):
            passed = value <= bar
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'}  IR drop of {rail} in {level}: {value:.3f}% (at most {bar:g}%)")
        passed = total <= args.limit
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  IR drop of {rail}, {lane_name} and {top_name} added:"
              f" {total:.3f}% (at most {args.limit:g}%)")
    return failures


# PORT SLACK RECORD
# The flat sessions write one row for each bit of each lane copy's ports. The
# record keeps the worst bit of each port: setup at the slow corner and hold
# at the fast one.
def port_slacks(path, column):
    rows = list(csv.DictReader(read_text(path).splitlines(), delimiter="\t"))
    if not rows or column not in rows[0] or "instance" not in rows[0] or "port" not in rows[0]:
        raise CannotRun(f"{path}: no port rows with a {column} column")
    slacks = {}
    for row in rows:
        value = row[column]
        if value != "-":
            try:
                value = float(value)
            except ValueError:
                raise CannotRun(f"{path}: unparsed slack '{value}' for {row['instance']} {row['port']}")
        port = re.sub(r"\[\d+\]$", "", row["port"])
        key = (port, row["instance"])
        old = slacks.get(key, "-")
        slacks[key] = value if old == "-" else (old if value == "-" else min(old, value))
    instances = sorted({instance for _, instance in slacks})
    if len(instances) != 4:
        raise CannotRun(f"{path}: expected four lane copies, found {', '.join(instances)}")
    return slacks


def text(value):
    return "-" if value == "-" else f"{value:.1f}"


def port_record(args):
    setup = ("setup, SS", port_slacks(args.ss, "setup_slack_ps"))
    hold = ("hold, FF", port_slacks(args.ff, "hold_slack_ps"))
    columns = [setup, hold]
    if args.before_ss or args.before_ff:
        if not (args.before_ss and args.before_ff):
            raise CannotRun("the record before the rebudget needs both corners")
        columns = [("setup, SS, before", port_slacks(args.before_ss, "setup_slack_ps")), ("setup, SS, after", setup[1]),
                   ("hold, FF, before", port_slacks(args.before_ff, "hold_slack_ps")), ("hold, FF, after", hold[1])]
    inputs = [args.ss, args.ff, args.before_ss, args.before_ff]
    keys = sorted(columns[0][1], key=lambda key: (key[0], key[1]))
    for title, slacks in columns[1:]:
        if set(slacks) != set(keys):
            raise CannotRun(f"the tables for '{title}' and '{columns[0][0]}' list different ports")
    header = ["port", "instance"] + [f"{title} (ps)" for title, _ in columns]
    body = [[port, instance] + [text(slacks[(port, instance)]) for _, slacks in columns] for port, instance in keys]
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by checks/hierarchy.py ports from the flat timing tables {', '.join(path for path in inputs if path)}.",
             ".. A dash marks a port that no timed data path crosses.", "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    latest = [index for index, (title, _) in enumerate(columns, 2) if "before" not in title]
    negative = [row for row in body if any(row[index] != "-" and float(row[index]) < 0 for index in latest)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"port slack record: {len(body)} rows, {len(negative)} with negative slack, in {args.out}")
    return 0


# PORT BUDGETS FROM FLAT TIMING
# The external delays that the assembled top leaves each lane port group,
# against the mean clock arrival at the lane's own registers, worst over the
# four copies: an input's latest arrival at the slow corner and earliest at
# the fast one, an output's setup requirement at the slow corner and hold
# requirement at the fast one. The budget adds a margin of a tenth of the
# measured delay, at least the floor, and is rounded outwards to the step.
PORT_GROUPS = [
    ("pix_ inputs", r"pix_(valid|data|first|last|header|trailer)"),
    ("pix_ready", r"pix_ready"),
    ("cand_ outputs", r"cand_(valid|data)"),
    ("cand_ready", r"cand_ready"),
    ("est_ outputs", r"est_(valid|shift_x|shift_y)"),
    ("rst_n", r"rst_n"),
    ("scan and test", r"scan_en|test_mode|scan_in|scan_out"),
    ("clk", r"clk"),
]


def port_times(path):
    rows = list(csv.DictReader(read_text(path).splitlines(), delimiter="\t"))
    needed = {"instance", "port", "direction", "mean_clock_ps", "arrival_max_ps", "arrival_min_ps",
              "required_max_ps", "required_min_ps"}
    if not rows or not needed <= set(rows[0]):
        raise CannotRun(f"{path}: no port time rows with the columns {', '.join(sorted(needed))}")
    for row in rows:
        for column in needed - {"instance", "port", "direction"}:
            if row[column] != "-":
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise CannotRun(f"{path}: unparsed {column} '{row[column]}' for {row['instance']} {row['port']}")
    return rows


def port_group(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for group, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, name):
            return group
    raise CannotRun(f"port {port} belongs to no port group")


def worst(values, side):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return (max if side == "max" else min)(values)


def outward(value, margin_pct, floor, step, side):
    margin = max(abs(value) * margin_pct / 100.0, floor)
    if side == "max":
        return math.ceil((value + margin) / step) * step
    return math.floor((value - margin) / step) * step


def port_budgets(args):
    slow = port_times(args.ss)
    fast = port_times(args.ff)
    found = {}
    for corner, rows in (("ss", slow), ("ff", fast)):
        for row in rows:
            group = port_group(row["port"])
            entry = found.setdefault(group, {"input_max": [], "input_min": [], "output_max": [], "output_min": [],
                                             "clock_max": [], "clock_min": [], "direction": set()})
            entry["direction"].add(row["direction"])
            mean = row["mean_clock_ps"]
            if mean == "-":
                raise CannotRun(f"{row['instance']}: no mean clock arrival at {corner}")
            if row["direction"] == "clock":
                if corner == "ss" and row["arrival_max_ps"] != "-":
                    entry["clock_max"].append((row["arrival_max_ps"], row["instance"]))
                if corner == "ff" and row["arrival_min_ps"] != "-":
                    entry["clock_min"].append((row["arrival_min_ps"], row["instance"]))
            elif row["direction"] == "input":
                if corner == "ss" and row["arrival_max_ps"] != "-":
                    entry["input_max"].append((row["arrival_max_ps"] - mean, f"{row['instance']}/{row['port']}"))
                if corner == "ff" and row["arrival_min_ps"] != "-":
                    entry["input_min"].append((row["arrival_min_ps"] - mean, f"{row['instance']}/{row['port']}"))
            else:
                if corner == "ss" and row["required_max_ps"] != "-":
                    entry["output_max"].append((args.period + mean - args.setup_uncertainty - row["required_max_ps"],
                                                f"{row['instance']}/{row['port']}"))
                if corner == "ff" and row["required_min_ps"] != "-":
                    entry["output_min"].append((mean + args.hold_uncertainty - row["required_min_ps"],
                                                f"{row['instance']}/{row['port']}"))
    if set(found) != {group for group, _ in PORT_GROUPS}:
        missing = {group for group, _ in PORT_GROUPS} - set(found)
        raise CannotRun(f"no ports found for {', '.join(sorted(missing))}")
    header = ["group", "delay", "measured (ps)", "worst port", "budget (ps)"]
    body = []
    for group, _ in PORT_GROUPS:
        entry = found[group]
        for key, label, side in (("input_max", "input -max, SS", "max"), ("input_min", "input -min, FF", "min"),
                                 ("output_max", "output -max, SS", "max"), ("output_min", "output -min, FF", "min"),
                                 ("clock_max", "clk pin arrival, SS", "max"), ("clock_min", "clk pin arrival, FF", "min")):
            if not entry[key]:
                continue
            value, where = (max if side == "max" else min)(entry[key])
            if key.startswith("clock"):
                budget = math.ceil(value / args.step) * args.step if side == "max" else math.floor(value / args.step) * args.step
            else:
                budget = outward(value, args.margin_pct, args.margin_floor, args.step, side)
            body.append([group, label, f"{value:.1f}", where, f"{budget:g}"])
        if not any(entry[key] for key in ("input_max", "input_min", "output_max", "output_min", "clock_max")):
            body.append([group, "none", "-", "no timed path crosses these ports", "unchanged"])
    # A group name ending in an underscore would read as a link target in RST.
    body = [[row[0].replace("_ ", "\\_ ")] + row[1:] for row in body]
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by checks/hierarchy.py budgets from {args.ss} and {args.ff}.",
             f".. Margin {args.margin_pct:g}% of the measured delay, at least {args.margin_floor:g} ps, rounded outwards"
             f" to {args.step:g} ps; clk pin arrivals rounded outwards only.",
             "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


# ECO TARGETS
# The hold ECO of the released top against its own targets, from flat timing
# of the ECO's assembly and of the released one: flat hold at FF at least the
# target in the top and in every lane copy; worst setup at SS in the top, in
# each copy and through each port group of each copy no more than the allowed
# loss below the release's; every port of every copy within the lane's
# constraint set (the external delays of the budgets above, taken port by
# port); and the set's source latency no earlier than the latest clock
# arrival at the lane pins at SS, and within the rounding step of it.
FLAT_FIGURE = re.compile(r"^(setup|hold)_slack_ps\s+(\S+)\s+(-?[0-9.]+|-)(\s|$)")


def flat_worst(path):
    found = {}
    for line in read_text(path).splitlines():
        match = FLAT_FIGURE.match(line)
        if match:
            if match[3] == "-":
                raise CannotRun(f"{path}: no {match[1]} slack for {match[2]}")
            found[(match[1], match[2])] = float(match[3])
    if not found:
        raise CannotRun(f"{path}: no slack figures")
    return found


def port_slack_table(path):
    rows = list(csv.DictReader(read_text(path).splitlines(), delimiter="\t"))
    if not rows or not {"instance", "port", "direction", "setup_slack_ps", "hold_slack_ps"} <= set(rows[0]):
        raise CannotRun(f"{path}: no port slack rows")
    return rows


def set_figures(entries, port):
    """The constraint set's external delays of a port in func mode: (input min, max), (output min, max), in ps."""
    import fnmatch
    found = {"input_ns": None, "output_ns": None}
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]):
            continue
        if fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(port.split("[")[0], entry["name"]):
            for key in found:
                if key in entry:
                    found[key] = [value * 1000.0 for value in entry[key]]
    return found


def eco_check(args):
    import tomllib
    failures = 0

    def verdict(passed, text):
        nonlocal failures
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            failures += 1

    eco_ss, eco_ff = flat_worst(f"{args.eco}/flat_ss.rpt"), flat_worst(f"{args.eco}/flat_ff.rpt")
    release_ss = flat_worst(f"{args.release}/flat_ss.rpt")
    contexts = sorted({context for _, context in eco_ff})
    if "top" not in contexts or len(contexts) < 2:
        raise CannotRun(f"{args.eco}/flat_ff.rpt: the top and the lane copies are not all there")
    for context in contexts:
        if ("hold", context) not in eco_ff:
            raise CannotRun(f"{args.eco}/flat_ff.rpt: no hold slack for {context}")
        slack = eco_ff[("hold", context)]
        verdict(slack >= args.hold_target, f"flat hold at FF, {context}: {slack:.1f} ps (at least {args.hold_target:g})")
    for context in contexts:
        if ("setup", context) not in eco_ss or ("setup", context) not in release_ss:
            raise CannotRun(f"no setup slack at SS for {context} in both runs")
        now, before = eco_ss[("setup", context)], release_ss[("setup", context)]
        if args.setup_target is None:
            verdict(now >= before - args.setup_loss,
                    f"flat setup at SS, {context}: {now:.1f} ps against {before:.1f} ps released (at most {args.setup_loss:g} ps worse)")
        else:
            verdict(now >= args.setup_target,
                    f"flat setup at SS, {context}: {now:.1f} ps, {before:.1f} ps released (at least {args.setup_target:g})")

    # Worst setup slack at SS through each port group of each copy
    def group_worst(path):
        worst = {}
        for row in port_slack_table(path):
            if row["setup_slack_ps"] == "-":
                continue
            key = (port_group(row["port"]), row["instance"])
            value = float(row["setup_slack_ps"])
            worst[key] = min(worst.get(key, value), value)
        return worst
    now_groups, before_groups = group_worst(f"{args.eco}/flat_ss_ports.tsv"), group_worst(f"{args.release}/flat_ss_ports.tsv")
    if set(now_groups) != set(before_groups):
        raise CannotRun("the port tables of the two runs list different port groups")
    for key in sorted(before_groups):
        now, before = now_groups[key], before_groups[key]
        bound = before - args.setup_loss if args.setup_target is None else args.setup_target
        verdict(now >= bound,
                f"flat setup at SS through {key[0]} of {key[1]}: {now:.1f} ps against {before:.1f} ps released")

    # Every port of every copy within the constraint set
    entries = tomllib.loads(read_text(args.lane_config)).get("timing", {}).get("port", [])
    if not entries:
        raise CannotRun(f"{args.lane_config}: no [[timing.port]] entries")
    slow = {(row["instance"], row["port"]): row for row in port_times(f"{args.eco}/flat_ss_port_times.tsv")}
    fast = {(row["instance"], row["port"]): row for row in port_times(f"{args.eco}/flat_ff_port_times.tsv")}
    worst = {}
    for key, row in sorted(slow.items()):
        if row["direction"] == "clock":
            continue
        figures = set_figures(entries, row["port"])
        group = port_group(row["port"])
        quick = fast.get(key)
        if quick is None:
            raise CannotRun(f"{key[0]}/{key[1]} is missing at FF")
        if row["direction"] == "input":
            measured = [("input -max", row["arrival_max_ps"] - row["mean_clock_ps"] if row["arrival_max_ps"] != "-" else None, "max"),
                        ("input -min", quick["arrival_min_ps"] - quick["mean_clock_ps"] if quick["arrival_min_ps"] != "-" else None, "min")]
            budget = figures["input_ns"]
        else:
            measured = [("output -max", args.period + row["mean_clock_ps"] - args.setup_uncertainty - row["required_max_ps"]
                         if row["required_max_ps"] != "-" else None, "max"),
                        ("output -min", quick["mean_clock_ps"] + args.hold_uncertainty - quick["required_min_ps"]
                         if quick["required_min_ps"] != "-" else None, "min")]
            budget = figures["output_ns"]
        for label, value, side in measured:
            if value is None:
                continue
            if budget is None:
                raise CannotRun(f"{row['port']}: no {label.split()[0]} budget in {args.lane_config}")
            limit = budget[1] if side == "max" else budget[0]
            margin = limit - value if side == "max" else value - limit
            slot = (group, key[0], label)
            if slot not in worst or margin < worst[slot][0]:
                worst[slot] = (margin, value, limit, key[1])
    if not worst:
        raise CannotRun("no port times to judge")
    for (group, instance, label), (margin, value, limit, port) in sorted(worst.items()):
        verdict(margin >= 0, f"{group} of {instance}, {label}: {value:.1f} ps outside at {port}, set {limit:g} ps")

    # The set's source latency against the clock's arrival at the lane pins
    match = re.search(r"^\s*set_clock_latency\s+-source\s+(-?[0-9.]+)\s", read_text(args.lane_sdc), re.M)
    if not match:
        raise CannotRun(f"{args.lane_sdc}: no source latency")
    latency = float(match[1])
    arrivals = [row["arrival_max_ps"] for row in slow.values() if row["direction"] == "clock" and row["arrival_max_ps"] != "-"]
    if not arrivals:
        raise CannotRun("no clock pin arrivals at SS")
    latest = max(arrivals)
    if args.latency_window is None:
        verdict(latest <= latency < latest + args.latency_step,
                f"source latency of the set {latency:g} ps against the latest clock arrival at the lane pins at SS, {latest:.1f} ps")
    else:
        earliest = min(arrivals)
        verdict(latest - latency <= args.latency_window and latency - earliest <= args.latency_window,
                f"source latency of the set {latency:g} ps against the clock's arrival at the lane pins at SS, "
                f"{earliest:.1f} to {latest:.1f} ps (within {args.latency_window:g} ps)")
    print(f"eco check: {failures} checks failed")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slvt = commands.add_parser("slvt")
    slvt.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    slvt.add_argument("--limit", type=float, required=True)
    ir = commands.add_parser("ir")
    ir.add_argument("--lane", required=True)
    ir.add_argument("--top", required=True)
    ir.add_argument("--lane-limit", type=float, required=True)
    ir.add_argument("--top-limit", type=float, required=True)
    ir.add_argument("--limit", type=float, required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("--ss", required=True)
    ports.add_argument("--ff", required=True)
    ports.add_argument("--before-ss")
    ports.add_argument("--before-ff")
    ports.add_argument("--out", required=True)
    budgets = commands.add_parser("budgets")
    budgets.add_argument("--ss", required=True)
    budgets.add_argument("--ff", required=True)
    budgets.add_argument("--period", type=float, default=943.0)
    budgets.add_argument("--setup-uncertainty", type=float, default=28.0)
    budgets.add_argument("--hold-uncertainty", type=float, default=8.0)
    budgets.add_argument("--margin-pct", type=float, default=10.0)
    budgets.add_argument("--margin-floor", type=float, default=20.0)
    budgets.add_argument("--step", type=float, default=5.0)
    budgets.add_argument("--out")
    eco = commands.add_parser("eco")
    eco.add_argument("--eco", required=True, help="flat timing folder of the ECO's assembly")
    eco.add_argument("--release", required=True, help="flat timing folder of the released assembly")
    eco.add_argument("--lane-config", required=True)
    eco.add_argument("--lane-sdc", required=True)
    eco.add_argument("--hold-target", type=float, required=True)
    eco.add_argument("--setup-loss", type=float, required=True)
    eco.add_argument("--setup-target", type=float, help="hold setup to this in place of the loss against the release")
    eco.add_argument("--latency-step", type=float, default=5.0)
    eco.add_argument("--latency-window", type=float, help="hold every lane pin within this of the set's latency instead")
    eco.add_argument("--period", type=float, default=943.0)
    eco.add_argument("--setup-uncertainty", type=float, default=28.0)
    eco.add_argument("--hold-uncertainty", type=float, default=8.0)
    args = parser.parse_args()
    try:
        failures = {"slvt": slvt_share, "ir": ir_sum, "ports": port_record, "budgets": port_budgets,
                    "eco": eco_check}[args.command](args)
    except CannotRun as error:
        print(f"FAIL  {args.command}: cannot run: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
