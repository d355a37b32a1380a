import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, relative to the root")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as file:
        design = json.load(file)
    copied = {name for name in os.listdir(arguments.copy) if os.path.isdir(os.path.join(arguments.copy, name))}
    missing = []

    # the sign-off command reads these paths from the project's root, so a path
    # into a copied folder gets the copy in front and the rest stays with the root
    def place(path):
        if path.split("/")[0] in copied:
            path = f"{arguments.copy}/{path}"
        if not glob.glob(path):
            missing.append(path)
        return path

    def place_list(table, key):
        if table.get(key):
            table[key] = [place(path) for path in table[key]]

    for key in ("files", "inc", "verilog"):
        place_list(design, key)
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = place(design[key])
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        place_list(bench, key)
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = place(flow["config"])
    place_list(flow, "sdc")

    if missing:
        sys.exit("eco_design: no file for " + ", ".join(missing))
    with open(arguments.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
