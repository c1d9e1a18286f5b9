import argparse
import re
import sys

from model_check import read_ports

CORNERS = ("ss", "ff")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# PORT GROUPS
# name: clock, budget prefix, direction, ports
GROUPS = {
    "est_ inputs": ("core_clk", "est_", "in", ["est_valid", "est_kind", "est_last"] + bus("est_data", 128)
                    + bus("est_group", 8)),
    "est_ready": ("core_clk", "est_", "out", ["est_ready"]),
    "rpt_ outputs": ("core_clk", "rpt_", "out", ["rpt_valid", "rpt_last"] + bus("rpt_data", 64)),
    "rpt_ready": ("core_clk", "rpt_", "in", ["rpt_ready"]),
    "cfg_ inputs": ("cfg_clk", "cfg_", "in", ["cfg_req", "cfg_write"] + bus("cfg_addr", 16) + bus("cfg_wdata", 32)),
    "cfg_ outputs": ("cfg_clk", "cfg_", "out", ["cfg_ack", "cfg_error"] + bus("cfg_rdata", 32)),
}
ARCS = {"in": ("setup", "hold"), "out": ("late", "early")}


# PERIODS
# core_clk's period is set once as core_period in the functional SDC, cfg_clk's by its create_clock.
def read_periods(path):
    try:
        with open(path) as sdc:
            text = sdc.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    core = re.findall(r"^\s*set\s+core_period\s+([0-9.]+)\s*$", text, re.M)
    register = re.findall(r"^\s*create_clock\s+-name\s+cfg_clk\s+-period\s+([0-9.]+)\s", text, re.M)
    if len(core) != 1 or len(register) != 1:
        fail(f"{path} sets core_period {len(core)} times and cfg_clk's period {len(register)} times, not once each")
    return {"core_clk": float(core[0]), "cfg_clk": float(register[0])}


def read_corner(path, corner):
    try:
        with open(path) as source:
            title = source.readline()
        figures, _ = read_ports(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path}: a figure not read ({error})")
    if not title.startswith(f"# corner {corner},"):
        fail(f"{path} is not the {corner.upper()} port timing: {title.strip()}")

    known = {port: group for group, (_, _, _, ports) in GROUPS.items() for port in ports}
    strangers = sorted({port for port, _, _ in figures} - set(known))
    if strangers:
        fail(f"{path}: ports of no group: {' '.join(strangers[:6])}")

    found = {}
    for group, (clock, _, direction, ports) in GROUPS.items():
        for port in ports:
            for kind in ARCS[direction]:
                for transition in ("rise", "fall"):
                    key = (port, kind, transition)
                    if key not in figures:
                        fail(f"{path}: no {kind} {transition} arc of {port}")
                    if figures[key] is None:
                        fail(f"{path}: {port} {kind} {transition} is not timed")
                    if figures[key][0] != clock:
                        fail(f"{path}: {port} {kind} {transition} is timed on {figures[key][0]}, not {clock}")
                    found[key] = figures[key][1]
    extra = sorted(set(figures) - set(found))
    if extra:
        fail(f"{path}: arcs of no kind expected: {' '.join(' '.join(key) for key in extra[:6])}")
    print(f"{corner}: {len(found)} port arcs read from {path}")
    return found


def pair(text, what):
    match = re.fullmatch(r"([-0-9.]+)/([-0-9.]+)", text)
    if not match:
        fail(f"{what} '{text}' is not SS/FF in ps")
    return {"ss": float(match.group(1)), "ff": float(match.group(2))}


# MARGINS
# The modem's registers take the clock exactly at the stated arrival after the block's clock pin, its
# own paths use the whole budget late and nothing early, and no uncertainty is counted. An input's
# figures are the block's setup and hold constraints at the pin, and an output's its clock-to-output.
def margins(figures, periods, budgets, clocking):
    table = {}
    for group, (clock, prefix, direction, ports) in GROUPS.items():
        period = periods[clock]
        budget = budgets[prefix]
        for corner in CORNERS:
            arrival = clocking[clock][corner]
            for port in ports:
                for transition in ("rise", "fall"):
                    if direction == "in":
                        setup = period - arrival - budget - figures[corner][(port, "setup", transition)]
                        hold = arrival - figures[corner][(port, "hold", transition)]
                    else:
                        setup = period + arrival - budget - figures[corner][(port, "late", transition)]
                        hold = figures[corner][(port, "early", transition)] - arrival
                    for check, margin in (("setup", setup), ("hold", hold)):
                        key = (group, check, corner)
                        if key not in table or margin < table[key][0]:
                            table[key] = (margin, f"{port} {transition}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Gives the modem's setup and hold margins at the block's ports "
                                                 "from the block's own port timing at SS and FF.")
    parser.add_argument("--ss-ports", required=True, help="the block's SS figures, as scripts/port_timing.tcl writes them")
    parser.add_argument("--ff-ports", required=True, help="the same at FF")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional SDC, read for the periods")
    parser.add_argument("--period", type=float, help="core_clk's period in ps, in place of the SDC's core_period")
    parser.add_argument("--budget", action="append", default=[], metavar="PREFIX=PS",
                        help="the modem's share of a port group (default est_=425, rpt_=520, cfg_=1600)")
    parser.add_argument("--clocking", action="append", default=[], metavar="CLOCK=SS/FF",
                        help="the modem's register clock arrival after the block's clock pin, in ps "
                             "(default core_clk=280.8/171.6, cfg_clk=65.3/39.7)")
    args = parser.parse_args()

    periods = read_periods(args.sdc)
    if args.period is not None:
        periods["core_clk"] = args.period

    budgets = {"est_": 425.0, "rpt_": 520.0, "cfg_": 1600.0}
    for text in args.budget:
        prefix, _, value = text.partition("=")
        if prefix not in budgets:
            fail(f"--budget {text}: the groups are {', '.join(budgets)}")
        try:
            budgets[prefix] = float(value)
        except ValueError:
            fail(f"--budget {text}: {value} is not a delay in ps")

    # Release 1.2's mean arrivals over each clock's registers, as its integration notes state them.
    clocking = {"core_clk": pair("280.8/171.6", "core_clk"), "cfg_clk": pair("65.3/39.7", "cfg_clk")}
    for text in args.clocking:
        clock, _, value = text.partition("=")
        if clock not in clocking:
            fail(f"--clocking {text}: the clocks are core_clk and cfg_clk")
        clocking[clock] = pair(value, f"--clocking {clock}")

    figures = {"ss": read_corner(args.ss_ports, "ss"), "ff": read_corner(args.ff_ports, "ff")}
    table = margins(figures, periods, budgets, clocking)

    # TABLE
    print(f"modem margins at core_clk {periods['core_clk']:g} ps and cfg_clk {periods['cfg_clk']:g} ps, with the "
          f"modem's registers at {clocking['core_clk']['ss']:g} ps (SS) and {clocking['core_clk']['ff']:g} ps (FF) "
          f"on core_clk, {clocking['cfg_clk']['ss']:g} ps and {clocking['cfg_clk']['ff']:g} ps on cfg_clk")
    print(f"{'ports':13} {'budget':>6} {'setup SS':>9} {'setup FF':>9} {'hold SS':>8} {'hold FF':>8}  "
          f"{'worst setup':24} worst hold")
    notes = []
    for group, (clock, prefix, _, _) in GROUPS.items():
        worst = {}
        for check in ("setup", "hold"):
            corner = min(CORNERS, key=lambda name: table[(group, check, name)][0])
            margin, arc = table[(group, check, corner)]
            worst[check] = f"{arc} {corner.upper()}"
            if margin < 0:
                notes.append(f"NOTE: {group}: {check} margin {margin:.1f} ps at {corner.upper()} ({arc}), so at "
                             f"{periods[clock]:g} ps the modem's re-balance of its clock branches, or another stated "
                             f"clocking of its registers than {clocking[clock][corner]:g} ps, is a condition of this "
                             f"speed bin")
        print(f"{group:13} {budgets[prefix]:6g} {table[(group, 'setup', 'ss')][0]:9.1f} "
              f"{table[(group, 'setup', 'ff')][0]:9.1f} {table[(group, 'hold', 'ss')][0]:8.1f} "
              f"{table[(group, 'hold', 'ff')][0]:8.1f}  {worst['setup']:24} {worst['hold']}")
    for note in notes:
        print(note)
    print(f"{len(notes)} negative margins")


if __name__ == "__main__":
    main()
