# ECO design descriptions

import argparse
import json
import os
import sys

LEVELS = ("pme_lane", "pme_mask", "flathead_pme")
COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, prefix):
    return prefix + path if path.startswith(COPIED) else path


def rewrite(design, prefix):
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["model"] = moved(design["model"], prefix)
    bench = design["bench"]
    bench["files"] = [moved(path, prefix) for path in bench["files"]]
    bench["data"] = [moved(path, prefix) for path in bench["data"]]

    # Point every run at the regenerated vectors, since the bench reads them from the project root
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        raise SystemExit(f"{design['top']}: expected one vector folder in bench data, found {cases}")
    bench["plusargs"] = [f"{arguments} +cases={cases[0]}" for arguments in bench["plusargs"]]
    return design


def main():
    parser = argparse.ArgumentParser(description="Write design descriptions that name the patched copies.")
    parser.add_argument("source", help="copied project folder, holding designs/")
    parser.add_argument("target", help="folder for the new descriptions")
    parser.add_argument("--root", default=".", help="project root, which the paths are relative to")
    arguments = parser.parse_args()

    prefix = os.path.relpath(arguments.source, arguments.root).replace(os.sep, "/") + "/"
    os.makedirs(arguments.target, exist_ok=True)
    for level in LEVELS:
        with open(os.path.join(arguments.source, "designs", f"{level}.json")) as source:
            design = rewrite(json.load(source), prefix)

        # Refuse a description that names a file the copy does not hold
        named = design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]
        missing = [path for path in named if not os.path.exists(os.path.join(arguments.root, path))]
        if missing:
            raise SystemExit(f"{level}: missing {', '.join(missing)}")

        path = os.path.join(arguments.target, f"{level}.json")
        with open(path, "w") as target:
            json.dump(design, target, indent=2)
            target.write("\n")
        print(f"eco designs: wrote {path}, {len(design['files'])} RTL files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
