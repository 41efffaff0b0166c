import argparse
import json

parser = argparse.ArgumentParser(description="Design description of the patched copy")
parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open("design.json") as handle:
    design = json.load(handle)

# RTL and testbench come from the copy; test inputs, constraints and the specification stay at the root.
design["files"] = [f"{args.source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{args.source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{args.source}/{design['model']}"

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
