#!/usr/bin/env python3
"""Writes the patched copy's design descriptions: paths into the copy, and the change's runs added."""
import json
import sys


def main():
    folder, runs = sys.argv[1], sys.argv[2].split()
    for name in ("rdr_lane.json", "calcite_rdr.json"):
        design = json.load(open("designs/" + name))
        design["files"] = [folder + "/" + path for path in design["files"]]
        design["model"] = folder + "/" + design["model"]
        for macro in design.get("macros") or []:
            macro["model"] = [folder + "/" + path for path in macro["model"]]
        bench = design["bench"]
        bench["files"] = [folder + "/" + path for path in bench["files"]]
        bench["data"] = [folder + "/" + path for path in bench["data"]]
        bench["plusargs"] = bench["plusargs"] + runs
        if len(bench["plusargs"]) > 12:
            sys.exit(f"{name}: {len(bench['plusargs'])} runs, and the bench may have 12")
        with open(f"{folder}/designs/{name}", "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
