"""Set the 150 MHz grade's clock, flow settings and SDC in a design file."""

import argparse
import json

PERIOD_NS = 6.666


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file of the patched copy, rewritten in place")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"design: {len(clocks)} entries for clk in {args.design}")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    design["flow"] = {"config": "g150/config.mk", "sdc": ["g150/sdc/func.sdc"]}

    with open(args.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
