#!/usr/bin/env python3
"""Prints a sign-off run's SPEF of a corner when that run read the given DEF."""
import hashlib
import json
import os
import sys


def main():
    run, def_path, corner = sys.argv[1:4]
    report = os.path.join(run, "report.json")
    spef = os.path.join(run, "parasitics", f"{corner}.spef")
    if not (os.path.isfile(report) and os.path.isfile(spef) and os.path.isfile(def_path)):
        return
    inputs = json.load(open(report)).get("inputs", {})
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    if inputs.get(def_path) == digest:
        print(spef)


if __name__ == "__main__":
    main()
