"""Design description of the release 1.1 copy: the frozen design's, with its sources taken from the copy."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)

def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "model", "tb") else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
