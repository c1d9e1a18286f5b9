"""Cells that the patched netlist adds to the release database, with the fan-in cones of their inputs."""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^BUFx")


def read_netlist(path):
    text = open(path).read()
    start = text.find("module ")
    body = text[start:]
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            pins[pin] = net.strip()
        cells[name.strip().lstrip("\\")] = (master, pins)
    return ports, cells


def output_pins(master, pins):
    outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
    return [pin for pin in pins if pin in outputs or pin == "rd_out"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("release", help="netlist of the release database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.patched)
    _, release_cells = read_netlist(args.release)

    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        outputs = output_pins(master, pins)
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # NEW CELLS
    # A clock gate that the release lacks is new. Any other cell in its enable cone is copied only
    # where the cone does not reach a net that the release has by name or by function.
    gates = sorted(name for name, (master, _) in cells.items()
                   if master.startswith("ICG") and name not in release_cells)
    if not gates:
        sys.exit("eco cones: the patched netlist adds no clock gate")

    copied = {}
    lines = []

    def source(net, depth=0):
        if depth > 20:
            sys.exit(f"eco cones: the cone of {net} is deeper than 20 cells")
        for load, pin in loads.get(net, []):
            master = cells[load][0]
            if master.startswith("fakeram") and load in release_cells:
                return f"macro_input {{{load}}} {pin}"
        if net in ports or net not in drivers:
            return f"port {{{net}}}"
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if SEQUENTIAL.match(master) or master.startswith("fakeram"):
            if driver not in release_cells:
                sys.exit(f"eco cones: {driver} is not in the release database")
            return f"pin {{{driver}}} {pin}"
        if BUFFER.match(master):
            return source(pins["A"], depth + 1)
        if driver not in copied:
            inputs = [f"{input_pin} [list {source(input_net, depth + 1)}]"
                      for input_pin, input_net in sorted(pins.items()) if input_pin != pin]
            copied[driver] = len(copied)
            lines.append(f"cell {copied[driver]} {master} {pin} [list {' '.join(inputs)}]")
        return f"cell {copied[driver]}"

    for gate in gates:
        master, pins = cells[gate]
        clocked = [load for load, pin in loads.get(pins["GCLK"], []) if pin == "clk"]
        if len(clocked) != 1 or not cells[clocked[0]][0].startswith("fakeram"):
            sys.exit(f"eco cones: {gate} must clock exactly one macro, not {clocked}")
        enable = source(pins["ENA"])
        test_enable = source(pins["SE"])
        lines.append(f"gate {{{gate}}} {master} {{{clocked[0]}}} [list {enable}] [list {test_enable}]")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(gates)} gates, {len(copied)} cells in their enable cones")


if __name__ == "__main__":
    main()
