import argparse
import re
import sys
from pathlib import Path


def run_figures(path):
    text = Path(path).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    found = {}
    for line in lines:
        match = re.match(r"^FIGURE (mac_lanes|report_cycles) (\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    period = re.search(r"^test workload seed \d+ core_clk ([0-9.]+) ns", text, re.MULTILINE)
    passed = len(lines) >= 2 and lines[-2] == "BENCH PASS" and lines[-1] == "exit 0"
    return found, period.group(1) if period else None, passed


def main():
    parser = argparse.ArgumentParser(description="Report time of the workload at each lane count.")
    parser.add_argument("--budget", type=int, required=True, help="lane cycles of a report, the limit times the lanes")
    parser.add_argument("--limit", action="append", default=[], metavar="LANES=CYCLES",
                        help="a tighter limit at one lane count")
    parser.add_argument("runs", nargs="+", metavar="LANES=LOG", help="log of the workload at LANES lanes")
    args = parser.parse_args()

    tighter = {}
    for item in args.limit:
        lanes, cycles = item.split("=")
        tighter[int(lanes)] = int(cycles)

    failed = 0
    for item in args.runs:
        lanes, log = item.split("=", 1)
        lanes = int(lanes)
        if not Path(log).is_file():
            print(f"FAIL lanes {lanes}: no log {log}")
            failed += 1
            continue
        found, period, passed = run_figures(log)
        if "mac_lanes" in found:
            print(f"FIGURE mac_lanes {found['mac_lanes']}")
        if "report_cycles" in found:
            print(f"FIGURE report_cycles {found['report_cycles']}")

        # The limit is 160,000 / L rounded down, since a report ends on a whole cycle.
        limit = min(args.budget // lanes, tighter.get(lanes, args.budget))
        cycles = found.get("report_cycles")
        if not passed:
            verdict, reason = "FAIL", f"the workload did not pass (log {log})"
        elif found.get("mac_lanes") != lanes:
            verdict, reason = "FAIL", f"the design reads {found.get('mac_lanes')} lanes (log {log})"
        elif cycles is None:
            verdict, reason = "FAIL", f"no report time (log {log})"
        elif cycles > limit:
            verdict, reason = "FAIL", f"{cycles} cycles, over the limit of {limit}"
        else:
            verdict, reason = "PASS", f"{cycles} cycles, limit {limit}, margin {100.0 * (limit - cycles) / limit:.1f}%"
        print(f"{verdict} report time at {lanes} lanes: {reason}, core_clk {period} ns")
        failed += verdict == "FAIL"

    print(f"{len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
