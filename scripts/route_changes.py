import argparse
import sys
from collections import Counter, defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Classes in the order in which a net is tested
CLASSES = [
    ("new", "net only in the final layout"),
    ("removed", "net only in the start layout"),
    ("special", "special net with other wiring"),
    ("pins+wires", "connections and wiring changed"),
    ("pins", "connections changed, same wiring"),
    ("shape", "wiring changed in shape"),
    ("marks", "same shapes, other taper or rule marks"),
    ("pieces", "same shapes and marks, other segments"),
    ("attributes", "same wiring, other net attributes"),
    ("fill", "FILLS section changed"),
]
WIRE_CLASSES = {"new", "removed", "special", "pins+wires", "shape", "marks", "fill"}


class DefError(Exception):
    pass


class Net:
    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.pins = set()
        self.attributes = {}
        self.paths = Counter()  # as written, order dropped
        self.atoms = []  # (kind, layer, shape, rule)


# SECTIONS
def statements(path):
    section, declared, count, tokens = None, 0, 0, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS", "FILLS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise DefError(f"{path}:{number}: cannot read section head: {line.strip()}")
                    section, declared, count = words[0], int(words[1]), 0
                continue
            if words[:2] == ["END", section]:
                if tokens or count != declared:
                    raise DefError(f"{path}:{number}: {section} declares {declared} statements, found {count}")
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens, count = [], count + 1
                elif ";" in word:
                    raise DefError(f"{path}:{number}: unexpected token {word}")
                else:
                    tokens.append(word)
    if section or tokens:
        raise DefError(f"{path}: file ends inside {section or 'a statement'}")


# NETS
def parse_net(tokens, special):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"net statement does not start with '- name': {' '.join(tokens[:6])}")
    net = Net(tokens[1], special)
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            end = tokens.index(")", index)
            net.pins.add(" ".join(tokens[index + 1:end]))
            index = end + 1
        elif word == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key in WIRING:
                index = parse_wiring(net, tokens, index + 2)
            elif key == "SHIELD":
                index = parse_wiring(net, tokens, index + 3)
            elif key in ATTRIBUTES and index + 2 < len(tokens):
                net.attributes[key] = tokens[index + 2]
                index += 3
            else:
                raise DefError(f"net {net.name}: unknown keyword + {key}")
        else:
            raise DefError(f"net {net.name}: unexpected token {word}")

    # A wire without TAPER follows the net's own rule, and TAPER means the default rule.
    rule = net.attributes.get("NONDEFAULTRULE", "default")
    net.atoms = [(kind, layer, shape, rule if mark is None else mark) for kind, layer, shape, mark in net.atoms]
    return net


def parse_wiring(net, tokens, index):
    while index < len(tokens):
        end = index + 1
        while end < len(tokens) and tokens[end] != "NEW":
            if tokens[end] == "+" and end + 1 < len(tokens) and tokens[end + 1] not in PATH_OPTIONS:
                break
            end += 1
        path = tokens[index:end]
        net.paths[tuple(path)] += 1
        parse_path(net, path)
        if end == len(tokens) or tokens[end] == "+":
            return end
        index = end + 1
    return index


def parse_path(net, path):
    def fail(why):
        raise DefError(f"net {net.name}: {why} in path: {' '.join(path)[:120]}")

    layer, index = path[0], 1
    width = shape = mask = mark = None
    if net.special:
        if index >= len(path) or not path[index].isdigit():
            fail("no width")
        width, index = int(path[index]), index + 1

    # Options
    while index < len(path) and path[index] != "(":
        word = path[index]
        if word == "+" and path[index + 1] == "SHAPE":
            shape, index = path[index + 2], index + 3
        elif word == "+" and path[index + 1] in ("STYLE", "MASK"):
            index += 3
        elif word == "TAPER":
            mark, index = "default", index + 1
        elif word == "TAPERRULE":
            mark, index = path[index + 1], index + 2
        elif word == "STYLE":
            index += 2
        else:
            fail(f"unexpected {word}")

    # Points, vias and patches
    point = extension = None
    after_via = False
    while index < len(path):
        word = path[index]
        if word == "(":
            end = path.index(")", index)
            values = path[index + 1:end]
            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                fail("bad point")
            corner = tuple(point[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
            if point is not None:
                # The layer after a via would need the LEF. OpenROAD starts a new path at every via.
                if after_via:
                    fail("wire after a via")
                if corner[0] != point[0] and corner[1] != point[1]:
                    fail("diagonal wire")
                ends = sorted([(point, extension), (corner, int(values[2]) if len(values) == 3 else None)])
                net.atoms.append(("wire", layer, (width, shape, mask, ends[0][0], ends[1][0]), mark))
                for spot, value in ends:
                    if value is not None:
                        net.atoms.append(("extension", layer, (spot, value), None))
            point, extension = corner, int(values[2]) if len(values) == 3 else None
            index = end + 1
        elif word == "MASK":
            mask, index = path[index + 1], index + 2
        elif word == "RECT":
            if point is None or path[index + 1] != "(" or path[index + 6] != ")":
                fail("bad RECT")
            deltas = [int(value) for value in path[index + 2:index + 6]]
            box = (point[0] + deltas[0], point[1] + deltas[1], point[0] + deltas[2], point[1] + deltas[3])
            net.atoms.append(("patch", layer, (mask, box), mark))
            index += 7
        elif word == "VIRTUAL":
            if path[index + 1] != "(" or path[index + 4] != ")":
                fail("bad VIRTUAL")
            point, extension = (int(path[index + 2]), int(path[index + 3])), None
            index += 5
        elif point is not None and not word.lstrip("-").isdigit():
            placement = ()
            index += 1
            if index < len(path) and path[index] in ORIENTATIONS:
                placement, index = (path[index],), index + 1
            if index < len(path) and path[index] == "DO":
                placement, index = placement + tuple(path[index + 1:index + 7]), index + 7
            net.atoms.append(("via", word, (point, mask) + placement, mark))
            after_via = True
        else:
            fail(f"unexpected {word}")


def read_def(path):
    nets, fills = {}, Counter()
    for section, tokens in statements(path):
        if section == "FILLS":
            fills[tuple(tokens)] += 1
            continue
        try:
            net = parse_net(tokens, section == "SPECIALNETS")
        except DefError as error:
            raise DefError(f"{path}: {error}")
        except (ValueError, IndexError):
            raise DefError(f"{path}: cannot parse net statement: {' '.join(tokens[:8])}")
        key = ("special " if net.special else "") + net.name
        if key in nets:
            raise DefError(f"{path}: net {net.name} appears twice")
        nets[key] = net
    if not nets:
        raise DefError(f"{path}: no NETS section")
    return nets, fills


# COMPARISON
def geometry(net, with_marks):
    # Wires are joined along each track, so that a wire cut into other segments is the same shape.
    tracks = defaultdict(list)
    other = Counter()
    for kind, layer, shape, rule in net.atoms:
        mark = rule if with_marks else None
        if kind != "wire":
            other[(kind, layer, shape, mark)] += 1
            continue
        width, style, mask, start, end = shape
        axis = 0 if start[1] == end[1] else 1
        tracks[(layer, width, style, mask, mark, axis, start[1 - axis])].append((start[axis], end[axis]))
    joined = set()
    for track, spans in tracks.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            joined.add((track, low, high))
            low, high = start, end
    return joined, other


def classify(before, after):
    if before is None:
        return "new"
    if after is None:
        return "removed"
    same_paths = before.paths == after.paths
    if before.special and not same_paths:
        return "special"
    if before.pins != after.pins:
        return "pins" if same_paths else "pins+wires"
    if same_paths:
        return None if before.attributes == after.attributes else "attributes"
    if geometry(before, False) != geometry(after, False):
        return "shape"
    if geometry(before, True) != geometry(after, True):
        return "marks"
    return "pieces"


def describe(before, after, kind):
    if kind in ("new", "removed"):
        net = after or before
        return f"{len(net.pins)} pins, {sum(net.paths.values())} paths"
    if kind == "attributes":
        keys = sorted(before.attributes.keys() | after.attributes.keys())
        return ", ".join(f"{key} {before.attributes.get(key)} > {after.attributes.get(key)}"
                         for key in keys if before.attributes.get(key) != after.attributes.get(key))
    words = []
    if kind in ("pins", "pins+wires"):
        words.append(f"pins +{len(after.pins - before.pins)} -{len(before.pins - after.pins)}")
    if kind == "marks":
        old = {atom[:3]: atom[3] for atom in before.atoms}
        changed = Counter((atom[0], old[atom[:3]], atom[3]) for atom in after.atoms
                          if atom[:3] in old and old[atom[:3]] != atom[3])
        return ", ".join(f"{count} {shape} {was} > {now}" for (shape, was, now), count in sorted(changed.items()))
    old = Counter(atom[:3] for atom in before.atoms)
    new = Counter(atom[:3] for atom in after.atoms)
    gone, added = old - new, new - old
    for kind_layer in sorted({atom[:2] for atom in gone + added}):
        count_gone = sum(count for atom, count in gone.items() if atom[:2] == kind_layer)
        count_added = sum(count for atom, count in added.items() if atom[:2] == kind_layer)
        words.append(f"{kind_layer[1]} {kind_layer[0]} -{count_gone} +{count_added}")
    return ", ".join(words) or "rewritten"


def main():
    parser = argparse.ArgumentParser(description="Classify the nets whose wiring differs between two DEF files.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the final layout")
    parser.add_argument("--routed", help="nets that the ECO routed, one a line (touched_nets.txt)")
    parser.add_argument("--list", help="file for one line per changed net")
    args = parser.parse_args()

    try:
        before, before_fills = read_def(args.start)
        after, after_fills = read_def(args.final)
    except (DefError, OSError) as error:
        sys.exit(f"route_changes: {error}")

    routed = None
    if args.routed:
        with open(args.routed) as stream:
            routed = {line.strip().replace("\\", "") for line in stream if line.strip()}

    changes = []
    for name in sorted(before.keys() | after.keys()):
        kind = classify(before.get(name), after.get(name))
        if kind:
            by_eco = routed is not None and name.replace("\\", "") in routed
            wired = any(net.paths for net in (before.get(name), after.get(name)) if net)
            changes.append((kind, by_eco, name, describe(before.get(name), after.get(name), kind), wired))
    if before_fills != after_fills:
        words = f"{sum((before_fills - after_fills).values())} gone, {sum((after_fills - before_fills).values())} new"
        changes.append(("fill", False, "FILLS", words, True))

    # TABLE
    counts = Counter((kind, by_eco) for kind, by_eco, _, _, _ in changes)
    print(f"nets: {len(before)} in start, {len(after)} in final (special nets included), {len(changes)} changed")
    if routed is not None:
        missing = routed - {name.replace("\\", "") for name in before.keys() | after.keys()}
        print(f"routed list: {len(routed)} nets, {len(missing)} of them in neither layout")
    columns = ["routed", "not routed", "total"] if routed is not None else ["total"]
    print(f"{'class':12} {'meaning':42}" + "".join(f"{column:>11}" for column in columns))
    for kind, meaning in CLASSES:
        row = [counts[(kind, True)], counts[(kind, False)]] if routed is not None else []
        row.append(counts[(kind, True)] + counts[(kind, False)])
        if row[-1]:
            print(f"{kind:12} {meaning:42}" + "".join(f"{value:>11}" for value in row))
    total = [sum(change[1] == flag for change in changes) for flag in (True, False)] if routed is not None else []
    print(f"{'all':12} {'':42}" + "".join(f"{value:>11}" for value in total + [len(changes)]))
    wire_changes = sum(kind in WIRE_CLASSES and wired for kind, _, _, _, wired in changes)
    print(f"nets with other wire shapes or marks: {wire_changes}")

    # PER-NET LIST
    if args.list:
        with open(args.list, "w") as stream:
            stream.write("class\troute\tnet\tchange\n")
            for kind, by_eco, name, words, _ in changes:
                flag = "-" if routed is None else "routed" if by_eco else "not routed"
                stream.write(f"{kind}\t{flag}\t{name}\t{words}\n")


if __name__ == "__main__":
    main()
