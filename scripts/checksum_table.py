"""Write the view checksum table of a run record from the views' manifests.

Each manifest is the manifest.txt of a views folder (size, sha256 and name
of each view, flow/views.mk). The table has one row for each view and one
column for each build, in the order given.
"""

import argparse
import sys

NOTES = {"dubbo_dca.gds": " (dates fixed)"}


def read_manifest(path):
    views = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != 64:
                sys.exit(f"checksum table: {path}:{number} is not a manifest line: {line.rstrip()}")
            views[fields[2]] = fields[1]
    if not views:
        sys.exit(f"checksum table: {path} lists no view")
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("builds", nargs="+", metavar="NAME=MANIFEST", help="column heading and its manifest")
    parser.add_argument("--digits", type=int, default=16, help="leading digits of each checksum")
    args = parser.parse_args()

    columns = []
    for build in args.builds:
        name, separator, path = build.partition("=")
        if not separator:
            sys.exit(f"checksum table: {build} is not NAME=MANIFEST")
        columns.append((name, read_manifest(path)))

    order = list(columns[0][1])
    for name, views in columns[1:]:
        if sorted(views) != sorted(order):
            sys.exit(f"checksum table: {name} lists other views than {columns[0][0]}")

    lines = [f".. list-table:: View checksums (sha256, first {args.digits} digits)", "   :header-rows: 1", ""]
    lines.append("   * - view")
    lines += [f"     - {name}" for name, _ in columns]
    for view in order:
        lines.append(f"   * - ``{view}``{NOTES.get(view, '')}")
        lines += [f"     - ``{views[view][:args.digits]}``" for _, views in columns]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
