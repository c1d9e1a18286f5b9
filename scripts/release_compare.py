import argparse
import re
import sys
from pathlib import Path

from model_check import read_ports

# An arc that moves by more than the view comparisons' bar is listed for the level above.
LISTED_PS = 2.0

# The modem clocks its side of the ports at the earlier release's mean arrival over each clock's
# registers, so the specification holds that mean to it within this limit at both corners.
TREE_MEAN_LIMIT_PS = 5.0

SKEW_LINE = re.compile(r"^(PASS|FAIL) port_skew (\w+) on (\w+): (\d+) registers, insertion ([-.0-9]+) to "
                       r"([-.0-9]+) ps, mean ([-.0-9]+) ps, mean of the tree ([-.0-9]+) ps")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_skew(path):
    groups = {}
    trees = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        if "port_skew" not in line:
            continue
        match = SKEW_LINE.match(line)
        if not match:
            fail(f"{path}: line not read: {line}")
        group, clock = match.group(2), match.group(3)
        groups[(group, clock)] = (int(match.group(4)), float(match.group(7)))
        tree = float(match.group(8))
        if trees.setdefault(clock, tree) != tree:
            fail(f"{path}: {clock} has two means of the tree, {trees[clock]} and {tree} ps")
    if not groups:
        fail(f"{path} holds no port register line with a mean")
    return groups, trees


def ports(path):
    try:
        figures, _ = read_ports(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path}: a figure not read ({error})")
    return figures


def compare_arcs(corner, release, before_path, after_path):
    before = ports(before_path)
    after = ports(after_path)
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
    print(f"{'group':10} {'arc':6} {'port':16} {release + ' ps':>10} {'now ps':>10} {'moved ps':>9}")
    for (name, kind), (difference, port, transition, old, new) in sorted(largest.items()):
        print(f"{name:10} {kind:6} {port + ' ' + transition:16} {old:10.2f} {new:10.2f} {difference:+9.2f}")
    return moved


def main():
    parser = argparse.ArgumentParser(description="Compares a release's port arcs and clock arrivals with the "
                                                 "earlier release's.")
    parser.add_argument("--before", required=True, help="folder of the earlier release's ss.ports, ff.ports, "
                                                        "ss.skew and ff.skew")
    parser.add_argument("--release", help="the earlier release's number (default from a folder named release_X_Y)")
    parser.add_argument("--after", required=True, help="the same files of this release")
    parser.add_argument("--moved", required=True, help="file to write the moved arcs to")
    args = parser.parse_args()

    release = args.release
    if release is None:
        match = re.fullmatch(r"release_(\d+(?:_\d+)*)", Path(args.before).resolve().name)
        if not match:
            fail(f"name the release of {args.before} with --release")
        release = match.group(1).replace("_", ".")
    print(f"against release {release} ({args.before})")

    moved = []
    for corner in ("ss", "ff"):
        for arc in compare_arcs(corner, release, f"{args.before}/{corner}.ports", f"{args.after}/{corner}.ports"):
            moved.append((corner,) + arc)
    with open(args.moved, "w") as listing:
        listing.write(f"# against release {release}: corner port arc edge before_ps after_ps moved_ps\n")
        for corner, port, kind, transition, old, new, difference in moved:
            listing.write(f"{corner} {port} {kind} {transition} {old:.2f} {new:.2f} {difference:+.2f}\n")
    print(f"{len(moved)} arcs moved by more than {LISTED_PS} ps against release {release}, listed in {args.moved}")

    # CLOCK ARRIVALS
    over = 0
    for corner in ("ss", "ff"):
        before, before_trees = read_skew(f"{args.before}/{corner}.skew")
        after, after_trees = read_skew(f"{args.after}/{corner}.skew")
        for clock in sorted(before_trees):
            if clock not in after_trees:
                fail(f"{corner}: no mean of the tree for {clock} in this release")
            old = before_trees[clock]
            new = after_trees[clock]
            difference = new - old
            verdict = "PASS" if abs(difference) <= TREE_MEAN_LIMIT_PS else "FAIL"
            if verdict == "FAIL":
                over += 1
            print(f"{verdict}: {corner} {clock} mean arrival over its registers {new:.1f} ps, release {release} "
                  f"{old:.1f} ps, moved {difference:+.1f} ps (limit {TREE_MEAN_LIMIT_PS:g} ps)")
            for key in sorted(before):
                if key[1] != clock:
                    continue
                if key not in after:
                    fail(f"{corner}: port group {key[0]} on {clock} is missing from this release")
                count, group_old = before[key]
                new_count, group_new = after[key]
                print(f"    {key[0]:5} port registers {group_new:.1f} ps ({new_count} registers), release {release} "
                      f"{group_old:.1f} ps ({count}), moved {group_new - group_old:+.1f} ps, "
                      f"{group_new - new:+.1f} ps from the tree's mean")
    if over:
        print(f"FAIL: {over} clock means moved by more than {TREE_MEAN_LIMIT_PS:g} ps from release {release}'s")
        sys.exit(1)
    print(f"PASS: port arcs and clock arrivals compared with release {release}")


if __name__ == "__main__":
    main()
