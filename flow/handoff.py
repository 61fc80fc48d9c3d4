#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys


# GDS OF THE TOP
def lane_places(def_path):
    """Lane instances of the top's DEF: name, origin in dbu and orientation."""
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    places = {}
    for name, x, y, orientation in re.findall(
            r"^\s*- (\S+) rdr_lane \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        places[name] = (int(x) / units, int(y) / units, orientation)
    return places


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def check_gds(args):
    import klayout.db as db

    results = []

    def verdict(passed, text):
        results.append(("PASS  " if passed else "FAIL  ") + text)

    for path in (args.top_gds, args.lane_gds, args.top_def):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL  missing or empty input {path}")
            return 1

    lane_layout = db.Layout()
    lane_layout.read(args.lane_gds)
    lane_cell = lane_layout.cell("rdr_lane")
    top_layout = db.Layout()
    top_layout.read(args.top_gds)
    top_cell = top_layout.top_cell()
    placed_lane = top_layout.cell("rdr_lane")
    if lane_cell is None or placed_lane is None:
        print(f"FAIL  a cell rdr_lane in both {args.lane_gds} and {args.top_gds}")
        return 1

    # Lane drawn from its own GDS
    lane_shapes = shape_counts(lane_layout, lane_cell)
    placed_shapes = shape_counts(top_layout, placed_lane)
    differing = sorted(layer for layer in set(lane_shapes) | set(placed_shapes)
                       if lane_shapes.get(layer) != placed_shapes.get(layer))
    lane_box = lane_cell.dbbox()
    placed_box = placed_lane.dbbox()
    verdict(bool(lane_shapes) and not differing and str(lane_box) == str(placed_box),
            f"lane drawn as its own GDS: {sum(placed_shapes.values())} shapes on {len(placed_shapes)} layers "
            f"against {sum(lane_shapes.values())} on {len(lane_shapes)}, box {placed_box} against {lane_box}"
            + (f", layers that differ: {differing[:6]}" if differing else ""))

    # Four places, as the DEF gives them
    expected = lane_places(args.top_def)
    transforms = {"N": (0, False), "FN": (180, True), "S": (180, False), "FS": (0, True)}
    found = []
    for instance in top_cell.each_inst():
        if instance.cell_index == placed_lane.cell_index():
            trans = instance.dcplx_trans
            found.append((round(trans.disp.x, 3), round(trans.disp.y, 3), round(trans.angle) % 360, trans.is_mirror()))
    wanted = []
    width = lane_box.width()
    height = lane_box.height()
    for name, (x, y, orientation) in sorted(expected.items()):
        angle, mirror = transforms.get(orientation, (None, None))
        # A DEF origin is the lower left corner of the placed outline.
        shift_x = width if orientation in ("FN", "S") else 0
        shift_y = height if orientation in ("FS", "S") else 0
        wanted.append((round(x + shift_x, 3), round(y + shift_y, 3), angle, mirror))
    verdict(len(expected) == 4 and sorted(found) == sorted(wanted),
            f"lane at the four places of the DEF: {len(found)} instances in the GDS, {len(expected)} in the DEF"
            + ("" if sorted(found) == sorted(wanted) else f", GDS {sorted(found)} against DEF {sorted(wanted)}"))

    # Every cell placed in the top drawn, lanes and kit cells alike
    empty = sorted({top_layout.cell(index).name for index in top_cell.each_child_cell()
                    if top_layout.cell(index).is_empty()})
    verdict(not empty, f"every cell of the top drawn: {len(empty)} empty{': ' + ', '.join(empty[:5]) if empty else ''}")

    failures = sum(line.startswith("FAIL") for line in results)
    print("\n".join(results))
    print(f"top GDS check: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


# MANIFEST
def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + (" with changes" if changed.stdout.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_manifest(args):
    rows = []
    for row in args.rows:
        fields = [field.replace("~", " ") for field in row.split("|")]
        if len(fields) != 6:
            sys.exit(f"handoff: unparsed row '{row}'")
        rows.append(fields)
    missing = [source for *_, source, _ in rows if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        sys.exit(f"handoff: missing or empty {', '.join(missing)}")

    revision = commit()
    with open(os.path.join(args.out, "manifest.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "view", "corners", "commit", "made by", "source", "sha256"])
        for name, level, view, corners, source, stage in rows:
            target = os.path.join(args.out, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            writer.writerow([name, level, view, corners, revision, stage, source, digest(target)])
    print(f"handoff: {len(rows)} files in {args.out}, commit {revision}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--top-gds", required=True)
    gds.add_argument("--lane-gds", required=True)
    gds.add_argument("--top-def", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("rows", nargs="+")
    args = parser.parse_args()
    if args.command == "gds":
        return check_gds(args)
    return write_manifest(args)


if __name__ == "__main__":
    sys.exit(main())
