#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

# Groups, attributes and group ends of a Liberty file
TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<open>[A-Za-z_][\w.]*)\s*\((?P<open_args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<simple>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?:"(?P<quoted>[^"]*)"|(?P<bare>[^;{}\n"]*?))[ \t]*(?:;|\n)'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>[^;]*?)\)\s*;'
    r')', re.S)

# Cells without logic, which Liberty leaves out
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLERxp|DECAP)')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return text.replace('\\\n', ' ')


def parse_cells(path):
    """Return the cells of one Liberty file as dictionaries."""
    text = read_text(path)
    cells = {}
    stack = []
    cell = None
    group = None
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            # Skip an attribute that the patterns do not cover
            end = text.find(';', position)
            position = len(text) if end < 0 else end + 1
            continue
        position = match.end()
        if match.group('open'):
            kind = match.group('open')
            args = [arg.strip().strip('"') for arg in match.group('open_args').split(',')]
            stack.append(kind)
            if kind == 'cell':
                cell = {'name': args[0], 'pins': {}, 'ff': None, 'latch': None, 'icg': None}
                cells[args[0]] = cell
                group = None
            elif cell is not None and len(stack) == 3 and kind == 'pin':
                group = {'kind': 'pin', 'name': args[0]}
                cell['pins'][args[0]] = group
            elif cell is not None and len(stack) == 3 and kind in ('ff', 'latch'):
                group = {'kind': kind, 'states': args}
                cell[kind] = group
            elif len(stack) == 3:
                group = None
        elif match.group('close'):
            if stack:
                kind = stack.pop()
                if kind == 'cell':
                    cell = None
                if len(stack) < 3:
                    group = None
        elif match.group('simple'):
            name = match.group('simple')
            value = match.group('quoted')
            if value is None:
                value = match.group('bare').strip()
            if cell is not None and len(stack) == 2 and name == 'clock_gating_integrated_cell':
                cell['icg'] = value
            elif group is not None and len(stack) == 3:
                group[name] = value
    return cells


def expression(text):
    """Translate a Liberty function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+&|^']", text)
    result = []
    previous = None
    for token in tokens:
        operand_start = re.match(r'[A-Za-z_01(!]', token) is not None
        if operand_start and previous is not None and re.match(r"[A-Za-z_\w)01']", previous):
            result.append('&')
        if token in ('*', '&'):
            result.append('&')
        elif token in ('+', '|'):
            result.append('|')
        elif token == '!':
            result.append('~')
        elif token == "'":
            operand = result.pop()
            result.append('(~' + operand + ')')
        elif token in ('0', '1'):
            result.append("1'b" + token)
        else:
            result.append(token)
        previous = token
    return ' '.join(result)


def clock_edge(text):
    """Return the clock pin and its active level of a clocked_on or enable attribute."""
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_]\w*)\s*', text)
    if not match:
        return None
    return match.group(2), match.group(1) == ''


def model(cell):
    name = cell['name']
    pins = cell['pins']
    inputs = [pin for pin, data in pins.items() if data.get('direction') == 'input']
    outputs = [pin for pin, data in pins.items() if data.get('direction') == 'output']
    lines = ['module %s (%s);' % (name, ', '.join(outputs + inputs))]
    for pin in inputs:
        lines.append('  input %s;' % pin)
    functions = {pin: pins[pin].get('function') or pins[pin].get('state_function') for pin in outputs}

    # Keep the state in the output that shows it, so that a dump holds no extra signal per flop
    state = None
    inverse = None
    storage = cell['ff'] or cell['latch']
    if storage:
        state, inverse = (storage['states'] + [None])[:2]
        shown = [pin for pin in outputs if functions[pin] and functions[pin].strip() == state]
        held = shown[0] if shown else state
    for pin in outputs:
        if storage and pin == held:
            lines.append('  output reg %s;' % pin)
        else:
            lines.append('  output %s;' % pin)

    def rename(text):
        text = expression(text)
        if state:
            if inverse:
                text = re.sub(r'\b%s\b' % re.escape(inverse), '(~%s)' % held, text)
            text = re.sub(r'\b%s\b' % re.escape(state), held, text)
        return text

    if cell['icg']:
        # Latch the enable while the clock is low, and pass the clock while it is latched high
        clock = next(pin for pin, data in pins.items() if data.get('clock_gate_clock_pin') == 'true')
        enables = [pin for pin, data in pins.items()
                   if data.get('clock_gate_enable_pin') == 'true' or data.get('clock_gate_test_pin') == 'true']
        out = next(pin for pin, data in pins.items() if data.get('clock_gate_out_pin') == 'true')
        if not cell['icg'].startswith('latch_posedge'):
            raise ValueError('%s: clock gate style %s' % (name, cell['icg']))
        enabled = ' | '.join(enables)
        lines += ['  reg IQ;',
                  '  always @(%s or %s) begin' % (clock, ' or '.join(enables)),
                  "    if (%s === 1'b0) IQ = %s;" % (clock, enabled),
                  "    else if (%s !== 1'b1 && IQ !== (%s)) IQ = 1'bx;" % (clock, enabled),
                  '  end',
                  '  assign %s = %s & IQ;' % (out, clock)]
        functions.pop(out)
    elif cell['ff']:
        ff = cell['ff']
        if 'clear' in ff or 'preset' in ff:
            raise ValueError('%s: flip-flop with clear or preset' % name)
        clock, rising = clock_edge(ff['clocked_on'])
        level = "1'b1" if rising else "1'b0"
        next_state = rename(ff['next_state'])
        if held == state:
            lines.append('  reg %s;' % state)
        # Update with a nonblocking assignment, so that flops behind clock gates and buffers, whose
        # edge comes some delta cycles later, still sample the old state. An edge to an unknown
        # level keeps the state only where it equals the next state.
        lines += ['  always @(%s %s) begin' % ('posedge' if rising else 'negedge', clock),
                  '    if (%s === %s) %s <= %s;' % (clock, level, held, next_state),
                  "    else if (%s !== (%s)) %s <= 1'bx;" % (held, next_state, held),
                  '  end']
    elif cell['latch']:
        latch = cell['latch']
        enable, active_high = clock_edge(latch['enable'])
        open_level = "1'b1" if active_high else "1'b0"
        shut_level = "1'b0" if active_high else "1'b1"
        data = rename(latch['data_in'])
        if held == state:
            lines.append('  reg %s;' % state)
        lines += ['  always @* begin',
                  '    if (%s === %s) %s <= %s;' % (enable, open_level, held, data),
                  "    else if (%s !== %s && %s !== (%s)) %s <= 1'bx;" % (enable, shut_level, held, data, held),
                  '  end']

    for pin in outputs:
        if pin not in functions or (storage and pin == held):
            continue
        if functions[pin] is None:
            raise ValueError('%s: output %s has no function' % (name, pin))
        lines.append('  assign %s = %s;' % (pin, rename(functions[pin])))
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def used_cells(netlists):
    """Return the masters that the netlists instantiate."""
    masters = set()
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}
    for path in netlists:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                if match.group(1) not in keywords:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of Liberty cells.')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--netlist', action='append', default=[],
                        help='write only the cells that this netlist uses')
    parser.add_argument('--skip', action='append', default=[],
                        help='modules that other files model, such as memories')
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(parse_cells(path))
    print('cell models: %d cells in %d Liberty files' % (len(cells), len(args.liberty)))

    wanted = used_cells(args.netlist) if args.netlist else set(cells)
    wanted -= set(args.skip)
    missing = sorted(name for name in wanted if name not in cells and not PHYSICAL.match(name))
    if missing:
        print('cell models: no Liberty view for %s' % ' '.join(missing[:10]), file=sys.stderr)
        return 1

    written = 0
    with open(args.output, 'w') as out:
        out.write('// Cell models written from Liberty\n\n`timescale 1ns/1ps\n\n')
        for name in sorted(wanted):
            if name not in cells:
                # Physical cells have no logic
                out.write('module %s ();\nendmodule\n\n' % name)
            else:
                try:
                    out.write(model(cells[name]) + '\n')
                except ValueError as error:
                    if args.netlist:
                        print('cell models: %s' % error, file=sys.stderr)
                        return 1
                    print('cell models: left out %s' % error)
                    continue
            written += 1
    print('cell models: wrote %d modules to %s' % (written, args.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
