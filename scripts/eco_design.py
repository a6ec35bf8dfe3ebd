#!/usr/bin/env python3
"""Design description of a patched copy, with its paths given from the project's root."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy-flow", action="store_true",
                        help="take the flow settings and constraints from the copy too")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    prefix = arguments.root.rstrip("/") + "/"

    # RTL, testbench and model come from the copy; the cases and specification stay shared, and the
    # flow too unless the copy has its own
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]
    design["model"] = prefix + design["model"]
    if arguments.copy_flow:
        design["flow"]["config"] = prefix + design["flow"]["config"]
        design["flow"]["sdc"] = [prefix + path for path in design["flow"]["sdc"]]

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
