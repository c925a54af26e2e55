#!/usr/bin/env python3
"""Writes the design description of the patched copy, with its paths taken from the project's root."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open("%s/design.json" % args.copy) as handle:
        design = json.load(handle)

    def moved(path):
        return "%s/%s" % (args.copy, path)

    # RTL, bench, cases and model come from the copy; the specification, constraints and flow stay where they are.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = ["%s +case_root=%s" % (plusargs, cases) for plusargs in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
