#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--changes", required=True)
args = parser.parse_args()

# REGISTER MAP
# Each spare flop that the ECO took is renamed to the register of the patched RTL that it holds, as
# synthesis names a register, so that the prover pairs the two by name.
names = {}
for line in pathlib.Path(args.changes).read_text().splitlines():
    if line.startswith("register "):
        _, instance, register = line.split()
        names[instance] = "\\" + register + "$_DFF_P_ "
if not names:
    sys.exit(f"FAIL: {args.changes} names no register")

text = pathlib.Path(args.netlist).read_text()
for instance, register in names.items():
    text, count = re.subn(rf"^(\s*SDF\w+\s+){re.escape(instance)}(\s+\()", lambda m: m.group(1) + register + m.group(2), text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: {count} instances named {instance} in {args.netlist}")
pathlib.Path(args.output).write_text(text)
print(f"{len(names)} spare flops renamed to the registers they hold")
