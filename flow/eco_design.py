"""Design file of the ECO's patched copy: the RTL, testbench, cases and model
are the copy's, and every testbench run reads its cases from the copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    arguments = parser.parse_args()
    path = os.path.join(arguments.source, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def inside(name):
        copied = os.path.join(arguments.source, name)
        if not os.path.exists(copied):
            raise SystemExit(f"eco design: {copied} is missing")
        return copied

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    design["model"] = inside(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
