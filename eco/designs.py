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

    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        raise SystemExit(f"{design['top']}: expected one vector folder in bench data, found {cases}")
    return design, cases[0]


# Point the copied bench at the regenerated vectors by default, since it runs
# from the project root. A +cases plusarg would do the same but rename every
# run, and the power check finds its workload run by name.
CASES_DEFAULT = 'string cases_dir   = "tests/cases";'


def point_bench(source, cases):
    path = os.path.join(source, "tb", "flathead_pme_tb.sv")
    text = open(path).read()
    if text.count(CASES_DEFAULT) != 1:
        if text.count(f'string cases_dir   = "{cases}";') == 1:
            return
        raise SystemExit(f"eco designs: {path} does not declare the vector folder as expected")
    with open(path, "w") as target:
        target.write(text.replace(CASES_DEFAULT, f'string cases_dir   = "{cases}";'))
    print(f"eco designs: the copied bench reads its vectors from {cases}")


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
            design, cases = rewrite(json.load(source), prefix)
        point_bench(arguments.source, cases)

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
