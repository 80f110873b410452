"""Wire added and removed by a metal-only change, per layer.

Usage: wire_change.py BASE.def CHANGED.def CHANGED_NETS.txt

Reads the regular routing (NETS section) of both DEF files, compares each
net's wire segments, vias and patches as multisets, and prints for each layer
the wire length added and removed (um) and the vias added and removed. It
lists every net whose wiring differs, and marks those that the change script
did not change (reports/changed_nets.txt of the metal change stage). Exits 1
on a file it cannot read or a routing statement it cannot parse.
"""
import collections
import re
import sys


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def read_nets(path):
    """Net name -> Counter of (layer, kind, shape) items, and the DEF's units."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if units is None or section is None:
        fail(f"{path} has no UNITS or NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unexpected statement {statement[:60]!r}")
        name = statement[2:].split()[0]
        items = collections.Counter()
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s|\bNEW\s", statement)
        for part in routed[1:]:
            part = re.sub(r"\+ \w+.*", "", part, flags=re.S).strip()
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            rest = " ".join(tokens[1:])
            # RECT patch
            rect = re.match(r"\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", rest)
            if rect:
                items[(layer, "rect", rect.group(0))] += 1
                continue
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
            if not points:
                fail(f"{path}: net {name}: cannot parse {part[:80]!r}")
            tail = re.sub(r"\( [^)]*\)", "", rest).split()
            x = y = None
            resolved = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                resolved.append((x, y))
            for start, end in zip(resolved, resolved[1:]):
                key = tuple(sorted([start, end]))
                items[(layer, "wire", key)] += 1
            for via in tail:
                if via.startswith("MASK"):
                    continue
                items[(layer, "via", (via, resolved[-1]))] += 1
        nets[name] = items
    return nets, int(units.group(1))


def main():
    if len(sys.argv) != 4:
        fail("usage: wire_change.py BASE.def CHANGED.def CHANGED_NETS.txt")
    base, units = read_nets(sys.argv[1])
    changed, changed_units = read_nets(sys.argv[2])
    if units != changed_units:
        fail("the two DEF files have different units")
    try:
        scripted = {line.split()[1] for line in open(sys.argv[3]) if line.startswith("net ")}
    except OSError as error:
        fail(f"cannot read {sys.argv[3]}: {error}")

    added = collections.defaultdict(float)
    removed = collections.defaultdict(float)
    vias_added = collections.Counter()
    vias_removed = collections.Counter()
    differing = []
    for name in sorted(set(base) | set(changed)):
        before = base.get(name, collections.Counter())
        after = changed.get(name, collections.Counter())
        if before == after:
            continue
        differing.append(name)
        for items, lengths, vias in ((after - before, added, vias_added), (before - after, removed, vias_removed)):
            for (layer, kind, shape), count in items.items():
                if kind == "wire":
                    (x0, y0), (x1, y1) = shape
                    lengths[layer] += count * (abs(x1 - x0) + abs(y1 - y0)) / units
                elif kind == "via":
                    vias[shape[0]] += count
                else:
                    lengths.setdefault(layer, 0.0)

    print(f"nets in the base {len(base)}, in the changed layout {len(changed)}")
    print(f"nets changed by the script {len(scripted)}, nets whose wiring differs {len(differing)}")
    for name in differing:
        mark = "" if name in scripted else "  (not changed by the script)"
        print(f"  {name}{mark}")
    print("layer      added um  removed um")
    for layer in sorted(set(added) | set(removed)):
        print(f"{layer:10s} {added[layer]:9.2f} {removed[layer]:11.2f}")
    print("via                 added  removed")
    for via in sorted(set(vias_added) | set(vias_removed)):
        print(f"{via:18s} {vias_added[via]:6d} {vias_removed[via]:8d}")
    others = [name for name in differing if name not in scripted]
    print(f"other nets rerouted: {len(others)}")


main()
