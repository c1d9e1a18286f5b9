import argparse
import bisect
import re
import sys
from collections import defaultdict

# The model and the block come from the same netlist, parasitics and constraints, so a true model
# differs from the block only by the linear interpolation of its tables between index points, by
# its two decimals, and by the short wire from each pin to the first cell, which the block's figure
# leaves out. The bar of 2 ps is a quarter of the 8 ps hold uncertainty, so a model within it cannot
# move a hold check at the level above by more than that.
TOLERANCE_PS = 2.0

CONSTRAINTS = {"setup": "setup_rising", "hold": "hold_rising"}
TABLES = {
    ("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall",
}
VARIABLES = {
    "related_pin_transition": "clock_slew",
    "constrained_pin_transition": "data_slew",
    "input_net_transition": "clock_slew",
    "total_output_net_capacitance": "load",
}


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# INSTANCE DERATE
# The level above times an instance of the block as it times its own cells, so its cell derate
# scales the model's clock-to-output arcs and leaves its setup and hold constraints as they stand.
# The model was written in that form, with the derate inside its constraints and none on its delays.
def instance_derates(path):
    derates = {}
    with open(path) as sdc:
        for line in sdc:
            match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        fail(f"{path} sets no design-wide early and late cell derate")
    return derates


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: expected '{token}' near token {position}, found '{tokens[position]}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        found = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                found.append(unquote(tokens[position]))
            position += 1
        position += 1
        return found

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex[name].append(values)
            else:
                fail(f"{path}: statement '{name}' not read")

    top = Group("", [])
    try:
        while position < len(tokens):
            name = tokens[position]
            position += 1
            values = arguments()
            expect("{")
            library = Group(name, values)
            body(library)
            expect("}")
            top.groups.append(library)
    except IndexError:
        fail(f"{path}: ends inside a group")
    libraries = top.children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def lookup(table, template, point):
    """A table's value at the point, interpolated and extrapolated linearly on each axis."""
    if template is None:
        return numbers(table.complex["values"][0][0])[0]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in VARIABLES:
            fail(f"table variable {variable} is not read by this check")
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        axes.append((numbers(index[0][0]), point[VARIABLES[variable]]))
    rows = [numbers(row) for row in table.complex["values"][0]]
    if len(axes) == 1:
        grid = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][0], grid, axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def interpolate(index, values, x):
    if len(index) != len(values):
        fail("a table's values do not match its index")
    if len(index) == 1:
        return values[0]
    low = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    share = (x - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def model_arcs(library, design):
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments[0] == design]
    if len(cells) != 1:
        fail(f"the model has no cell {design}")
    pins = {}
    stack = [cells[0]]
    while stack:
        group = stack.pop()
        for child in group.groups:
            if child.kind == "pin":
                pins[child.arguments[0]] = child
            elif child.kind == "bus":
                stack.append(child)
    return templates, pins


def model_figure(templates, pin, clock, kind, transition, point):
    # An output's tables are indexed by the whole net's capacitance, which at the level above is the
    # load outside plus the pin's own capacitance, the block's wire to the pin.
    if kind in ("late", "early") and "load" in point:
        own = pin.attributes.get("capacitance")
        if own is None:
            fail(f"output {pin.arguments[0]} has no capacitance")
        point = dict(point, load=point["load"] + float(own))
    values = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        timing_type = timing.attributes.get("timing_type")
        if timing_type != CONSTRAINTS.get(kind, "rising_edge"):
            continue
        for table in timing.children(TABLES[(kind, transition)]):
            name = table.arguments[0] if table.arguments else "scalar"
            template = None if name == "scalar" else templates.get(name)
            if name != "scalar" and template is None:
                fail(f"template {name} of {pin.arguments[0]} is not defined")
            values.append(lookup(table, template, point))
    if not values:
        return None
    # Several groups of one arc stand for early and late times, so each check takes its own bound.
    return min(values) if kind == "early" else max(values)


# BLOCK
def read_ports(path):
    figures = {}
    left_out = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "left_out":
                left_out = set(words[1:])
                continue
            if len(words) not in (4, 9) or (len(words) == 4 and words[3] != "none"):
                fail(f"{path}: line not read: {line.strip()}")
            arc = (words[0], words[1], words[2])
            if arc in figures:
                fail(f"{path}: arc {' '.join(arc)} given twice")
            if len(words) == 4:
                figures[arc] = None
                continue
            clock, figure = words[3:5]
            point = {words[5]: float(words[6]), words[7]: float(words[8])}
            figures[arc] = (clock, float(figure), point)
    if not figures or left_out is None:
        fail(f"{path} holds no port or no list of the ports left out")
    return figures, left_out


def group_of(port, kind):
    prefix = port.split("_")[0] + "_"
    if port in ("est_ready", "rpt_ready"):
        return port
    return prefix + ("inputs" if kind in ("setup", "hold") else "outputs")


def main():
    parser = argparse.ArgumentParser(description="Holds a Liberty model's port arcs to the block's own timing.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="the block's figures, as scripts/port_timing.tcl writes them")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints whose cell derate the level above applies")
    args = parser.parse_args()

    derates = instance_derates(args.sdc)
    library = read_liberty(args.liberty)
    templates, pins = model_arcs(library, args.design)
    figures, left_out = read_ports(args.ports)
    failures = []

    # Clocks and resets are left out on both sides, and every other port of the three links is compared.
    block_ports = sorted({key[0] for key in figures})
    for port in block_ports:
        if port not in pins:
            failures.append(f"{port} is missing from the model")
    for port in sorted(pins):
        if re.match(r"(est|rpt|cfg)_", port) and port not in block_ports and port not in left_out:
            failures.append(f"{port} is in the model and missing from the block's figures")

    # PORT BY PORT
    print(f"{args.corner}: model {args.liberty} against the block's figures in {args.ports}, tolerance {TOLERANCE_PS} ps")
    print(f"{args.corner}: clock-to-output tables scaled by the instance derate, late {derates['late']} and early "
          f"{derates['early']}")
    print(f"{'port':16} {'arc':6} {'table ps':>9} {'instance':>9} {'block ps':>9} {'difference':>11} "
          f"{'unscaled':>9}")
    worst = {}
    kinds = defaultdict(set)
    for port, kind, transition in figures:
        kinds[port].add(kind)
    for port in block_ports:
        for kind in ("setup", "hold", "late", "early"):
            if kind not in kinds[port]:
                continue
            table_values = []
            model_values = []
            block_values = []
            largest = None
            largest_unscaled = None
            for transition in ("rise", "fall"):
                entry = figures.get((port, kind, transition))
                if entry is None:
                    failures.append(f"{port} {kind} {transition}: no timed path in the block")
                    continue
                clock, block_value, point = entry
                model_value = None
                if port in pins:
                    model_value = model_figure(templates, pins[port], clock, kind, transition, point)
                if model_value is None:
                    failures.append(f"{port} {kind} {transition}: no arc to {clock} in the model")
                    continue
                table_values.append(model_value)
                unscaled = model_value - block_value
                if kind in derates:
                    model_value *= derates[kind]
                model_values.append(model_value)
                block_values.append(block_value)
                difference = model_value - block_value
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, transition)
                if largest_unscaled is None or abs(unscaled) > abs(largest_unscaled):
                    largest_unscaled = unscaled
                if abs(difference) > TOLERANCE_PS:
                    failures.append(f"{port} {kind} {transition}: model {model_value:.2f} ps on the instance, "
                                    f"block {block_value:.2f} ps")
            if largest is None:
                continue
            bound = min if kind == "early" else max
            print(f"{port:16} {kind:6} {bound(table_values):9.2f} {bound(model_values):9.2f} {bound(block_values):9.2f} "
                  f"{largest[0]:+8.2f} {largest[1]:4} {largest_unscaled:+8.2f}")
            key = (group_of(port, kind), kind)
            if key not in worst:
                worst[key] = [(0.0, "", ""), 0.0]
            if abs(largest[0]) >= abs(worst[key][0][0]):
                worst[key][0] = (largest[0], port, largest[1])
            if abs(largest_unscaled) > abs(worst[key][1]):
                worst[key][1] = largest_unscaled

    # WORST BY GROUP
    print(f"\n{args.corner}: worst difference, model on the instance less block, and the table unscaled")
    for (group, kind), ((difference, port, transition), unscaled) in sorted(worst.items()):
        print(f"{group:12} {kind:6} {difference:+8.2f} ps at {port} ({transition}), unscaled {unscaled:+8.2f} ps")

    for line in failures:
        print(f"mismatch: {line}")
    if failures:
        fail(f"{args.corner}: {len(failures)} port arcs missing or outside {TOLERANCE_PS} ps")
    print(f"PASS: {args.corner}: every port arc of the model lies within {TOLERANCE_PS} ps of the block")


if __name__ == "__main__":
    main()
