#!/usr/bin/env python3
"""Write the design description of the patched copy: the same design, with its
RTL, testbench and model read from the copy. Generated into the build folder."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="patched copy, relative to the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
