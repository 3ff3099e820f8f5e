#!/usr/bin/env python3
# ============================================================================
# liberty_models.py    Verilog cell models from Liberty functions
# ============================================================================

import argparse
import re
import sys
from itertools import product
from pathlib import Path

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

# Groups, closing braces and simple attributes. Complex attributes such as
# lookup-table values match none of these and are stepped over.
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path, wanted=None):
    text = Path(path).read_text()
    if wanted is not None and not any(f'cell ({name})' in text for name in wanted):
        return None
    text = text.replace('\\\n', ' ')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    root = Group('root', '')
    stack = [root]
    for match in TOKEN.finditer(text):
        kind, name, close, key, value = match.groups()
        if kind:
            group = Group(kind, name.strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif close:
            if len(stack) == 1:
                raise ValueError(f'{path}: unbalanced braces')
            stack.pop()
        else:
            stack[-1].attributes[key] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    return root


# ----------------------------------------------------------------------------
# Boolean expressions
# ----------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!'*&+|^()])")


class Expression:
    """Liberty function syntax, written out in Verilog with every operator
    parenthesised. Precedence from high to low: ! and ', ^, AND, OR."""

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise ValueError(f'cannot read function "{text}" at "{text[position:]}"')
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.verilog = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f'cannot read function "{text}"')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ('+', '|', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == '^':
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else '(' + ' ^ '.join(operands) + ')'

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            value = '(~' + self.parse_unary() + ')'
        else:
            value = self.parse_primary()
        while self.peek() == "'":
            self.take()
            value = '(~' + value + ')'
        return value

    def parse_primary(self):
        token = self.take()
        if token == '(':
            value = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses in a function')
            return value
        if token in ('0', '1'):
            return "1'b" + token
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError(f'unexpected "{token}" in a function')
        return token


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def signal_pins(cell):
    pins = []
    for pin in cell.groups('pin'):
        direction = pin.attributes.get('direction')
        if direction in ('input', 'output', 'inout'):
            pins.append((pin.name, direction, pin))
    return pins


def statetable_rows(table):
    rows = []
    for row in table.attributes['table'].split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3:
            raise ValueError(f'statetable row "{row}" has no three fields')
        rows.append(fields)
    return rows


def statetable_value(inputs, rows, values, state):
    """Next internal state for two-state inputs and state"""
    for row_inputs, row_state, row_next in rows:
        if all(symbol == '-' or (symbol == 'H') == values[name] for name, symbol in zip(inputs, row_inputs)):
            if row_state[0] != '-' and (row_state[0] == 'H') != state:
                continue
            if row_next[0] == 'N':
                return state
            if row_next[0] in ('L', 'H'):
                return row_next[0] == 'H'
            raise ValueError(f'statetable output "{row_next[0]}" is not supported')
    raise ValueError('statetable does not cover every input')


def clock_gate_model(cell):
    """latch_posedge_precontrol: the enable and test pins are ORed into a
    latch that is open while the clock is low, and the gated clock is the
    clock ANDed with the latch. The statetable is checked against it."""
    style = cell.attributes['clock_gating_integrated_cell']
    if style != 'latch_posedge_precontrol':
        raise ValueError(f'{cell.name}: clock gate style {style} is not supported')
    roles = {}
    for name, direction, pin in signal_pins(cell):
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
            if pin.attributes.get(role) == 'true':
                roles[role] = name
    if len(roles) != 4:
        raise ValueError(f'{cell.name}: clock gate pins not all marked')
    clock = roles['clock_gate_clock_pin']
    enable = roles['clock_gate_enable_pin']
    test = roles['clock_gate_test_pin']
    output = roles['clock_gate_out_pin']

    tables = cell.groups('statetable')
    if len(tables) != 1:
        raise ValueError(f'{cell.name}: clock gate without one statetable')
    inputs = [name.strip('"') for name in tables[0].name.replace('"', ' ').replace(',', ' ').split()]
    state_name = inputs.pop()
    rows = statetable_rows(tables[0])
    for bits in product((False, True), repeat=len(inputs) + 1):
        values = dict(zip(inputs, bits[:-1]))
        state = bits[-1]
        expected = (values[enable] or values[test]) if not values[clock] else state
        if statetable_value(inputs, rows, values, state) != expected:
            raise ValueError(f'{cell.name}: statetable is not a {style} gate')

    return [
        f'  reg {state_name};',
        '',
        f'  always @* if (!{clock}) {state_name} = {enable} | {test};',
        '',
        f'  assign {output} = {clock} & {state_name};',
    ]


def storage_model(group, kind):
    variable, complement = [name.strip() for name in group.name.split(',')]
    lines = [f'  reg {variable};', f'  wire {complement} = ~{variable};']
    clear = group.attributes.get('clear')
    preset = group.attributes.get('preset')
    both = {'L': "1'b0", 'H': "1'b1", 'N': variable, 'T': f'~{variable}', 'X': "1'bx"}.get(
        group.attributes.get('clear_preset_var1', 'X'))
    if clear:
        lines.append(f'  wire {variable}_clear = {Expression(clear).verilog};')
    if preset:
        lines.append(f'  wire {variable}_preset = {Expression(preset).verilog};')

    if kind == 'ff':
        lines.append(f'  wire {variable}_clock = {Expression(group.attributes["clocked_on"]).verilog};')
        lines.append(f'  wire {variable}_next = {Expression(group.attributes["next_state"]).verilog};')
        events = [f'posedge {variable}_clock']
        events += [f'posedge {variable}_{name}' for name, value in (('clear', clear), ('preset', preset)) if value]
        lines.append('')
        lines.append(f'  always @({" or ".join(events)})')
        assign = '<='
    else:
        lines.append(f'  wire {variable}_enable = {Expression(group.attributes["enable"]).verilog};')
        lines.append(f'  wire {variable}_data = {Expression(group.attributes["data_in"]).verilog};')
        lines.append('')
        lines.append('  always @*')
        assign = '='

    branches = []
    if clear and preset:
        branches.append((f'{variable}_clear & {variable}_preset', both))
    if clear:
        branches.append((f'{variable}_clear', "1'b0"))
    if preset:
        branches.append((f'{variable}_preset', "1'b1"))
    last = f'{variable}_next' if kind == 'ff' else f'{variable}_data'
    for index, (condition, value) in enumerate(branches):
        keyword = 'if' if index == 0 else 'else if'
        lines.append(f'    {keyword} ({condition}) {variable} {assign} {value};')
    if kind == 'ff':
        prefix = '    else ' if branches else '    '
        lines.append(f'{prefix}{variable} {assign} {last};')
    else:
        prefix = '    else if' if branches else '    if'
        lines.append(f'{prefix} ({variable}_enable) {variable} {assign} {last};')
    return lines


def cell_model(cell):
    pins = signal_pins(cell)
    body = []
    if 'clock_gating_integrated_cell' in cell.attributes:
        body += clock_gate_model(cell)
    else:
        if cell.groups('statetable'):
            raise ValueError(f'{cell.name}: statetable outside a clock gate is not supported')
        for kind in ('ff', 'latch'):
            for group in cell.groups(kind):
                body += storage_model(group, kind)
                body.append('')
        for name, direction, pin in pins:
            if direction == 'output':
                function = pin.attributes.get('function')
                if function is None:
                    raise ValueError(f'{cell.name}: output {name} has no function')
                body.append(f'  assign {name} = {Expression(function).verilog};')

    port_names = ', '.join(name for name, _, _ in pins)
    lines = [f'module {cell.name} ({port_names});']
    lines += [f'  {direction} {name};' for name, direction, _ in pins]
    if body:
        lines.append('')
        lines += body
    while lines[-1] == '':
        lines.pop()
    lines.append('endmodule')
    return lines


def modelled(cell):
    """Cells whose outputs all have a function, or that hold state"""
    if 'clock_gating_integrated_cell' in cell.attributes or cell.groups('ff') or cell.groups('latch'):
        return True
    outputs = [pin for _, direction, pin in signal_pins(cell) if direction == 'output']
    return all('function' in pin.attributes for pin in outputs)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of Liberty cells')
    parser.add_argument('liberty', nargs='+', help='Liberty files')
    parser.add_argument('--out', required=True, help='Verilog file to write')
    parser.add_argument('--cell', action='append', help='a cell to write, repeated; default every cell')
    arguments = parser.parse_args()

    wanted = set(arguments.cell) if arguments.cell else None
    cells = {}
    sources = {}
    read = []
    for path in arguments.liberty:
        library = read_liberty(path, wanted)
        if library is None:
            continue
        read.append(path)
        for top in library.children:
            for cell in top.groups('cell'):
                if wanted is not None and cell.name not in wanted:
                    continue
                if not modelled(cell):
                    continue
                text = cell_model(cell)
                if cell.name in cells and cells[cell.name] != text:
                    sys.exit(f'liberty_models: {cell.name} differs between {sources[cell.name]} and {path}')
                cells[cell.name] = text
                sources[cell.name] = path

    if wanted is not None and wanted - set(cells):
        sys.exit('liberty_models: no Liberty function for ' + ' '.join(sorted(wanted - set(cells))))

    output = [
        '// Generated by checks/liberty_models.py from the Liberty files below. Do not edit.',
    ]
    output += [f'//   {Path(path).name}' for path in read]
    output += ['', '`timescale 1ns/1ps', '']
    for name in sorted(cells):
        output += cells[name]
        output.append('')
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text('\n'.join(output))
    print(f'liberty_models: {len(cells)} cells written to {arguments.out}')


if __name__ == '__main__':
    main()
