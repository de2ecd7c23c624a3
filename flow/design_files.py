"""Print the RTL file list of a design JSON for the flow."""
import json
import sys

with open(sys.argv[1]) as handle:
    print(" ".join(json.load(handle)["files"]))
