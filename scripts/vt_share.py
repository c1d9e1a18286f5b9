import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 35.0
DECLARATIONS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def instances(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"\bmodule\b", text)) - len(re.findall(r"\bendmodule\b", text)) != 0 \
            or len(re.findall(r"\bendmodule\b", text)) != 1:
        sys.exit(f"{path}: not a flat netlist of one module")

    # Escaped names end at white space and may hold a semicolon, so they are taken out first.
    escaped = []

    def keep(match):
        escaped.append(match.group(0))
        return f"\\escaped{len(escaped) - 1} "

    text = re.sub(r"\\\S+\s", keep, text)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"{path}: statement not read: {statement[:80]}")
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="most SLVT cells, percent")
    args = parser.parse_args()

    # CELLS BY THRESHOLD
    # Taps, fill and decaps have no function and macros are not standard cells, so none of them count.
    counts = Counter()
    left_out = Counter()
    for master in instances(args.netlist):
        if PHYSICAL_ONLY.match(master) or master.startswith("fakeram"):
            left_out[master] += 1
            continue
        threshold = THRESHOLD.search(master)
        if not threshold:
            sys.exit(f"{args.netlist}: cell {master} has no ASAP7 threshold suffix")
        counts[threshold.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no standard cells")
    share = 100.0 * counts["SL"] / total
    names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    print(f"netlist {args.netlist}")
    for key in ("SL", "L", "R", "SRAM"):
        if counts[key]:
            print(f"{names[key]:5} {counts[key]:8d} cells {100.0 * counts[key] / total:6.2f}%")
    print(f"counted {total} cells, left out {sum(left_out.values())} "
          f"({', '.join(f'{name} {count}' for name, count in sorted(left_out.items())) or 'none'})")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share {share:.2f}% (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
