# Design file of the patched copies

import json
import sys

source_dir = sys.argv[1]
output = sys.argv[2]

# Read the frozen base's design file
with open("design.json") as handle:
    design = json.load(handle)


def moved(path):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{source_dir}/{path}"
    raise SystemExit(f"design_json: {path} lies outside rtl/, tb/ and model/")


# Point the design, the bench and the model at the copies
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

# Add the bench run of the band-closed interrupt
design["bench"]["plusargs"].append("+test=band_closed")

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_json: {output} with {len(design['files'])} design files and "
      f"{len(design['bench']['plusargs'])} bench runs")
