import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\[[^\]]*\]|[\w$']+|[;,().=]")
DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = {"logic", "wire", "reg", "signed", "unsigned", "tri"}


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            direction = None
            for token in TOKEN.findall(body):
                if token in DIRECTIONS:
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction == "output" and token not in TYPE_WORDS and re.match(r"[A-Za-z_]", token):
                    pins.add(token)
            outputs[name] = pins
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    ports = {}
    instances = {}
    assigns = []
    for statement in re.split(r";(?=\s)", text):
        statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        words = statement.split(None, 1)
        if words[0] in DIRECTIONS:
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise ValueError(f"unread port declaration: {statement[:80]}")
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                raise ValueError(f"unread assignment: {statement[:80]}")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
    return ports, instances, assigns


def chain_counts(settings_path):
    with open(settings_path) as handle:
        match = re.search(r"^set scan_chains \{([^}]*)\}", handle.read(), flags=re.M)
    if not match:
        raise ValueError(f"no scan_chains in {settings_path}")
    words = match.group(1).split()
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


class Netlist:
    def __init__(self, ports, instances, assigns, outputs):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        unknown = sorted({cell for cell, pins in instances.values() if pins and cell not in outputs})
        if unknown:
            raise ValueError(f"cells without a model: {', '.join(unknown)}")
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.drivers[net] = (name, pin)
        for target, source in assigns:
            self.drivers[target] = ("assign", source)

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    # The port behind a net, through buffers, and through clock gates where a clock is followed.
    def source_port(self, net, through_gates):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if self.ports.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cell(name)
            if re.match(r"(BUF|HB|INV|CKINV)", cell) and (through_gates or not cell.startswith(("INV", "CKINV"))):
                net = self.pin(name, "A")
            elif through_gates and cell.startswith("ICG"):
                net = self.pin(name, "CLK")
            else:
                return None
        return None

    # Flops and inversions from a scan output back to the scan input that feeds it.
    def trace_chain(self, out_net):
        flops = []
        inversions = 0
        net = out_net
        seen = set()
        while True:
            if net in seen:
                return flops, inversions, None, "loop"
            seen.add(net)
            if self.ports.get(net) == "input":
                return flops, inversions, net, None
            driver = self.drivers.get(net)
            if driver is None:
                return flops, inversions, None, f"net {net} has no driver"
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cell(name)
            if cell.startswith("SDF") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = self.pin(name, "SI")
            elif re.match(r"(BUF|HB)", cell):
                net = self.pin(name, "A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = self.pin(name, "A")
            elif not flops and cell.startswith("AND2") and self.source_port(self.pin(name, "B"), False) == "scan_en":
                # The gate that holds a scan output low outside shift passes the chain while scan_en is high.
                net = self.pin(name, "A")
            else:
                return flops, inversions, None, f"{cell} {name} drives the chain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(*read_netlist(arguments.netlist), output_pins(arguments.models))
    errors = []

    # DOMAINS AND SCAN ENABLES
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF"))
    unswapped = sorted(name for name, (cell, _) in netlist.instances.items() if re.match(r"(DFF|DHL|DLL)", cell))
    for name in unswapped:
        errors.append(f"{name} ({netlist.cell(name)}) is not a scan flop")
    domains = defaultdict(list)
    for name in flops:
        domains[netlist.source_port(netlist.pin(name, "CLK"), True)].append(name)
    for name, (cell, _) in netlist.instances.items():
        if cell.startswith(("SDF", "ICG")) and netlist.source_port(netlist.pin(name, "SE"), False) != "scan_en":
            errors.append(f"SE of {name} is not driven from scan_en through buffers")

    # EXPECTED CHAINS
    # The scan stage cuts each clock's flops into bands of equal count, one chain a band.
    expected = []
    for clock, count in chain_counts(arguments.settings):
        total = len(domains.pop(clock, []))
        for band in range(count):
            expected.append((clock, (band + 1) * total // count - band * total // count))
    for clock, members in domains.items():
        errors.append(f"{len(members)} flops are clocked from {clock}, which has no chain")

    # TRACED CHAINS
    chained = defaultdict(list)
    lines = []
    for index, (clock, length) in enumerate(expected):
        members, inversions, start, problem = netlist.trace_chain(f"scan_out[{index}]")
        for name in members:
            chained[name].append(index)
            source = netlist.source_port(netlist.pin(name, "CLK"), True)
            if source != clock:
                errors.append(f"chain {index} on {clock} holds {name}, clocked from {source}")
        if problem is None and start != f"scan_in[{index}]":
            problem = f"it starts at {start}"
        if problem is not None:
            errors.append(f"chain {index} is broken after {len(members)} flops: {problem}")
            inversions = length
        elif len(members) != length:
            errors.append(f"chain {index} holds {len(members)} flops, {length} expected")
        lines.append(f"{index} {length} {inversions % 2}")
        print(f"chain {index:2} {clock:8} expected {length:4}, traced {len(members):4}, inversions {inversions}")

    for name in flops:
        if len(chained[name]) != 1:
            errors.append(f"{name} is on {len(chained[name])} chains")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{len(flops)} scan flops, {len(expected)} chains")
    for error in errors[:40]:
        print(f"ERROR {error}")
    if errors:
        print(f"SCAN CHAINS FAIL: {len(errors)} errors")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
