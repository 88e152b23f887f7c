"""Design file of an ECO's patched sources"""
import argparse
import json
import os
import sys

SOURCE_FOLDERS = ("rtl/", "tb/", "model/", "tests/")


def moved(path, source_dir):
    if path.startswith(SOURCE_FOLDERS):
        return os.path.join(source_dir, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source_dir")
    parser.add_argument("design_file")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="plusargs of a run and of the run that takes its place")
    arguments = parser.parse_args()
    source_dir = arguments.source_dir.rstrip("/")
    design_file = arguments.design_file

    # Start from the patched copy's own design file
    with open(os.path.join(source_dir, "design.json")) as handle:
        design = json.load(handle)

    # Point the RTL, the bench, its data and the model into the patched copy
    design["files"] = [moved(path, source_dir) for path in design["files"]]
    design["inc"] = [moved(path, source_dir) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, source_dir) for path in bench[key]]
    design["model"] = moved(design["model"], source_dir)

    # Put the ECO's own runs in place of the release's runs that they contain
    for old_run, new_run in arguments.replace:
        if old_run not in bench["plusargs"]:
            sys.exit("eco_design: no run %s in %s/design.json" % (old_run, source_dir))
        bench["plusargs"][bench["plusargs"].index(old_run)] = new_run

    # Stop on a path that the copy lacks
    named = design["files"] + bench["files"] + bench["data"] + [design["model"]]
    missing = [path for path in named if path.startswith(source_dir) and not os.path.exists(path)]
    if missing:
        sys.exit("eco_design: missing in the patched copy: %s" % " ".join(missing))

    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print("eco_design: wrote %s, %d RTL files, %d bench runs" % (design_file, len(design["files"]), len(bench["plusargs"])))


if __name__ == "__main__":
    main()
