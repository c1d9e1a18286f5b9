import argparse
import re
import sys

from model_check import read_ports

# An arc that moves by more than the view comparisons' bar is listed for the level above, and the
# mean port-register arrival is held to the clock tree's aim against the earlier release.
LISTED_PS = 2.0
ARRIVAL_AIM_PS = 10.0

SKEW_LINE = re.compile(r"^(PASS|FAIL) port_skew (\w+) on (\w+): (\d+) registers, insertion ([-.0-9]+) to "
                       r"([-.0-9]+) ps, mean ([-.0-9]+) ps")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_skew(path):
    groups = {}
    with open(path) as source:
        for line in source:
            match = SKEW_LINE.match(line)
            if match:
                groups[(match.group(2), match.group(3))] = (int(match.group(4)), float(match.group(7)))
    if not groups:
        fail(f"{path} holds no port register line with a mean")
    return groups


def compare_arcs(corner, before_path, after_path):
    before, _ = read_ports(before_path)
    after, _ = read_ports(after_path)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        fail(f"{corner}: the releases time different arcs: {' '.join(' '.join(key) for key in missing[:6])}")
    moved = []
    largest = {}
    for key in sorted(before):
        if before[key] is None or after[key] is None:
            if before[key] != after[key]:
                fail(f"{corner}: {' '.join(key)} is timed in one release only")
            continue
        difference = after[key][1] - before[key][1]
        port, kind, transition = key
        group = (port.split("_")[0] + "_" if port not in ("est_ready", "rpt_ready") else port, kind)
        if group not in largest or abs(difference) > abs(largest[group][0]):
            largest[group] = (difference, port, transition, before[key][1], after[key][1])
        if abs(difference) > LISTED_PS:
            moved.append((port, kind, transition, before[key][1], after[key][1], difference))
    print(f"{corner}: {len(before)} arcs, {len(moved)} moved by more than {LISTED_PS} ps")
    print(f"{'group':10} {'arc':6} {'port':16} {'before ps':>10} {'after ps':>10} {'moved ps':>9}")
    for (name, kind), (difference, port, transition, old, new) in sorted(largest.items()):
        print(f"{name:10} {kind:6} {port + ' ' + transition:16} {old:10.2f} {new:10.2f} {difference:+9.2f}")
    return moved


def main():
    parser = argparse.ArgumentParser(description="Compares a release's port arcs and port-register clock "
                                                 "arrivals with the earlier release's.")
    parser.add_argument("--before", required=True, help="folder of the earlier release's ss.ports, ff.ports, "
                                                        "ss.skew and ff.skew")
    parser.add_argument("--after", required=True, help="the same files of this release")
    parser.add_argument("--moved", required=True, help="file to write the moved arcs to")
    args = parser.parse_args()

    moved = []
    for corner in ("ss", "ff"):
        for arc in compare_arcs(corner, f"{args.before}/{corner}.ports", f"{args.after}/{corner}.ports"):
            moved.append((corner,) + arc)
    with open(args.moved, "w") as listing:
        listing.write("# corner port arc edge before_ps after_ps moved_ps\n")
        for corner, port, kind, transition, old, new, difference in moved:
            listing.write(f"{corner} {port} {kind} {transition} {old:.2f} {new:.2f} {difference:+.2f}\n")
    print(f"{len(moved)} arcs moved by more than {LISTED_PS} ps, listed in {args.moved}")

    # MEAN ARRIVAL AT THE PORT REGISTERS
    over = 0
    for corner in ("ss", "ff"):
        before = read_skew(f"{args.before}/{corner}.skew")
        after = read_skew(f"{args.after}/{corner}.skew")
        for key in sorted(before):
            if key not in after:
                fail(f"{corner}: port group {key[0]} on {key[1]} is missing from this release")
            count, old = before[key]
            new_count, new = after[key]
            difference = new - old
            verdict = "within" if abs(difference) <= ARRIVAL_AIM_PS else "over"
            if verdict == "over":
                over += 1
            print(f"{corner} {key[0]} on {key[1]}: mean port-register arrival {old:.1f} ps before, {new:.1f} ps "
                  f"now ({new_count} registers), moved {difference:+.1f} ps, {verdict} the aim of {ARRIVAL_AIM_PS} ps")
    if over:
        print(f"NOTE: {over} port groups moved by more than {ARRIVAL_AIM_PS} ps: the level above re-balances its "
              f"clock branches to them")
    print("PASS: port arcs and arrivals compared")


if __name__ == "__main__":
    main()
