import argparse
import re
import sys

LIMIT_CYCLES = 7
LOOP = re.compile(r"^LOOP (\S+) entries (\d+) least (-?\d+) most (-?\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Longest factor loop seen in simulation logs.")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="most cycles from a pivot to its scaled column")
    args = parser.parse_args()

    # LOOPS
    # Every monitor prints one line at the end of a run. A run that failed may have stopped before its
    # longest loop, and a monitor that saw no scaled entry measured nothing, so either fails the check.
    scopes = {}
    failed = False
    for path in args.logs:
        with open(path) as log:
            lines = log.read().splitlines()
        loops = [LOOP.match(line) for line in lines if line.startswith("LOOP ")]
        if not loops or None in loops:
            print(f"{path}: no readable loop lines")
            failed = True
            continue
        if "BENCH PASS" not in lines:
            print(f"{path}: the run did not end with BENCH PASS")
            failed = True
        for loop in loops:
            scope = re.sub(r"\.u_loop_probe\.u_monitor$", "", loop.group(1))
            entries, least, most = int(loop.group(2)), int(loop.group(3)), int(loop.group(4))
            if entries == 0:
                print(f"{path}: {scope} scaled no entry")
                failed = True
                continue
            total, low, high = scopes.get(scope, (0, least, most))
            scopes[scope] = (total + entries, min(low, least), max(high, most))

    if not any(".u_factor" in scope for scope in scopes) or not any(".u_engine" in scope for scope in scopes):
        print("the factor unit or the hypothesis engines were not measured")
        failed = True

    # RESULT
    worst = 0
    for scope, (entries, least, most) in sorted(scopes.items()):
        print(f"{scope}: {entries} scaled entries, {least} to {most} cycles after their pivot")
        worst = max(worst, most)
    verdict = "FAIL" if failed or worst > args.limit else "PASS"
    print(f"{verdict} factor_recurrence {worst} cycles over {len(args.logs)} runs (limit {args.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
