import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("internal", "switching", "leakage")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"


def read_classes(path):
    classes = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"FAIL power_breakdown: {path}: line not read: {line}")
        name, master, kind, clock, unit = fields
        classes[name] = (master, kind, clock, unit)
    if not classes:
        sys.exit(f"FAIL power_breakdown: {path} is empty")
    return classes


def read_instances(path):
    # One row an instance: internal, switching, leakage and total in watts, then the name.
    rows = {}
    pattern = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            rows[match.group(5)] = tuple(float(match.group(index)) for index in (1, 2, 3))
        elif line.strip() and not re.match(r"^\s*(Internal|Power|-+|\(Watts\)|Instance|Switching)", line):
            sys.exit(f"FAIL power_breakdown: {path}: line not read: {line}")
    if not rows:
        sys.exit(f"FAIL power_breakdown: {path} has no instance rows")
    return rows


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return THRESHOLDS[match.group(1)] if match else "SRAM"


def table(title, sums, counts, total):
    print(f"\n{title}")
    print(f"{'':28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    for key in sorted(sums, key=lambda item: -sum(sums[item])):
        values = sums[key]
        print(f"{key:28} {counts[key]:7d} " + " ".join(f"{value * 1e3:9.4f}" for value in values)
              + f" {sum(values) * 1e3:9.4f} {100.0 * sum(values) / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of one window by class, threshold and unit.")
    parser.add_argument("--classes", required=True)
    parser.add_argument("--instances", required=True)
    args = parser.parse_args()

    classes = read_classes(args.classes)
    rows = read_instances(args.instances)
    missing = [name for name in classes if name not in rows and not classes[name][0].startswith("fakeram")]
    if len(missing) > 0.001 * len(classes):
        sys.exit(f"FAIL power_breakdown: {len(missing)} instances have no power row, e.g. {missing[:3]}")

    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_threshold = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_leak = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = {name: defaultdict(int) for name in ("kind", "threshold", "unit", "leak")}
    total = 0.0
    for name, (master, kind, clock, unit) in classes.items():
        if master.startswith("fakeram") or name not in rows:
            continue
        values = rows[name]
        total += sum(values)
        vt = threshold(master)
        leak_kind = kind.split("_")[0] if not kind.startswith("clock_") else "_".join(kind.split("_")[:2])
        for table_sums, key, count in ((by_kind, kind, "kind"), (by_threshold, vt, "threshold"),
                                       (by_unit, unit, "unit"), (by_leak, f"{leak_kind} {vt}", "leak")):
            for index in range(3):
                table_sums[key][index] += values[index]
            counts[count][key] += 1

    print(f"standard cells {total * 1e3:.4f} mW over {sum(counts['kind'].values())} instances")
    table("by clock class", by_kind, counts["kind"], total)
    table("by threshold", by_threshold, counts["threshold"], total)
    table("by kind and threshold", by_leak, counts["leak"], total)
    table("by unit", by_unit, counts["unit"], total)


if __name__ == "__main__":
    main()
