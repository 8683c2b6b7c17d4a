#!/usr/bin/env python3
"""Cell models for simulation, built from a Liberty file's functions."""

import argparse
import re
import sys


class LibertyError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                break
            raise LibertyError('cannot read Liberty near: %r' % text[position:position + 40])
        position = match.end()
        comment, string, punct, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            tokens.append(('str', string[1:-1].replace('\\\n', '')))
        elif punct is not None:
            tokens.append(('p', punct))
        elif word is not None:
            tokens.append(('w', word))
    return tokens


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(tokens):
    """Read a statement list into groups; simple and complex attributes are kept as text."""
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == 'p' and value == '}':
            stack.pop()
            index += 1
            continue
        if kind == 'p' and value == ';':
            index += 1
            continue
        name = value
        index += 1
        if index < len(tokens) and tokens[index] == ('p', ':'):
            index += 1
            parts = []
            while tokens[index] != ('p', ';') and tokens[index] != ('p', '}'):
                parts.append(tokens[index][1])
                index += 1
            stack[-1].attributes[name] = ' '.join(parts)
            continue
        if index < len(tokens) and tokens[index] == ('p', '('):
            index += 1
            arguments = []
            while tokens[index] != ('p', ')'):
                if tokens[index][0] != 'p':
                    arguments.append(tokens[index][1])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ('p', '{'):
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, arguments)
            continue
        raise LibertyError('unexpected token %r' % (value,))
    return root


def read_cells(path, wanted):
    """Return the cell groups named in wanted, reading only their text."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*{', text, re.M):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            character = text[end]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        root = parse_groups(tokenize(text[match.start():end + 1]))
        cells[name] = root.groups[0]
    return cells


# Boolean functions

class ExpressionParser:
    """Liberty function syntax: ' and ! invert, ^ xor, * & or a space and, + | or."""

    def __init__(self, text, names):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&+|]", text)
        self.names = names
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise LibertyError('trailing %r in function' % self.peek())
        return result

    def parse_or(self):
        result = self.parse_and()
        while self.peek() in ('+', '|'):
            self.take()
            result = '(%s | %s)' % (result, self.parse_and())
        return result

    def parse_and(self):
        result = self.parse_xor()
        while self.peek() is not None and self.peek() not in ('+', '|', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            result = '(%s & %s)' % (result, self.parse_xor())
        return result

    def parse_xor(self):
        result = self.parse_unary()
        while self.peek() == '^':
            self.take()
            result = '(%s ^ %s)' % (result, self.parse_unary())
        return result

    def parse_unary(self):
        token = self.take()
        if token == '!':
            return '(~%s)' % self.parse_unary()
        if token == '(':
            result = self.parse_or()
            if self.take() != ')':
                raise LibertyError('unbalanced parentheses in function')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            if token not in self.names:
                raise LibertyError('unknown name %s in function' % token)
            result = token
        else:
            raise LibertyError('unexpected %r in function' % token)
        while self.peek() == "'":
            self.take()
            result = '(~%s)' % result
        return result


def verilog_function(text, names):
    return ExpressionParser(text, names).parse()


# Model writers

def clock_gate_model(name, pins):
    """The kit's latch-based gates, whose statetable a model reader leaves out."""
    enable = ' | '.join(pin for pin in ('GATE', 'SCE') if pin in pins)
    ports = [pin for pin in ('CLK', 'GATE', 'SCE', 'GCLK') if pin in pins]
    lines = ['module %s (%s);' % (name, ', '.join(ports))]
    for pin in ports:
        lines.append('  %s %s;' % ('output' if pin == 'GCLK' else 'input', pin))
    lines += [
        '  reg enable_latch;',
        '  always @(CLK or %s)' % enable.replace(' | ', ' or '),
        '    if (!CLK) enable_latch = %s;' % enable,
        '  assign GCLK = CLK & enable_latch;',
        'endmodule',
    ]
    return lines


def cell_model(cell, flop_delay):
    name = cell.names[0]
    pins = {}
    for pin in cell.find('pin'):
        for pin_name in pin.names:
            pins[pin_name] = pin
    inputs = [p for p, group in pins.items() if group.attributes.get('direction') == 'input']
    outputs = [p for p, group in pins.items() if group.attributes.get('direction') == 'output']
    if cell.find('statetable'):
        if not set(outputs) == {'GCLK'}:
            raise LibertyError('%s: state table of an unknown kind' % name)
        return clock_gate_model(name, inputs + outputs)

    lines = ['module %s (%s);' % (name, ', '.join(inputs + outputs))]
    for pin in inputs:
        lines.append('  input %s;' % pin)
    for pin in outputs:
        lines.append('  output %s;' % pin)

    storage = cell.find('ff') + cell.find('latch')
    state_names = []
    if storage:
        if len(storage) > 1:
            raise LibertyError('%s: more than one storage group' % name)
        group = storage[0]
        state, state_inverse = group.names
        state_names = [state, state_inverse]
        attributes = group.attributes
        known = set(inputs)
        clear = verilog_function(attributes['clear'], known) if 'clear' in attributes else None
        preset = verilog_function(attributes['preset'], known) if 'preset' in attributes else None
        both = {'H': "1'b1", 'L': "1'b0"}
        both_state = both.get(attributes.get('clear_preset_var1', 'L'), "1'b0")
        both_inverse = both.get(attributes.get('clear_preset_var2', 'H'), "1'b1")
        lines.append('  reg %s, %s;' % (state, state_inverse))
        if clear:
            lines.append('  wire clear_active = %s;' % clear)
        if preset:
            lines.append('  wire preset_active = %s;' % preset)

        operator = '<=' if group.kind == 'ff' else '='

        def update(value, inverse, delay):
            return ['%s %s %s%s;' % (state, operator, delay, value),
                    '%s %s %s%s;' % (state_inverse, operator, delay, inverse)]

        body = []
        condition = 'if'
        if clear and preset:
            body.append('%s (clear_active && preset_active) begin %s end' % (
                condition, ' '.join(update(both_state, both_inverse, ''))))
            condition = 'else if'
        if clear:
            body.append('%s (clear_active) begin %s end' % (condition, ' '.join(update("1'b0", "1'b1", ''))))
            condition = 'else if'
        if preset:
            body.append('%s (preset_active) begin %s end' % (condition, ' '.join(update("1'b1", "1'b0", ''))))
            condition = 'else if'

        if group.kind == 'ff':
            clock = verilog_function(attributes['clocked_on'], known)
            next_state = verilog_function(attributes['next_state'], known)
            lines.append('  wire clock_pin = %s;' % clock)
            lines.append('  wire next_state = %s;' % next_state)
            events = ['posedge clock_pin']
            if clear:
                events.append('posedge clear_active')
            if preset:
                events.append('posedge preset_active')
            delay = '#%s ' % flop_delay if flop_delay else ''
            final = ' '.join(update('next_state', '~next_state', delay))
            body.append(('else begin %s end' if body else 'begin %s end') % final)
            lines.append('  always @(%s)' % ' or '.join(events))
            lines += ['    ' + line for line in body]
        else:
            enable = verilog_function(attributes['enable'], known)
            data = verilog_function(attributes['data_in'], known)
            lines.append('  wire enable_active = %s;' % enable)
            lines.append('  wire data_in = %s;' % data)
            body.append('%s (enable_active) begin %s end' % (condition, ' '.join(update('data_in', '~data_in', ''))))
            lines.append('  always @*')
            lines += ['    ' + line for line in body]

    known = set(inputs) | set(state_names)
    for pin in outputs:
        attributes = pins[pin].attributes
        if 'three_state' in attributes:
            raise LibertyError('%s: three-state outputs are not modelled' % name)
        if 'function' not in attributes:
            raise LibertyError('%s: output %s has no function' % (name, pin))
        lines.append('  assign %s = %s;' % (pin, verilog_function(attributes['function'], known)))
    lines.append('endmodule')
    return lines


def write_models(liberty, cell_names, output, flop_delay):
    cells = read_cells(liberty, set(cell_names))
    missing = sorted(set(cell_names) - set(cells))
    if missing:
        raise LibertyError('cells not in %s: %s' % (liberty, ' '.join(missing)))
    with open(output, 'w') as handle:
        handle.write('// Generated by scripts/scan_shift/cell_models.py from %s\n' % liberty)
        handle.write('`timescale 1ns / 1ps\n')
        for name in sorted(cells):
            handle.write('\n'.join(cell_model(cells[name], flop_delay)) + '\n\n')
    return sorted(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty')
    parser.add_argument('output')
    parser.add_argument('cells', nargs='+')
    parser.add_argument('--flop-delay', default='0.1', help='clock to Q in ns, 0 for none')
    arguments = parser.parse_args()
    delay = None if float(arguments.flop_delay) == 0 else arguments.flop_delay
    try:
        names = write_models(arguments.liberty, arguments.cells, arguments.output, delay)
    except LibertyError as error:
        print('cell_models: %s' % error, file=sys.stderr)
        return 1
    print('cell_models: %d models in %s' % (len(names), arguments.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
