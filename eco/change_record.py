#!/usr/bin/env python3
"""Writes the run record of the lane's metal-only ECO from the ECO stage's reports."""
import argparse
import os
import re
import sys

ROLES = {
    "eco_record0_low": "record 0: bits 0 to 2 of its die-count threshold, any set",
    "eco_record0_high": "record 0: bits 3 to 5, any set",
    "eco_record0_nonzero": "record 0: threshold nonzero",
    "eco_record1_low": "record 1: bits 0 to 2, any set",
    "eco_record1_high": "record 1: bits 3 to 5, any set",
    "eco_record1_nonzero": "record 1: threshold nonzero",
    "eco_slot": "record index, beside its register",
    "eco_slot_inverted": "record index inverted, beside the multiplexer",
    "eco_threshold_set": "threshold of the record in the output stage nonzero",
}


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"missing or empty input {path}")
    return open(path).read().splitlines()


def path_slacks(path):
    """Slack of the first path to each endpoint of a timing report."""
    slacks = {}
    endpoint = None
    for line in read_lines(path):
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            endpoint = match[1].replace("\\", "")
        match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and endpoint:
            slacks.setdefault(endpoint, float(match[1]))
            endpoint = None
    if not slacks:
        sys.exit(f"no paths in {path}")
    return slacks


def table(headers, rows):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the ECO stage's report folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    uses, rewires, drives, routed = [], [], {}, []
    for line in read_lines(os.path.join(args.reports, "eco_change.tsv")):
        fields = line.split("\t")
        if fields[0] == "use":
            uses.append(fields[1:4])
        elif fields[0] == "rewire":
            rewires.append(fields[1:4])
        elif fields[0] == "drive":
            drives[fields[1].split("/")[0]] = fields[2]
        elif fields[0] == "routed":
            routed.append(fields[1])
    if not uses or not rewires or not routed:
        sys.exit("the change record lists no spare, rewiring or routed net")

    spare_rows = []
    for name, cell, place in uses:
        output = drives.get(name, "")
        role = ROLES.get(output, "hit of capture register " + output[-1] + " gated" if output.startswith("eco_hit") else "")
        x, y = place.split()
        spare_rows.append([f"``{name}``", cell.replace("_ASAP7_75t_L", ""), x, y, f"``{output}``", role])
    rewire_rows = [[f"``{pin.replace(chr(92), '')}``", f"``{old}``", f"``{new}``"] for pin, old, new in rewires]

    captures = sorted(path_slacks(os.path.join(args.reports, "eco_start_setup.rpt")))
    before_setup = path_slacks(os.path.join(args.reports, "eco_start_setup.rpt"))
    before_hold = path_slacks(os.path.join(args.reports, "eco_start_hold.rpt"))
    after_setup = path_slacks(os.path.join(args.reports, "eco_paths_setup.rpt"))
    after_hold = path_slacks(os.path.join(args.reports, "eco_paths_hold.rpt"))
    path_rows = []
    for capture in captures:
        figures = [before_setup.get(capture), after_setup.get(capture), before_hold.get(capture), after_hold.get(capture)]
        if None in figures:
            sys.exit(f"no path to {capture} in one of the reports")
        path_rows.append([f"``{capture.split('$')[0]}``"] + [f"{value:+.1f}" for value in figures])

    text = f"""Detection change: spares and rewiring
=====================================

This record is written by ``eco/change_record.py`` from the reports of the
lane's metal-only ECO (``make change``, ``eco/lane_change.tcl``), and is not
edited by hand. Places are the lower left corners of the cells in um. Slack
is the flow's, with its extraction of the routed lane, at SS for setup and FF
for hold; the sign-off's figures are in the release record.

Spares used
-----------

{table(["spare", "cell", "x", "y", "drives", "role"], spare_rows)}

Pins rewired
------------

Each spare input leaves its island's tie net for a signal, and each capture
register's data input moves from the hit term to its gate.

{table(["pin", "from", "to"], rewire_rows)}

Nets routed again
-----------------

{len(routed)} nets lost their wires and were routed again: the tie nets that
lost pins, the signals that gained them, the hit terms and the new nets. The
router may move a neighbouring net's wires as well; the sign-off's frozen
check counts every net whose wiring changed (``nets_rerouted``), and the
release record gives that figure.

Paths into the capture registers
--------------------------------

The worst path to each capture register before the ECO (base lane) and
after it. The flag reaches each register through the AND2 at its input.

{table(["capture register", "setup before", "setup after", "hold before", "hold after"], path_rows)}
"""
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"wrote {args.out}: {len(uses)} spares, {len(rewires)} pins rewired, {len(routed)} nets routed")


if __name__ == "__main__":
    main()
