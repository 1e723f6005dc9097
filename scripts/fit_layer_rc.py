"""Fit per-layer wire and via parasitics to an extracted layout.

Reads the routed DEF and the typical SPEF of one run, fits the total
capacitance of each net to its wire length per layer and the sum of its
resistors to its wire length per layer and its via count per cut layer, and
writes the flow's parasitics file with one setting per corner.
"""

import argparse
import re
import sys

import numpy

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]

# Capacitance scale of the sign-off extraction at each corner.
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Wire length (um) per layer and via count per cut, for each signal net."""
    nets = {}
    clock = set()
    units = 1000.0
    with open(path) as stream:
        in_nets = False
        name = None
        point = None
        layer = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = unescape(text.split()[1])
                nets[name] = [0.0] * len(ROUTING) + [0] * len(CUTS)
                point = None
            if name is None:
                continue
            if "USE CLOCK" in text:
                clock.add(name)
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer = match.group(1)
            rest = match.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            coords = []
            last = None
            for x, y in points:
                px = last[0] if x == "*" else float(x)
                py = last[1] if y == "*" else float(y)
                last = (px, py)
                coords.append(last)
            if layer in ROUTING and len(coords) >= 2:
                index = ROUTING.index(layer)
                for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                    nets[name][index] += (abs(x1 - x0) + abs(y1 - y0)) / units
            for word in tail:
                cut = re.match(r"(Via\d)_", word)
                if cut and cut.group(1) in CUTS:
                    nets[name][len(ROUTING) + CUTS.index(cut.group(1))] += 1
    return nets, clock


def read_spef(path):
    """Total capacitance (pF) and the sum of resistors (ohm) of each net."""
    names = {}
    caps = {}
    ress = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                caps[net] = float(words[2])
                ress[net] = 0.0
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = unescape(words[1])
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    ress[net] += float(words[3])
    return caps, ress


def fit(rows, targets, columns):
    matrix = numpy.array([[row[c] for c in columns] for row in rows])
    vector = numpy.array(targets)
    solution, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    error = numpy.abs(predicted - vector) / numpy.maximum(vector, 1e-12)
    return solution, float(numpy.median(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="run that made the layout")
    args = parser.parse_args()

    wires, clock = read_def(args.def_file)
    caps, ress = read_spef(args.spef_file)

    lengths = {"signal": [], "clock": []}
    for name, row in wires.items():
        if name not in caps or sum(row[: len(ROUTING)]) < 20.0:
            continue
        kind = "clock" if name in clock else "signal"
        lengths[kind].append((row, caps[name], ress[name]))
    signal = lengths["signal"]
    if len(signal) < 1000:
        sys.exit(f"fit_layer_rc: only {len(signal)} signal nets matched between DEF and SPEF")

    rows = [row for row, _, _ in signal]
    wire_columns = list(range(1, len(ROUTING)))
    all_columns = wire_columns + [len(ROUTING) + i for i in range(len(CUTS))]
    # Metal1 carries only pin stubs, so it gets the Metal2 figures.
    cap_per_um, cap_error = fit(rows, [c for _, c, _ in signal], wire_columns)
    res_fit, res_error = fit(rows, [r for _, _, r in signal], all_columns)
    res_per_um = res_fit[: len(wire_columns)]
    via_ohms = res_fit[len(wire_columns):]

    usage = numpy.array([sum(row[c] for row in rows) for c in wire_columns])
    share = usage / usage.sum()
    signal_cap = float(share @ cap_per_um)
    signal_res = float(share @ res_per_um)

    # Clock nets are fitted on their own, with the vias of the signal fit
    # taken out of their resistance.
    clock_rows = lengths["clock"]
    clock_cap = signal_cap
    clock_res = signal_res
    if clock_rows:
        total = sum(sum(row[1:len(ROUTING)]) for row, _, _ in clock_rows)
        via_total = sum(sum(row[len(ROUTING) + i] * via_ohms[i] for i in range(len(CUTS)))
                        for row, _, _ in clock_rows)
        clock_cap = sum(c for _, c, _ in clock_rows) / total
        clock_res = (sum(r for _, _, r in clock_rows) - via_total) / total

    out = []
    out.append(f"# Generated by scripts/fit_layer_rc.py from the extracted layout of run {args.run}.")
    out.append(f"# {len(signal)} signal nets, median error {100 * cap_error:.1f}% on capacitance "
               f"and {100 * res_error:.1f}% on resistance.")
    out.append("# Units are kohm/um and pF/um for wires and kohm for vias, and each corner")
    out.append("# carries the sign-off capacitance scale.")
    for corner, scale in CORNER_SCALE.items():
        out.append("")
        out.append(f"# {corner.upper()} CORNER")
        for index, layer in enumerate(ROUTING):
            column = max(index - 1, 0)
            res = res_per_um[column] / 1000.0
            cap = cap_per_um[column] * scale
            out.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {res:.5E} -capacitance {cap:.5E}")
        for index, cut in enumerate(CUTS):
            out.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {via_ohms[index] / 1000.0:.5E}")
        out.append(f"set_layer_rc -corner {corner} -via TopVia1 -resistance 4.0E-03")
        out.append(f"set_layer_rc -corner {corner} -via TopVia2 -resistance 2.2E-03")
        out.append(f"set_wire_rc -corner {corner} -signal -resistance {signal_res / 1000.0:.5E} "
                   f"-capacitance {signal_cap * scale:.5E}")
        out.append(f"set_wire_rc -corner {corner} -clock -resistance {clock_res / 1000.0:.5E} "
                   f"-capacitance {clock_cap * scale:.5E}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(out) + "\n")

    for index, layer in enumerate(ROUTING[1:]):
        print(f"{layer}: {res_per_um[index]:.4f} ohm/um, {1000 * cap_per_um[index]:.4f} fF/um, "
              f"{usage[index] / 1000:.0f} mm routed")
    for index, cut in enumerate(CUTS):
        print(f"{cut}: {via_ohms[index]:.2f} ohm")
    print(f"signal average: {signal_res:.4f} ohm/um, {1000 * signal_cap:.4f} fF/um")
    print(f"clock average: {clock_res:.4f} ohm/um, {1000 * clock_cap:.4f} fF/um ({len(clock_rows)} nets)")
    print(f"median error: capacitance {100 * cap_error:.1f}%, resistance {100 * res_error:.1f}%")


if __name__ == "__main__":
    main()
