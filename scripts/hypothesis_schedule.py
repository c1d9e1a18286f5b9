#!/usr/bin/env python3
import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / 'rtl' / 'hypothesis_schedule_pkg.sv'

# UNITS
# Cycles from the last issue of an operation to the first cycle in which its result can be read.
UNITS = ['GE', 'RS', 'SL', 'PU', 'MU', 'MQ']
LATENCY = {'GE': 4, 'RS': 3, 'SL': 3, 'PU': 4, 'MU': 4, 'MQ': 5}
COUNT_BITS = 6

# A scaled column entry is written at most 7 cycles after its pivot enters the rsqrt: the scaling lane
# issues at most 5 cycles after the pivot and writes 2 cycles later.
COLUMN_LEAD = 5

# Off-diagonal entry registers, shared in turn by A, N, L, S and W
ENTRY = {(1, 0): 0, (2, 0): 1, (2, 1): 2, (3, 0): 3, (3, 1): 4, (3, 2): 5}
ENTRY_NAMES = ['E10', 'E20', 'E21', 'E30', 'E31', 'E32']

# Order in which the values of one register follow each other
VALUE_ORDER = 'ADNLSWRU'


class Operation:
    def __init__(self, name, unit, steps, writes, fields):
        self.name = name
        self.unit = unit
        self.latency = LATENCY[unit]
        self.steps = steps          # one dict a cycle: the values it reads and its operand fields
        self.writes = writes
        self.fields = fields
        self.predecessors = set()
        self.readers_before = set()
        self.column = set()         # values that the column of a pivot scales


def operations(rank):
    ops = []

    def add(name, unit, steps, writes, **fields):
        ops.append(Operation(name, unit, steps, writes, fields))

    # Precoded entries of A
    for a in range(rank):
        for b in range(a + 1):
            add(f'GE{a}{b}', 'GE', [dict(reads=set())], f'A{a}{b}', a=a, b=b)

    # Factor columns: pivot, reciprocal square root, numerators and scaled column
    for j in range(rank):
        if j == 0:
            add('RS0', 'RS', [dict(reads={'A00'})], 'R0', j=0)
        else:
            steps = [dict(reads={f'L{j}{k}', f'A{j}{j}'}, x=ENTRY[j, k]) for k in range(j)]
            add(f'PV{j}', 'MU', steps, f'D{j}', j=j)
            add(f'RS{j}', 'RS', [dict(reads={f'D{j}'})], f'R{j}', j=j)
        ops[-1].column = {f'A{i}0' if j == 0 else f'N{i}{j}' for i in range(j + 1, rank)}
        for i in range(j + 1, rank):
            if j == 0:
                source = f'A{i}0'
            else:
                steps = [dict(reads={f'L{i}{k}', f'L{j}{k}', f'A{i}{j}'}, x=ENTRY[i, k], y=ENTRY[j, k],
                              conj=1, neg=1, yr=0, dbl=0) for k in range(j)]
                add(f'NU{i}{j}', 'PU', steps, f'N{i}{j}', e=ENTRY[i, j], nu=1)
                source = f'N{i}{j}'
            add(f'SC{i}{j}', 'SL', [dict(reads={source, f'R{j}'})], f'L{i}{j}', e=ENTRY[i, j], r=j, neg=0, col=1)

    # Inverse factor W
    for j in range(rank):
        for i in range(j + 1, rank):
            if i == j + 1:
                add(f'SS{i}{j}', 'SL', [dict(reads={f'L{i}{j}', f'R{j}'})], f'S{i}{j}',
                    e=ENTRY[i, j], r=j, neg=0, col=0)
            else:
                steps = [dict(reads={f'L{i}{j}', f'R{j}'}, x=ENTRY[i, j], y=j, conj=0, neg=0, yr=1, dbl=1)]
                steps += [dict(reads={f'L{i}{k}', f'W{k}{j}'}, x=ENTRY[i, k], y=ENTRY[k, j],
                               conj=0, neg=0, yr=0, dbl=0) for k in range(j + 1, i)]
                add(f'SU{i}{j}', 'PU', steps, f'S{i}{j}', e=ENTRY[i, j], nu=0)
            add(f'WI{i}{j}', 'SL', [dict(reads={f'S{i}{j}', f'R{i}'})], f'W{i}{j}',
                e=ENTRY[i, j], r=i, neg=1, col=0)

    # Diagonal of the inverse and layer SINR
    for k in range(rank):
        steps = [dict(reads={f'R{k}'}, x=k, xr=1)]
        steps += [dict(reads={f'W{i}{k}'}, x=ENTRY[i, k], xr=0) for i in range(k + 1, rank)]
        add(f'Q{k}', 'MQ', steps, f'U{k}', k=k)
    return ops


# A diagonal register holds A_kk, then the pivot D_k, then the layer result U_k.
def register(value):
    if value[0] in 'ANLSW' and not (value[0] == 'A' and value[1] == value[2]):
        return 'E' + value[1:]
    if value[0] in 'ADU':
        return 'G' + value[1]
    return value


def add_dependences(ops):
    writer = {op.writes: op for op in ops}
    readers = {}
    for op in ops:
        for step in op.steps:
            for value in step['reads']:
                op.predecessors.add(writer[value].name)
                readers.setdefault(value, set()).add(op.name)
        op.predecessors |= {writer[value].name for value in op.column}

    # A value may overwrite its register only after every read of the value before it
    chain = {}
    for op in ops:
        chain.setdefault(register(op.writes), []).append(op.writes)
    for values in chain.values():
        values.sort(key=lambda value: VALUE_ORDER.index(value[0]))
    for op in ops:
        values = chain[register(op.writes)]
        index = values.index(op.writes)
        if index > 0:
            op.readers_before = readers.get(values[index - 1], set()) - {op.name}
            op.predecessors |= op.readers_before


def schedule(rank):
    ops = operations(rank)
    add_dependences(ops)
    by_name = {op.name: op for op in ops}

    # Priority: the pivot loop first, then the longest path to the end
    successors = {name: set() for name in by_name}
    for op in ops:
        for name in op.predecessors:
            successors[name].add(op.name)
    path = {}

    def longest_path(name):
        if name not in path:
            op = by_name[name]
            tail = max([longest_path(after) for after in successors[name]] or [0])
            path[name] = len(op.steps) + op.latency + tail
        return path[name]

    def priority(name):
        op = by_name[name]
        urgent = op.unit == 'RS' or name.startswith('SC')
        return (-(100 if urgent else 0) - longest_path(name), name)

    # List scheduling, one operation at a time at its earliest free cycle
    busy = {}
    ready = {}
    placed = {}
    waiting = set(by_name)
    while waiting:
        candidates = [name for name in waiting if by_name[name].predecessors <= set(placed)]
        name = min(candidates, key=priority)
        op = by_name[name]

        # Only the scaling lane takes R straight from the rsqrt output
        def ready_at(value):
            if value[0] == 'R' and op.unit != 'SL':
                return ready[value] + 1
            return ready[value]

        def step_ready(step):
            return max([ready_at(value) for value in step['reads']] or [0])

        # A pivot waits until its column can be scaled within the loop bound.
        op.steps = sorted(op.steps, key=step_ready)
        start = max([ready[value] - COLUMN_LEAD for value in op.column] or [0])
        while True:
            fits = all(start + k >= step_ready(step) and (op.unit, start + k) not in busy
                       for k, step in enumerate(op.steps))
            result = start + len(op.steps) - 1 + op.latency
            fits = fits and all(placed[before][1] <= result - 1 for before in op.readers_before)
            if fits:
                break
            start += 1
        for k in range(len(op.steps)):
            busy[op.unit, start + k] = (name, k)
        placed[name] = (start, start + len(op.steps) - 1)
        ready[op.writes] = result
        waiting.remove(name)

    # Forwarding flags and the pivot-to-column bound
    for op in ops:
        if op.unit == 'SL':
            pivot_start = placed[f"RS{op.fields['r']}"][0]
            op.fields['fwd'] = int(placed[op.name][0] == pivot_start + 3)
            if op.fields['col']:
                assert placed[op.name][0] <= pivot_start + COLUMN_LEAD, (rank, op.name)
    # The engine issues the first entry of every rank without a table look-up.
    assert busy.get(('GE', 0)) == ('GE00', 0), rank
    assert all(cycle > 0 for (unit, cycle) in busy if unit != 'GE'), rank

    length = max(ready[f'U{k}'] for k in range(rank))
    return ops, busy, length


# PACKAGE TEXT
def bit(value):
    return f"1'b{int(value)}"


def operation_fields(unit, op, k):
    f = op.fields
    step = op.steps[k]
    first = bit(k == 0)
    last = bit(k == len(op.steps) - 1)
    if unit == 'GE':
        return f"1'b1, 2'd{f['a']}, 2'd{f['b']}"
    if unit == 'RS':
        return f"1'b1, 2'd{f['j']}"
    if unit == 'SL':
        return f"1'b1, {ENTRY_NAMES[f['e']]}, 2'd{f['r']}, {bit(f['fwd'])}, {bit(f['neg'])}, {bit(f['col'])}"
    if unit == 'PU':
        right = f"3'd{step['y']}" if step['yr'] else ENTRY_NAMES[step['y']]
        return (f"1'b1, {first}, {last}, {ENTRY_NAMES[step['x']]}, {right}, {bit(step['yr'])}, "
                f"{bit(step['conj'])}, {bit(step['neg'])}, {bit(f['nu'])}, {ENTRY_NAMES[f['e']]}")
    if unit == 'MU':
        return f"1'b1, {first}, {last}, {ENTRY_NAMES[step['x']]}, 1'b0, 2'd{f['j']}"
    source = f"3'd{step['x']}" if step['xr'] else ENTRY_NAMES[step['x']]
    return f"1'b1, {first}, {last}, {source}, {bit(step['xr'])}, 2'd{f['k']}"


def package(schedules):
    reserve_bits = {unit: max(cycle for _, busy, _ in schedules.values() for (name, cycle) in busy if name == unit) + 1
                    for unit in UNITS}
    lines = []
    w = lines.append

    w('// Generated by scripts/hypothesis_schedule.py, do not edit.')
    w('package hypothesis_schedule_pkg;')
    w('')
    w(f'  localparam int COUNT_BITS = {COUNT_BITS};')
    w('')
    w('  // RESERVATION LENGTHS')
    w('  // Cycles after a start over which each unit can still be in use.')
    for unit in UNITS:
        w(f'  localparam int {unit}_RESERVE_BITS = {reserve_bits[unit]};')
    w('')
    w('  // OFF-DIAGONAL ENTRY REGISTERS')
    for index, name in enumerate(ENTRY_NAMES):
        w(f"  localparam logic [2:0] {name} = 3'd{index};")
    w('')
    w('  // SCHEDULE LENGTH')
    w('  // The count at which every layer result of a rank is written.')
    w('  function automatic logic [COUNT_BITS-1:0] schedule_length(input logic [1:0] rank_index);')
    w('    case (rank_index)')
    for rank, (_, _, length) in schedules.items():
        w(f"      2'd{rank - 1}:    return 6'd{length};")
    w("      default: return 6'd0;")
    w('    endcase')
    w('  endfunction')
    w('')
    w('  // GRAM WORD USE')
    w('  // The count from which a pair no longer reads its Gram word.')
    w('  function automatic logic [COUNT_BITS-1:0] geff_length(input logic [1:0] rank_index);')
    w('    case (rank_index)')
    for rank, (_, busy, _) in schedules.items():
        end = max(cycle for (name, cycle) in busy if name == 'GE') + 1
        w(f"      2'd{rank - 1}:    return 6'd{end};")
    w("      default: return 6'd0;")
    w('    endcase')
    w('  endfunction')
    w('')

    w('  // UNIT RESERVATIONS')
    for unit in UNITS:
        bits = reserve_bits[unit]
        w(f'  function automatic logic [{unit}_RESERVE_BITS-1:0] reserve_{unit.lower()}(input logic [1:0] rank_index);')
        w('    case (rank_index)')
        for rank, (_, busy, _) in schedules.items():
            mask = sum(1 << cycle for (name, cycle) in busy if name == unit)
            w(f"      2'd{rank - 1}:    return {bits}'h{mask:0{(bits + 3) // 4}x};")
        w("      default: return '0;")
        w('    endcase')
        w('  endfunction')
        w('')

    w('  // OPERATIONS')
    w(OPERATION_TYPES)

    functions = [('GE', 'geff_op', 'geff_op_t'), ('RS', 'pivot_op', 'pivot_op_t'),
                 ('SL', 'scale_op', 'scale_op_t'), ('PU', 'product_op', 'product_op_t'),
                 ('MU', 'factor_op', 'magnitude_op_t'), ('MQ', 'quality_op', 'magnitude_op_t')]
    for unit, function, op_type in functions:
        w(f'  function automatic {op_type} {function}(input logic [1:0] rank_index, '
          f'input logic [COUNT_BITS-1:0] count);')
        w(f'    {op_type} op;')
        w("    op = '0;")
        w('    case ({rank_index, count})')
        for rank, (ops, busy, _) in schedules.items():
            by_name = {op.name: op for op in ops}
            for (name, cycle), (op_name, k) in sorted(busy.items(), key=lambda item: (item[0][1], item[0][0])):
                if name == unit:
                    fields = operation_fields(unit, by_name[op_name], k)
                    w(f"      {{2'd{rank - 1}, 6'd{cycle}}}: op = '{{{fields}}};")
        w('      default: ;')
        w('    endcase')
        w('    return op;')
        w('  endfunction')
        w('')
    w('endpackage')
    return '\n'.join(lines) + '\n'


OPERATION_TYPES = '''\
  typedef struct packed {
    logic       valid;
    logic [1:0] row;
    logic [1:0] column;
  } geff_op_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] index;
  } pivot_op_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] entry;
    logic [1:0] rinv;      // R index
    logic       forward;   // R straight from the rsqrt output
    logic       negate;
    logic       column;
  } scale_op_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] left;
    logic [2:0] right;     // entry, or R index when right_real
    logic       right_real;
    logic       conjugate;
    logic       subtract;
    logic       numerator; // start from the entry at 2^11, else from zero
    logic [2:0] entry;
  } product_op_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] source;    // entry, or R index when source_real
    logic       source_real;
    logic [1:0] index;
  } magnitude_op_t;
'''


def show(schedules):
    for rank, (_, busy, length) in schedules.items():
        print(f'rank {rank}, length {length}')
        for unit in UNITS:
            print(f'  {unit} ' + ''.join('#' if (unit, t) in busy else '.' for t in range(length + 1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--show', action='store_true', help='print the unit use of each rank')
    parser.add_argument('--output', type=Path, default=PACKAGE)
    args = parser.parse_args()

    schedules = {rank: schedule(rank) for rank in range(1, 5)}
    if args.show:
        show(schedules)
    args.output.write_text(package(schedules))


if __name__ == '__main__':
    main()
