#!/usr/bin/env python3
"""Marks the spare islands and the spares that the change used on a lane picture."""
import argparse
import re
import subprocess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    spares = re.findall(r"^\s*- (spare_\S+) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    if not spares:
        raise SystemExit(f"no spare cells in {args.def_path}")
    used = set()
    for line in open(args.record):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "use":
            used.add(fields[1])
    if not used:
        raise SystemExit(f"no spare use in {args.record}")

    height = (die[3] - die[1]) / units / args.resolution
    draw = []
    for name, x, y in spares:
        px = (int(x) - die[0]) / units / args.resolution
        py = height - (int(y) - die[1]) / units / args.resolution
        size = 9 if name in used else 4
        colour = "red" if name in used else "yellow"
        draw += ["-fill", colour, "-stroke", colour, "-draw", f"rectangle {px - size:.0f},{py - size:.0f} {px + size:.0f},{py + size:.0f}"]
    subprocess.run(["magick", args.picture] + draw + [args.out], check=True)
    print(f"marked {len(spares)} spare cells, {len(used & {name for name, _, _ in spares})} of them used")


if __name__ == "__main__":
    main()
