"""Design description of the ECO's patched sources.

Run as: python3 eco/design.py SOURCES OUT.json

Writes a copy of design.json whose RTL, bench and model files are the
patched copies under SOURCES. The bench keeps its runs: the filter's checks
are part of the overcurrent run. Files that the patches leave alone (the
PHY's views, the kit's models) keep their paths. A listed file that is
missing under SOURCES stops the script.
"""
import json
import os
import sys

def main():
    if len(sys.argv) != 3:
        print("ERROR usage: design.py SOURCES OUT.json")
        return 1
    sources, out = sys.argv[1:]
    with open("design.json") as handle:
        design = json.load(handle)

    def moved(path):
        if path.split("/")[0] in ("rtl", "tb", "model"):
            copy = os.path.join(sources, path)
            if not os.path.isfile(copy):
                print(f"ERROR {path} has no patched copy at {copy}")
                sys.exit(1)
            return copy
        return path
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"Wrote {out}: {len(design['files'])} design files, {len(design['bench']['files'])} bench files, "
          f"{len(design['bench']['plusargs'])} runs")
    return 0


sys.exit(main())
