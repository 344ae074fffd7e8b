"""Writes the design description of the ECO level: the patched copies of the RTL and bench under the given folder."""
import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))
patched = json.load(open(f"{folder}/design.json"))


def moved(path):
    return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) or path == "tb" else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["plusargs"] = patched["bench"]["plusargs"]
with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
