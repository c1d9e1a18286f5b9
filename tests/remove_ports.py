import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # PORT LIST
    header = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"{port} is not a port of {arguments.top}")
    kept = [name for name in names if name not in arguments.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    # The port's net stays as a wire, so that its driver and loads are unchanged.
    for port in arguments.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", flags=re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {arguments.netlist}")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
