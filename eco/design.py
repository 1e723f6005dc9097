"""Write the sign-off design file of the patched copy.

The copy's own design.json names its files relative to the copy. Sign-off
runs from the checkout, so every file of the copy is named through the
copy's folder, and each bench run is pointed at the copy's cases.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", help="the patched copy, relative to the checkout")
    parser.add_argument("out", help="design file to write")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as stream:
        design = json.load(stream)

    def inside(path):
        return os.path.join(args.copy, path)

    design["files"] = [inside(path) for path in design["files"]]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    cases = inside("tests/cases") + "/"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
