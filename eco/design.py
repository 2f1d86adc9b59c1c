"""Write the sign-off design description of the patched tree."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    # Point every source at the patched tree
    def moved(path):
        return os.path.join(args.tree, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +case_dir={cases}" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"eco: design description of {args.tree} written to {args.output}")


if __name__ == "__main__":
    main()
