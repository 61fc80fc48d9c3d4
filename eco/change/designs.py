#!/usr/bin/env python3
"""Writes the patched copy's design descriptions: paths into the copy, and the change's runs added.
The 1.2 GHz grade's descriptions add its clock periods, constraint sets and bench period."""
import json
import sys

BASE_PERIOD = 0.943
GRADE_PERIOD = 0.833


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
        grade = json.loads(json.dumps(design))
        for clock in grade["clocks"]:
            clock["period_ns"] = clock["target_ns"] = round(clock["period_ns"] * GRADE_PERIOD / BASE_PERIOD, 3)
        grade["flow"]["sdc"] = [path.replace(".func.sdc", "_1200.func.sdc") for path in grade["flow"]["sdc"]]
        grade["bench"]["plusargs"] = [f"{run} +period_ns={GRADE_PERIOD}" for run in grade["bench"]["plusargs"]]
        with open(f"{folder}/designs/{name[:-5]}_1200.json", "w") as handle:
            json.dump(grade, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
