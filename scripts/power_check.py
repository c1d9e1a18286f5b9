import argparse
import json
import re
import sys
from pathlib import Path

SLOT_NS = 125000.0
RELEASE_1_2_FULL_LOAD = 16.872   # mW at SS, release 1.2's release run r20
ANNOTATED_LIMIT = 95.0   # pins whose activity comes from the dump, percent
WINDOWS = ("load", "idle")
CORNERS = ("SS", "TT")


class CheckError(Exception):
    pass


def figures(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    for name in ("report_cycles", "load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
        if name not in found:
            raise CheckError(f"{path}: no FIGURE {name}")
    return found


def clock_period(path):
    # The testbench prints its core_clk period in ns on its first line.
    match = re.search(r"^test \w+ seed \d+ core_clk ([0-9.]+) ns", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no core_clk period")
    return float(match.group(1))


def session_period(path):
    match = re.search(r"^POWER core_clk period ([0-9.]+)$", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no core_clk period")
    return float(match.group(1))


def slices(path):
    spans = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^SLICE (\w+) (\d+) (\d+) (\d+)$", line)
        if match:
            spans.setdefault(match.group(1), []).append((int(match.group(3)), int(match.group(4))))
    return spans


def annotated_percent(path):
    # report_activity_annotation prints one row of pin counts for each source of activity.
    rows = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
        if match:
            rows[match.group(1)] = int(match.group(2))
        elif line.strip():
            raise CheckError(f"{path}: line not read: {line}")
    if "vcd" not in rows or sum(rows.values()) == 0:
        raise CheckError(f"{path}: annotation report not read")
    return 100.0 * rows["vcd"] / sum(rows.values())


def power(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if name not in report:
            raise CheckError(f"{path}: no group {name}")
        groups[name] = {kind: float(report[name][kind]) * 1e3 for kind in ("internal", "switching", "leakage", "total")}

    # Standard cells are every group but the SRAM macros and the pads.
    cells = {kind: groups["Sequential"][kind] + groups["Combinational"][kind] + groups["Clock"][kind]
             for kind in ("internal", "switching", "leakage", "total")}
    if abs(cells["total"] + groups["Macro"]["total"] + groups["Pad"]["total"] - groups["Total"]["total"]) > \
            1e-6 + 1e-4 * groups["Total"]["total"]:
        raise CheckError(f"{path}: groups do not add up to the total")
    return cells, groups["Macro"]


def window_power(folder, corner, window, spans):
    # Power is linear in the activity, so the slices of a window are averaged by their length.
    kinds = ("internal", "switching", "leakage", "total")
    cells = dict.fromkeys(kinds, 0.0)
    sram = dict.fromkeys(kinds, 0.0)
    annotated = 100.0
    length = sum(end - start for start, end in spans)
    for index, (start, end) in enumerate(spans):
        base = folder / f"{corner}_{window}_{index}"
        slice_cells, slice_sram = power(f"{base}.json")
        for kind in kinds:
            cells[kind] += slice_cells[kind] * (end - start) / length
            sram[kind] += slice_sram[kind] * (end - start) / length
        annotated = min(annotated, annotated_percent(f"{base}.annotation"))
    return cells, sram, annotated


def main():
    parser = argparse.ArgumentParser(description="Idle and one-report-per-slot power against full load.")
    parser.add_argument("--windows", required=True, help="log of the workload on the RTL")
    parser.add_argument("--activity", required=True, help="log of the workload on the netlist")
    parser.add_argument("--results", required=True, help="folder of CORNER_WINDOW.json and .annotation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--bin", required=True, help="name of the speed bin")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of the bin")
    parser.add_argument("--idle-limit", type=float, required=True, help="idle power over full load")
    parser.add_argument("--partial-limit", type=float, required=True, help="one report per slot over full load")
    parser.add_argument("--full-load-limit", type=float,
                        help=f"full load over release 1.2's {RELEASE_1_2_FULL_LOAD} mW at SS")
    args = parser.parse_args()

    try:
        # WINDOWS
        # The netlist run must see the same windows as the RTL run that placed the dump.
        rtl = figures(args.windows)
        gates = figures(args.activity)
        if any(rtl[name] != gates[name] for name in rtl):
            raise CheckError(f"windows differ between the RTL and the netlist run: {rtl} against {gates}")
        activity_log = Path(args.activity).read_text()
        if "BENCH PASS" not in activity_log.splitlines():
            raise CheckError(f"{args.activity}: the workload did not pass on the netlist")
        spans = slices(args.activity)
        if sorted(spans) != sorted(WINDOWS):
            raise CheckError(f"{args.activity}: dumped windows {sorted(spans)}")

        # The runs and both sessions must be at the bin's period.
        for path in (args.windows, args.activity):
            if abs(clock_period(path) - args.period_ns) > 5e-4:
                raise CheckError(f"{path}: core_clk {clock_period(path)} ns, the {args.bin} bin's is {args.period_ns} ns")
        for corner in CORNERS:
            path = Path(args.results) / f"{corner}.power"
            if abs(session_period(path) - 1000.0 * args.period_ns) > 0.5:
                raise CheckError(f"{path}: core_clk {session_period(path)} ps in the constraints, the {args.bin} bin's "
                                 f"is {1000.0 * args.period_ns:.0f} ps")
        t_report = rtl["report_cycles"] * args.period_ns

        print(f"{args.bin} bin, core_clk {args.period_ns:.3f} ns in both runs and in the constraints of both corners")
        print(f"netlist {args.netlist}, parasitics {args.parasitics}")
        for window in WINDOWS:
            dumped = sum(end - start for start, end in spans[window])
            first, last = rtl[f"{window}_start_ns"], rtl[f"{window}_end_ns"]
            print(f"{window} window {first} to {last} ns of the workload run, {len(spans[window])} "
                  f"slice(s) dumped, {dumped} ns in all")
        print(f"report time {rtl['report_cycles']} cycles, {t_report / 1000.0:.3f} us")

        # POWER
        results = {}
        print(f"{'corner':6} {'window':6} {'annotated':>9} {'internal':>9} {'switching':>9} {'leakage':>9} "
              f"{'cells':>9} {'SRAMs':>9}  (mW)")
        for corner in CORNERS:
            for window in WINDOWS:
                cells, sram, annotated = window_power(Path(args.results), corner, window, spans[window])
                results[corner, window] = cells["total"]
                print(f"{corner:6} {window:6} {annotated:8.1f}% {cells['internal']:9.3f} {cells['switching']:9.3f} "
                      f"{cells['leakage']:9.3f} {cells['total']:9.3f} {sram['total']:9.3f}")
                if annotated < ANNOTATED_LIMIT:
                    raise CheckError(f"{corner} {window}: {annotated:.1f}% of pins annotated from the dump, "
                                     f"under {ANNOTATED_LIMIT:.0f}%")
    except (CheckError, OSError) as error:
        print(f"FAIL power: {error}")
        return 1

    # RATIOS
    # Full load is the load window. A slot holds one report and idles for the rest of its 125 us.
    ratios = {}
    for corner in CORNERS:
        full, idle = results[corner, "load"], results[corner, "idle"]
        ratios[corner] = (idle / full, (t_report * full + (SLOT_NS - t_report) * idle) / SLOT_NS / full)

    idle_ratio, partial_ratio = ratios["SS"]
    failed = False
    for name, value, limit, index in (("idle_power_ratio", idle_ratio, args.idle_limit, 0),
                                      ("partial_power_ratio", partial_ratio, args.partial_limit, 1)):
        verdict = "PASS" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name} {100.0 * value:.1f}% of full load at SS (limit {100.0 * limit:g}%), "
              f"{100.0 * ratios['TT'][index]:.1f}% at TT, {args.bin} bin")

    # FULL LOAD
    full = results["SS", "load"]
    if args.full_load_limit is None:
        print(f"full load {full:.3f} mW at SS, {results['TT', 'load']:.3f} mW at TT, {args.bin} bin (no limit)")
    else:
        limit = args.full_load_limit * RELEASE_1_2_FULL_LOAD
        verdict = "PASS" if full <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} full_load_power {full:.3f} mW at SS (limit {limit:.3f} mW, {args.full_load_limit:g} x "
              f"release 1.2's {RELEASE_1_2_FULL_LOAD} mW), {results['TT', 'load']:.3f} mW at TT, {args.bin} bin")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
