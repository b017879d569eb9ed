#!/usr/bin/env python3
"""Verilog cell models from a Liberty file, for Verilator."""

import argparse
import re
import subprocess
import sys
import tempfile


def cell_blocks(text):
    """Yield (name, body) for every cell group of the library."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position]


def pin_with(body, attribute):
    """Name of the pin group that carries the attribute set to true."""
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        depth = 1
        position = match.end()
        while depth and position < len(body):
            if body[position] == '{':
                depth += 1
            elif body[position] == '}':
                depth -= 1
            position += 1
        if re.search(attribute + r'\s*:\s*"?true"?', body[match.end():position]):
            return match.group(1)
    return None


def clock_gate_model(name, body):
    """Latch-based model of an integrated clock gate that latches while its clock is low."""
    kind = re.search(r'clock_gating_integrated_cell\s*:\s*"(\w+)"', body).group(1)
    if kind not in ('latch_posedge', 'latch_posedge_precontrol'):
        sys.exit(f'{name}: clock gate type {kind} has no model here')
    clock = pin_with(body, 'clock_gate_clock_pin')
    enable = pin_with(body, 'clock_gate_enable_pin')
    output = pin_with(body, 'clock_gate_out_pin')
    test = pin_with(body, 'clock_gate_test_pin')
    if not (clock and enable and output):
        sys.exit(f'{name}: clock, enable or output pin not found')
    if kind == 'latch_posedge_precontrol' and not test:
        sys.exit(f'{name}: test pin not found')
    inputs = [clock, enable] + ([test] if test else [])
    latch_input = f'{enable} | {test}' if test else enable
    lines = [f'module {name}({output}, {", ".join(inputs)});']
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {output};',
              '  reg enable_latched;',
              f'  always @({" or ".join(inputs)})',
              f'    if (!{clock})',
              f'      enable_latched = {latch_input};',
              f'  assign {output} = {clock} & enable_latched;',
              'endmodule', '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty')
    parser.add_argument('output')
    args = parser.parse_args()

    # Write every cell that has functions and flip-flop groups through Yosys
    with tempfile.NamedTemporaryFile(suffix='.v') as cells:
        command = f'read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells.name}'
        subprocess.run(['yosys', '-q', '-p', command], check=True)
        models = open(cells.name).read()

    # Add the clock gates, whose state tables Yosys does not read
    text = open(args.liberty).read()
    gates = [clock_gate_model(name, body) for name, body in cell_blocks(text)
             if 'clock_gating_integrated_cell' in body]
    with open(args.output, 'w') as out:
        out.write(models)
        out.write('\n'.join(gates))
    written = len(re.findall(r'^module ', models, re.M)) + len(gates)
    print(f'{written} cell models written to {args.output}, {len(gates)} of them clock gates')


if __name__ == '__main__':
    main()
