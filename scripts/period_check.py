import argparse
import re
import sys
from pathlib import Path

FAST_PERIOD = 833   # ps, core_clk of the fast bin
BASE_PERIOD = 941   # ps, core_clk of the base bin, the requirements' 1.0625 GHz
CFG_PERIOD = 4000
UNCERTAINTY = {"core_clk": {"setup": 28, "hold": 8}, "cfg_clk": {"setup": 120, "hold": 8}}
# Each interface's budget is an absolute delay in both directions, since the modem's own paths to
# the ports do not speed up with its clock.
BUDGETS = {"est_": 425, "rpt_": 520, "cfg_": 1600}
DERATE = 0.05

# Commands that set none of the figures held here.
OTHER_COMMANDS = {"set_case_analysis", "set_driving_cell", "set_load", "source", "set_max_delay", "set_min_delay",
                  "set_false_path", "set_multicycle_path", "set_clock_groups", "set_input_transition",
                  "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_propagated_clock",
                  "set_disable_timing", "group_path"}
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall", "-network_latency_included",
               "-source_latency_included"}
DELAY_OPTIONS = {"-clock", "-reference_pin"}


class SdcError(Exception):
    pass


# STATEMENTS AND WORDS
def statements(text):
    found = []
    lines = text.splitlines()
    number = 0
    while number < len(lines):
        start = number
        statement = lines[number]
        number += 1
        if not statement.strip() or statement.lstrip().startswith("#"):
            continue
        while depth(statement) > 0 or statement.rstrip().endswith("\\"):
            if number == len(lines):
                raise SdcError(f"line {start + 1}: statement not closed")
            statement = statement.rstrip().rstrip("\\") + " " + lines[number]
            number += 1
        if depth(statement) < 0:
            raise SdcError(f"line {start + 1}: unbalanced brackets")
        found.append((start + 1, words(statement, start + 1)))
    return found


def depth(text):
    level = 0
    for character in text:
        if character in "{[":
            level += 1
        elif character in "}]":
            level -= 1
    return level


def words(text, line):
    found = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == ";":
            raise SdcError(f"line {line}: more than one command on a line")
        start = position
        if text.startswith("{*}", position):
            position += 3
        level = 0
        while position < len(text):
            character = text[position]
            if character in "{[":
                level += 1
            elif character in "}]":
                level -= 1
            elif character.isspace() and level == 0:
                break
            elif character == '"' and level == 0:
                raise SdcError(f"line {line}: quoted words are not read")
            position += 1
        found.append(text[start:position])
    return found


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


class Sdc:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.statements = statements(self.text)
        self.variables = {}
        self.assignments = {}
        for line, statement in self.statements:
            if statement[0] == "set":
                if len(statement) != 3:
                    raise SdcError(f"{path} line {line}: set takes a name and a value")
                self.variables[statement[1]] = statement[2]
                self.assignments.setdefault(statement[1], []).append(line)

    def resolve(self, word, line, seen=()):
        # The value of a word that is a variable, else the word itself.
        match = re.fullmatch(r"\$(\w+)", word)
        if not match:
            return word
        name = match.group(1)
        if name not in self.variables or name in seen:
            raise SdcError(f"{self.path} line {line}: {word} is not set before it is used")
        return self.resolve(self.variables[name], line, seen + (name,))

    def ports(self, word, line):
        word = self.resolve(word, line)
        if not (word.startswith("[") and word.endswith("]")):
            raise SdcError(f"{self.path} line {line}: objects {word} not read")
        inner = words(word[1:-1], line)
        if inner[0] == "get_ports" and len(inner) == 2:
            return inner[1].strip("{}").split()
        if inner[0] == "concat":
            return [port for part in inner[1:] for port in self.ports(part, line)]
        raise SdcError(f"{self.path} line {line}: objects {word} not read")

    def clocks(self, word, line):
        word = self.resolve(word, line)
        inner = words(word[1:-1], line) if word.startswith("[") and word.endswith("]") else []
        if len(inner) != 2 or inner[0] != "get_clocks":
            raise SdcError(f"{self.path} line {line}: clocks {word} not read")
        return inner[1].strip("{}").split()


# CHECKS
def check(sdc, period):
    results = []

    def verdict(passed, name, detail):
        results.append((passed, name, detail))

    def summary(name, detail):
        results.append((None, name, detail))

    # PERIOD
    lines = sdc.assignments.get("core_period", [])
    value = number(sdc.variables.get("core_period", ""))
    verdict(len(lines) == 1 and value == period, "core_clk period",
            f"set {len(lines)} time(s) (line {', '.join(map(str, lines)) or 'none'}), at {sdc.variables.get('core_period')}, "
            f"expected once at {period} ps")
    summary("core_clk period", f"set once, at {period} ps (line {lines[0] if lines else None})")
    for line, statement in sdc.statements:
        if statement[0] in ("incr", "append", "lappend", "unset") and "core_period" in statement[1:2]:
            verdict(False, "core_clk period", f"changed again on line {line}")
    # The other bin's period or this one's written as a number elsewhere is a second copy.
    for line, statement in sdc.statements:
        if statement[:2] == ["set", "core_period"]:
            continue
        for literal in re.findall(r"(?<![\w.])\d+(?:\.\d+)?(?![\w.])", " ".join(statement)):
            if float(literal) in (FAST_PERIOD, BASE_PERIOD, FAST_PERIOD / 1000.0, BASE_PERIOD / 1000.0):
                verdict(False, "core_clk period", f"the number {literal} on line {line}, outside the period line")

    # CLOCKS
    clocks = {}
    for line, statement in sdc.statements:
        if statement[0] == "create_generated_clock":
            raise SdcError(f"{sdc.path} line {line}: generated clocks are not read")
        if statement[0] != "create_clock":
            continue
        options = {word: statement[index + 1] for index, word in enumerate(statement[:-1]) if word in ("-name", "-period")}
        name = options.get("-name")
        targets = [word for word in statement[1:] if word.startswith("[get_ports")]
        ports = sdc.ports(targets[0], line) if targets else []
        for clock in {name, *ports} & {"core_clk", "cfg_clk"}:
            clocks.setdefault(clock, []).append((line, options.get("-period")))
    for line, written in clocks.get("core_clk", []):
        verdict(written == "$core_period", "clocks", f"core_clk on line {line}: -period {written}, expected $core_period")
    if not clocks.get("core_clk"):
        verdict(False, "clocks", "no clock core_clk")
    for line, written in clocks.get("cfg_clk", []):
        verdict(number(sdc.resolve(written or "", line)) == CFG_PERIOD, "clocks",
                f"cfg_clk on line {line}: -period {written}, expected {CFG_PERIOD} ps")
    if len(clocks.get("cfg_clk", [])) != 1:
        verdict(False, "clocks", f"{len(clocks.get('cfg_clk', []))} clocks cfg_clk, expected 1")
    summary("clocks", f"core_clk at $core_period (line {', '.join(str(line) for line, _ in clocks.get('core_clk', []))}), "
                      f"cfg_clk at {CFG_PERIOD} ps")

    # UNCERTAINTY
    # A later command overrides an earlier one, as in the timer.
    uncertainty = {}
    for line, statement in sdc.statements:
        if statement[0] != "set_clock_uncertainty":
            continue
        kinds = [kind for kind in ("setup", "hold") if f"-{kind}" in statement] or ["setup", "hold"]
        rest = [word for word in statement[1:] if word not in ("-setup", "-hold")]
        if len(rest) != 2:
            raise SdcError(f"{sdc.path} line {line}: set_clock_uncertainty not read")
        for clock in sdc.clocks(rest[1], line):
            for kind in kinds:
                uncertainty[clock, kind] = (line, rest[0])
    for clock, kinds in UNCERTAINTY.items():
        for kind, expected in kinds.items():
            line, written = uncertainty.get((clock, kind), (None, None))
            verdict(written is not None and number(sdc.resolve(written, line)) == expected,
                    "uncertainty", f"{kind} of {clock} on line {line}: {written}, expected {expected} ps")
    summary("uncertainty", ", ".join(f"{clock} {kinds['setup']} ps setup and {kinds['hold']} ps hold"
                                     for clock, kinds in UNCERTAINTY.items()))

    # PORT BUDGETS
    budgets = {}
    for line, statement in sdc.statements:
        if statement[0] not in ("set_input_delay", "set_output_delay"):
            continue
        direction = "input" if statement[0] == "set_input_delay" else "output"
        kinds = [kind for kind in ("max", "min") if f"-{kind}" in statement] or ["max", "min"]
        rest = []
        words_left = iter(statement[1:])
        for word in words_left:
            if word.startswith("{*}") or word in DELAY_FLAGS:
                continue
            if word in DELAY_OPTIONS:
                next(words_left, None)
                continue
            rest.append(word)
        if len(rest) != 2:
            raise SdcError(f"{sdc.path} line {line}: {statement[0]} not read")
        written, ports = rest[0], sdc.ports(rest[1], line)
        for interface, budget in BUDGETS.items():
            if not any(port.startswith(interface) for port in ports):
                continue
            if not all(port.startswith(interface) for port in ports):
                raise SdcError(f"{sdc.path} line {line}: one delay for several interfaces")
            value = sdc.resolve(written, line)
            for kind in kinds:
                expected = budget if kind == "max" else 0
                budgets.setdefault((interface, direction, kind), []).append(line)
                verdict(number(value) == expected, "port budgets",
                        f"{interface} {direction} {kind} delay on line {line}: {written}" +
                        (f" = {value}" if value != written else "") + f", expected {expected} ps as an absolute delay")
    for interface in BUDGETS:
        for direction in ("input", "output"):
            for kind in ("max", "min"):
                if (interface, direction, kind) not in budgets:
                    verdict(False, "port budgets", f"no {interface} {direction} {kind} delay")
    count = len({line for lines in budgets.values() for line in lines})
    summary("port budgets", ", ".join(f"{interface} {budget} ps" for interface, budget in BUDGETS.items()) +
            f" in and out as absolute delays, minimum 0 ({count} commands)")

    # DERATES
    derates = {}
    for line, statement in sdc.statements:
        if statement[0] != "set_timing_derate":
            continue
        rest = [word for word in statement[1:] if not word.startswith("-")]
        flags = set(statement[1:]) - set(rest)
        if not rest or number(rest[0]) is None:
            raise SdcError(f"{sdc.path} line {line}: set_timing_derate not read")
        value = number(rest[0])
        sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
        delays = [delay for delay in ("cell_delay", "net_delay") if f"-{delay}" in flags] or ["cell_delay", "net_delay"]
        if len(rest) == 1:
            for side in sides:
                for delay in delays:
                    derates[side, delay] = (line, value)
        else:
            # A derate on chosen objects may be wider than the block's, never narrower.
            for side in sides:
                wide = value <= 1 - DERATE if side == "early" else value >= 1 + DERATE
                verdict(wide, "derates", f"{side} derate on objects on line {line}: {value}, at least {DERATE:.0%} expected")
    for side, expected in (("early", 1 - DERATE), ("late", 1 + DERATE)):
        for delay in ("cell_delay", "net_delay"):
            line, value = derates.get((side, delay), (None, None))
            verdict(value is not None and abs(value - expected) < 1e-9, "derates",
                    f"{side} {delay} derate on line {line}: {value}, expected {expected:g}")
    summary("derates", f"{1 - DERATE:g} early and {1 + DERATE:g} late on cells and nets, no narrower on objects")

    # OTHER COMMANDS
    known = {"set", "create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_timing_derate"}
    for line, statement in sdc.statements:
        if statement[0] not in known | OTHER_COMMANDS:
            raise SdcError(f"{sdc.path} line {line}: command {statement[0]} not read")
    return results


def compare_base(sdc_path, base_path):
    # The base bin's constraints are the functional ones with the period line alone at its period.
    fast = Path(sdc_path).read_text().splitlines()
    base = Path(base_path).read_text().splitlines()
    if len(fast) != len(base):
        return False, f"{len(base)} lines against {len(fast)}"
    differ = [(number, one, other) for number, (one, other) in enumerate(zip(fast, base), 1) if one != other]
    expected = [(f"set core_period {FAST_PERIOD}", f"set core_period {BASE_PERIOD}")]
    if [(one, other) for _, one, other in differ] != expected:
        shown = "; ".join(f"line {number}: '{one}' against '{other}'" for number, one, other in differ[:3])
        return False, f"{len(differ)} line(s) differ: {shown or 'none'}"
    return True, f"equals {sdc_path} but for line {differ[0][0]}, '{differ[0][2]}'"


def main():
    parser = argparse.ArgumentParser(description="The functional SDC's period, port budgets, uncertainty and derates.")
    parser.add_argument("--sdc", required=True, help="the functional SDC, at the fast bin's period")
    parser.add_argument("--base-sdc", help="the base bin's SDC, written from the functional SDC")
    args = parser.parse_args()

    try:
        runs = [(args.sdc, check(Sdc(args.sdc), FAST_PERIOD))]
        if args.base_sdc:
            passed, detail = compare_base(args.sdc, args.base_sdc)
            runs.append((args.base_sdc, [(passed, "base bin", detail), (None, "base bin", detail)] +
                         check(Sdc(args.base_sdc), BASE_PERIOD)))
    except (OSError, SdcError) as error:
        print(f"FAIL period check: {error}")
        return 1

    # Each group of checks gives one line, or one line for each failure.
    passed = failed = 0
    for path, results in runs:
        for name in dict.fromkeys(name for _, name, _ in results):
            group = [(verdict, detail) for verdict, other, detail in results if other == name]
            failures = [detail for verdict, detail in group if verdict is False]
            for detail in failures:
                print(f"FAIL {name}: {path}: {detail}")
            if not failures:
                print(f"PASS {name}: {path}: {next(detail for verdict, detail in group if verdict is None)}")
            passed += not failures
            failed += bool(failures)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
