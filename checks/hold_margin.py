#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


HEADER = ["instance", "endpoint", "kind", "hold_slack_ps", "hold_slack_inside_ps"]
KINDS = {"flop", "sram", "clock_gate", "port", "other"}
# Flop D, SI and SE pins, SRAM inputs and clock gate enables. The timer's
# other endpoints (the carry outputs where it cuts a loop, and pins held by a
# constant) are compared as well but left out of the figures.
COMPARED = {"flop", "sram", "clock_gate"}
THRESHOLDS = (1, 2, 3, 5)
WORST_COUNT = 10


# TABLES
# A slack is a number, or '-' where no path is timed. Anything else stops
# the comparison.
def slack_value(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: unparsed slack '{text}'")
    if not math.isfinite(value):
        raise CannotRun(f"{where}: unparsed slack '{text}'")
    return value


def read_table(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"missing or empty input {path}")
    lines = path.read_text().splitlines()
    if lines[0].split("\t") != HEADER:
        raise CannotRun(f"{path}: header is not {' '.join(HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CannotRun(f"{where}: unparsed line '{line[:80]}'")
        instance, endpoint, kind, slack, inside = fields
        if kind not in KINDS:
            raise CannotRun(f"{where}: unknown endpoint kind '{kind}'")
        rows = table.setdefault(instance, {})
        if endpoint in rows:
            raise CannotRun(f"{where}: endpoint {endpoint} of {instance} listed twice")
        rows[endpoint] = (kind, slack_value(slack, where), slack_value(inside, where))
    if not table:
        raise CannotRun(f"{path}: no endpoints")
    return table


# FIGURES
def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def text(value):
    return "-" if value is None else f"{value:.2f}"


def crosses_boundary(row):
    kind, slack, inside = row
    return kind == "port" or (slack is not None and (inside is None or slack < inside - 0.005))


def summary_rows(label, pairs):
    differences = [alone - flat for _, _, alone, flat in pairs]
    if not differences:
        return [f"{label:<22} no endpoints"]
    counts = "  ".join(f"{sum(d > t for d in differences):>5}" for t in THRESHOLDS)
    return [f"{label:<22} {len(differences):>6}  {max(differences):>8.2f}  {percentile(differences, 0.99):>8.2f}  {counts}"]


def worst_rows(pairs):
    rows = []
    for endpoint, kind, alone, flat in sorted(pairs, key=lambda pair: pair[3] - pair[2])[:WORST_COUNT]:
        rows.append(f"  {alone - flat:>7.2f}  {alone:>8.2f}  {flat:>8.2f}  {kind:<10}  {endpoint}")
    return rows


def compare_mode(mode, lane_path, flat_path, args, report, differences):
    lane_table = read_table(lane_path)
    flat_table = read_table(flat_path)
    if list(lane_table) != ["rdr_lane"]:
        raise CannotRun(f"{lane_path}: instances {', '.join(lane_table)} where only rdr_lane belongs")
    lane = lane_table["rdr_lane"]
    instances = sorted(flat_table)
    for instance in instances:
        missing = sorted(set(lane) - set(flat_table[instance]))
        extra = sorted(set(flat_table[instance]) - set(lane))
        if missing:
            raise CannotRun(f"{len(missing)} lane endpoints missing from {instance} in {flat_path}, such as {missing[0]}")
        if extra:
            raise CannotRun(f"{len(extra)} endpoints of {instance} missing from the lane table {lane_path}, such as {extra[0]}")
        for endpoint, row in lane.items():
            if flat_table[instance][endpoint][0] != row[0]:
                raise CannotRun(f"{endpoint} is a {row[0]} in the lane and a {flat_table[instance][endpoint][0]} in {instance}")

    report.append(f"MODE {mode}")
    report.append(f"lane table {lane_path}, flat table {flat_path}")
    report.append(f"lane endpoints {len(lane)}, copies {' '.join(instances)}")
    header = f"{'set':<22} {'count':>6}  {'max_ps':>8}  {'p99_ps':>8}  " + "  ".join(f"{'>' + str(t):>5}" for t in THRESHOLDS)

    # Paths that start and end inside the lane
    inside_pairs = {}
    critical_pairs = {}
    one_sided = {}
    others = []
    for instance in instances:
        inside_pairs[instance] = []
        one_sided[instance] = []
        for endpoint, (kind, _, alone) in lane.items():
            flat = flat_table[instance][endpoint][2]
            if alone is None and flat is None:
                continue
            if alone is None or flat is None:
                one_sided[instance].append((endpoint, alone, flat))
                continue
            differences.append(f"{mode}\t{instance}\t{endpoint}\t{kind}\t{alone:.2f}\t{flat:.2f}\t{alone - flat:.2f}")
            if kind in COMPARED:
                inside_pairs[instance].append((endpoint, kind, alone, flat))
            else:
                others.append(alone - flat)
        critical_pairs[instance] = [pair for pair in inside_pairs[instance] if pair[2] < args.critical]

    report.append("")
    report.append("Difference = lane alone minus flat, over paths that start and end inside the lane; positive is flat worse.")
    for title, pairs in (("every endpoint", inside_pairs), (f"hold-critical endpoints (lane slack under {args.critical:g} ps)", critical_pairs)):
        report.append("")
        report.append(title)
        report.append(header)
        for instance in instances:
            report.extend(summary_rows(instance, pairs[instance]))
        report.extend(summary_rows("all copies", [pair for instance in instances for pair in pairs[instance]]))
    report.append("")
    report.append("every endpoint by pin, all copies")
    report.append(header)
    groups = {}
    for instance in instances:
        for pair in inside_pairs[instance]:
            pin = pair[0].rsplit("/", 1)[-1]
            group = "sram" if pair[1] == "sram" else f"{pair[1]} {pin}"
            groups.setdefault(group, []).append(pair)
    for group in sorted(groups):
        report.extend(summary_rows(group, groups[group]))
    if others:
        report.append(f"other endpoints, left out above: {len(others)}, largest difference {max(others):.2f} ps")

    for title, pairs in (("every endpoint", inside_pairs), ("hold-critical endpoints", critical_pairs)):
        for instance in instances:
            report.append("")
            report.append(f"worst {WORST_COUNT}, {title}, {instance}")
            report.append(f"  {'diff':>7}  {'alone':>8}  {'flat':>8}  {'kind':<10}  endpoint")
            report.extend(worst_rows(pairs[instance]))

    # Paths through a lane port
    report.append("")
    report.append("Endpoints whose thinnest hold path crosses a lane port, in either context, and the lane outputs. "
                  "Slack over all paths; the lane side is the constraint set's budget.")
    report.append(f"{'copy':<10} {'count':>6}  {'max_ps':>8}  {'min_ps':>8}")
    for instance in instances:
        pairs = []
        for endpoint, row in lane.items():
            flat_row = flat_table[instance][endpoint]
            if (crosses_boundary(row) or crosses_boundary(flat_row)) and row[1] is not None and flat_row[1] is not None:
                pairs.append((endpoint, row[0], row[1], flat_row[1]))
        if pairs:
            values = [alone - flat for _, _, alone, flat in pairs]
            report.append(f"{instance:<10} {len(pairs):>6}  {max(values):>8.2f}  {min(values):>8.2f}")
            report.extend(worst_rows(pairs)[:5])
        else:
            report.append(f"{instance:<10} {0:>6}")

    failures = []
    for instance in instances:
        if one_sided[instance]:
            endpoint, alone, flat = one_sided[instance][0]
            failures.append(f"{len(one_sided[instance])} endpoints of {instance} are timed inside the lane in one context only,"
                            f" such as {endpoint} (alone {text(alone)}, flat {text(flat)})")
        if not inside_pairs[instance]:
            failures.append(f"no endpoint of {instance} has paths inside the lane")
    critical = [pair for instance in instances for pair in critical_pairs[instance]]
    everything = [pair for instance in instances for pair in inside_pairs[instance]]
    largest = max((alone - flat for _, _, alone, flat in critical), default=None)
    largest_all = max((alone - flat for _, _, alone, flat in everything), default=None)
    return failures, largest, largest_all, len(critical)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "LANE_TABLE", "FLAT_TABLE"))
    parser.add_argument("--critical", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--differences")
    args = parser.parse_args()

    report = []
    differences = ["mode\tinstance\tendpoint\tkind\talone_ps\tflat_ps\tdifference_ps"]
    verdicts = []
    try:
        for mode, lane_path, flat_path in args.mode:
            failures, largest, largest_all, critical_count = compare_mode(mode, lane_path, flat_path, args, report, differences)
            report.append("")
            verdicts.extend(f"FAIL  {failure}" for failure in failures)
            if largest is None:
                verdicts.append(f"FAIL  no hold-critical endpoint in {mode} mode to set the margin from")
                continue
            verdicts.append(f"{'PASS' if largest <= args.limit else 'FAIL'}  hold margin of {args.limit:g} ps covers the largest"
                            f" difference at hold-critical endpoints in {mode} mode: {largest:.2f} ps over {critical_count}"
                            f" endpoint copies (every endpoint: {largest_all:.2f} ps)")
    except CannotRun as error:
        verdicts.append(f"FAIL  {error}")
    failed = sum(verdict.startswith("FAIL") for verdict in verdicts)
    verdicts.append(f"hold margin: {failed} checks failed")
    Path(args.report).write_text("\n".join(report + verdicts) + "\n")
    if args.differences:
        Path(args.differences).write_text("\n".join(differences) + "\n")
    print("\n".join(report + verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
