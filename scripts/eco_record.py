#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

WINDOW_UM = 10.0
# GDS layers of the cuts V1 to V7, by the platform's layer map.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75)


def read_def(path):
    """Die, via layers and the routed shapes of every signal net, as sets of shape strings."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias.group(1), re.M | re.S):
            cut = re.search(r"LAYERS \S+ (V\d) ", body) or re.search(r"RECT (V\d) ", body)
            via_layers[name] = cut.group(1)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no NETS section")
    nets = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        shapes = set()
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*[-\d]+\s+[-\d]+\s+[-\d]+\s+[-\d]+\s*\)|[A-Za-z][\w]*", part)
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token.strip("()").split()
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    if points:
                        shapes.add((layer, "wire", min(points[-1][0], x), min(points[-1][1], y), max(points[-1][0], x), max(points[-1][1], y)))
                    points.append((x, y))
                elif token.startswith("RECT"):
                    box = [int(value) for value in re.findall(r"-?\d+", token)]
                    x, y = points[-1]
                    shapes.add((layer, "patch", x + box[0], y + box[1], x + box[2], y + box[3]))
                elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                    continue
                else:
                    x, y = points[-1]
                    cut = via_layers.get(token)
                    if cut is None:
                        match = re.match(r"(?i)via(\d)", token)
                        if not match:
                            sys.exit(f"FAIL: via {token} of net {name} has no known cut layer")
                        cut = f"V{match.group(1)}"
                    shapes.add((cut, "via " + token, x, y, x, y))
        nets[name] = shapes
    return units, die, nets


def window_of(x, y, die, columns, lines):
    column = min(columns - 1, max(0, int((x - die[0]) / (die[2] - die[0]) * columns)))
    line = min(lines - 1, max(0, int((y - die[1]) / (die[3] - die[1]) * lines)))
    return column, line


def judged_windows(folder, die, columns, lines):
    """Each cut window of a DRC run, found from the centre of its vias, which do not reach far beyond it."""
    import klayout.db as kdb
    windows = set()
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"FAIL: {folder} holds no window files")
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        box = kdb.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in VIA_LAYERS and info.datatype == 0:
                for cell in layout.each_cell():
                    box += cell.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"FAIL: {path} has no via shapes to place it by")
        windows.add(window_of(box.center().x, box.center().y, die, columns, lines))
    return windows, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--drc", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, base = read_def(args.base)
    _, eco_die, eco = read_def(args.eco)
    if die != eco_die:
        sys.exit(f"FAIL: die {die} against {eco_die}")
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    lines = math.ceil((die[3] - die[1]) / WINDOW_UM)

    cells, planned = [], set()
    for line in pathlib.Path(args.changes).read_text().splitlines():
        kind, rest = line.split(" ", 1)
        if kind == "cell":
            cells.append(rest)
        elif kind == "net":
            planned.add(rest)

    out = []
    changed = sorted(name for name in set(base) | set(eco) if base.get(name, set()) != eco.get(name, set()))
    unplanned = [name for name in changed if name not in planned]
    out.append(f"spare cells used: {len(cells)}")
    out += [f"  {cell}" for cell in cells]
    out.append(f"nets rerouted: {len(changed)} ({len(planned)} touched by the ECO, {len(unplanned)} others)")
    out += [f"  {name}{'' if name in planned else '  (not touched by the ECO)'}" for name in changed]

    added, removed = collections.Counter(), collections.Counter()
    windows = set()
    keepout = []
    for name in changed:
        old, new = base.get(name, set()), eco.get(name, set())
        for shape in new - old:
            added[shape[0]] += 1
        for shape in old - new:
            removed[shape[0]] += 1
        for shape in (new - old) | (old - new):
            x0, y0, x1, y1 = (value / units for value in shape[2:])
            first = window_of(x0, y0, die, columns, lines)
            last = window_of(x1, y1, die, columns, lines)
            for column in range(first[0], last[0] + 1):
                for line in range(first[1], last[1] + 1):
                    windows.add((column, line))
    out.append("shapes by layer (added, removed):")
    layers = sorted(set(added) | set(removed), key=lambda layer: (layer[1:], layer[0]))
    for layer in layers:
        out.append(f"  {layer}: +{added[layer]} -{removed[layer]}")
    out.append(f"layers changed: {len(layers)} ({' '.join(layers)})")
    out.append(f"windows of {WINDOW_UM:.0f} um touched: {len(windows)} of {columns * lines}: "
               + " ".join(f"({c},{l})" for c, l in sorted(windows)))

    never = set(windows)
    for folder in args.drc:
        judged, count = judged_windows(folder, die, columns, lines)
        never -= judged
        seen = sorted(windows & judged)
        unseen = sorted(windows - judged)
        out.append(f"drc run {folder}: {count} windows judged; of the touched windows judged {len(seen)}: "
                   + " ".join(f"({c},{l})" for c, l in seen) + f"; never judged {len(unseen)}: "
                   + " ".join(f"({c},{l})" for c, l in unseen))

    if args.drc:
        out.append(f"touched windows judged by no DRC run: {len(never)}: " + " ".join(f"({c},{l})" for c, l in sorted(never)))
    else:
        out.append("no DRC run was read, so no touched window is known to be judged")

    text = "\n".join(out) + "\n"
    pathlib.Path(args.output).write_text(text)
    print(text, end="")


main()
