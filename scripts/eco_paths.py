"""Point a design file's sources at a copy of the tree"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_paths.py DESIGN_JSON PREFIX")
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    with open(path) as file:
        design = json.load(file)

    # Rewrite every source, include folder and model path of the design and its bench
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
    design["model"] = prefix + design["model"]

    with open(path + ".tmp", "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(path + ".tmp", path)
    print(f"eco_paths: {len(design['files'])} sources under {prefix}")


main()
