#!/usr/bin/env python3
"""Fewer new gates for an ECO edit list, by mapping its new logic again for area."""

import argparse
import importlib.util
import os
import re
import subprocess
import sys

REFERENCE = r'\{new \{[^{}]*\}\}|\{pin \{[^{}]*\} \{[^{}]*\}\}|\{port \{[^{}]*\}\}|\{const \{[01]\}\}'
CELL_LINE = re.compile(r'^cell \{(\S+)\} \{(\S+)\} \{(\S+)\} \{(\S+)\} \{(.*)\}$')
GATE_NET = re.compile(r'^net \{eco_net_\d+\}$')
LOADS = ('substitute', 'flop', 'connect', 'rewire', 'port')

# Cells that area mapping must not take: delay and clock cells, buffers, ties, the
# flow's kept-out cells, and the weakest drives.
DONT_USE = ('*probe*', '*lpflow*', '*dly*', '*clkbuf*', '*clkinv*', '*buf_*', '*conb*', '*_0',
            '*einv*', '*ebuf*')

# Three area scripts; the smallest result is kept. The deep synthesis stops after a
# number of steps without a gain, not after a time, so that its result repeats.
SCRIPTS = ('+strash;dch,-f;map,-a;strash;dch,-f;map,-a',
           '+strash;dc2;strash;dch,-f;map,-a',
           '+strash;&get,-n;&deepsyn,-J,300;&put;dch,-f;amap;strash;dch,-f;amap')


def load_cones_module():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'eco_cones.py')
    spec = importlib.util.spec_from_file_location('eco_cones', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class EditList:
    def __init__(self, lines):
        self.lines = lines
        self.gates = {}
        for line in lines:
            match = CELL_LINE.match(line)
            if match:
                self.gates['{new {%s}}' % match.group(4)] = match.groups()
        self.points = {}
        for line in lines:
            if line.startswith(LOADS):
                found = re.findall(REFERENCE, line)
                if not found:
                    raise SystemExit(f'eco_resynth: no net in {line[:80]}')
                key = line[:line.rindex(found[-1])]
                self.points[key] = found[-1]
        for line in lines:
            if CELL_LINE.match(line) or line.startswith(LOADS):
                continue
            for found in re.findall(REFERENCE, line):
                if found in self.gates:
                    raise SystemExit(f'eco_resynth: a new gate is read by an unhandled line: {line[:80]}')

    def module(self, path, inputs, outputs, prefix='gate'):
        """The new gates as a module whose inputs are the nets they read and whose outputs
        are the points of the list."""
        def wire(found):
            if found in self.gates:
                return f'{prefix}_' + self.gates[found][3]
            if found.startswith('{const'):
                return "1'b" + found[-3]
            if found not in inputs:
                inputs[found] = f'in_{len(inputs)}'
            return inputs[found]

        body = []
        for name, master, output, net, pins in self.gates.values():
            pairs = re.findall(r'\{(\S+)\} (' + REFERENCE + ')', pins)
            connections = ', '.join([f'.{output}({prefix}_{net})'] + [f'.{pin}({wire(found)})' for pin, found in pairs])
            body.append(f'  {master} {prefix}_{name} ({connections});')
        assigns = []
        for key, found in self.points.items():
            if key not in outputs:
                outputs[key] = f'out_{len(outputs)}'
            assigns.append(f'  assign {outputs[key]} = {wire(found)};')
        ports = list(inputs.values()) + [outputs[key] for key in self.points]
        declarations = [f'  input {name};' for name in inputs.values()]
        declarations += [f'  output {outputs[key]};' for key in self.points]
        declarations += [f'  wire {prefix}_{net};' for _, _, _, net, _ in self.gates.values()]
        with open(path, 'w') as out:
            out.write(f'module edits ({", ".join(ports)});\n')
            out.write('\n'.join(declarations + body + assigns) + '\nendmodule\n')


def yosys(script_path, script, log):
    with open(script_path, 'w') as out:
        out.write(script)
    return subprocess.run(['yosys', '-q', '-l', log, '-s', script_path]).returncode


def prove(work, liberty, gold, gate, name):
    """Equivalence of two modules of the same ports, by yosys' equivalence passes."""
    script = f'''read_liberty -ignore_miss_func {liberty}
read_verilog {gold}
rename edits gold
read_verilog {gate}
rename edits gate
flatten
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
equiv_induct -undef
equiv_status -assert
'''
    return yosys(f'{work}/{name}.ys', script, f'{work}/{name}.log') == 0


def from_mapped(path, cells, inputs, outputs, source):
    """Edit lines from the mapped module: gates renumbered, the points' lines rewired."""
    text = open(path).read()
    back = {name: found for found, name in inputs.items()}
    assigns = dict(re.findall(r'assign\s+(\S+)\s*=\s*(\S+?)\s*;', text))
    instances = re.findall(r'(sky130_fd_sc_hd__\w+)\s+\S+\s*\((.*?)\);', text, re.S)
    drivers = {}
    for number, (master, connections) in enumerate(instances, 1):
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', connections))
        (output, _), = cells[master].outputs.items()
        drivers[pins[output].strip()] = f'eco_net_{number}'

    def reference(net):
        net = net.strip()
        while net in assigns:
            net = assigns[net]
        if net in drivers:
            return '{new {%s}}' % drivers[net]
        if net in back:
            return back[net]
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            return '{const {%s}}' % constant.group(1)
        raise SystemExit(f'eco_resynth: nothing drives {net} in {path}')

    gate_lines = []
    for number, (master, connections) in enumerate(instances, 1):
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', connections))
        (output, _), = cells[master].outputs.items()
        wiring = ' '.join(f'{{{pin}}} {reference(pins[pin])}' for pin in cells[master].inputs)
        gate_lines.append(f'net {{eco_net_{number}}}')
        gate_lines.append(f'cell {{eco_cell_{number}}} {{{master}}} {{{output}}} {{eco_net_{number}}} {{{wiring}}}')

    head, substitutes, rest = [], [], []
    for line in source.lines:
        if CELL_LINE.match(line) or GATE_NET.match(line):
            continue
        if line.startswith(LOADS):
            found = re.findall(REFERENCE, line)[-1]
            key = line[:line.rindex(found)]
            line = key + reference(outputs[key]) + line[line.rindex(found) + len(found):]
        if line.startswith('net '):
            head.append(line)
        elif line.startswith('substitute'):
            substitutes.append(line)
        else:
            rest.append(line)
    return head + substitutes + gate_lines + rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--edits', required=True, help='the edit list of eco_cones.py')
    parser.add_argument('--out', required=True)
    parser.add_argument('--liberty', required=True, help='the standard-cell Liberty')
    parser.add_argument('--work', required=True, help='a folder for the modules and logs')
    parser.add_argument('--break-one', action='store_true',
                        help='turn one mapped nand2 into an and2, which the proof must refuse')
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    cones = load_cones_module()
    cells = {}
    cones.read_liberty(options.liberty, cells)
    cones.Functions(cells)

    source = EditList(open(options.edits).read().splitlines())
    inputs, outputs = {}, {}
    gold = f'{options.work}/gold.v'
    source.module(gold, inputs, outputs)

    # area mapping
    dont_use = ' '.join(f'-dont_use {pattern}' for pattern in DONT_USE)
    results = []
    for index, abc_script in enumerate(SCRIPTS):
        mapped = f'{options.work}/mapped_{index}.v'
        script = f'''read_liberty -ignore_miss_func {options.liberty}
read_verilog {gold}
hierarchy -top edits
flatten
techmap
opt -purge
abc -liberty {options.liberty} {dont_use} -script "{abc_script}"
opt_clean -purge
write_verilog -noattr -noexpr {mapped}
'''
        if yosys(f'{options.work}/map_{index}.ys', script, f'{options.work}/map_{index}.log'):
            print(f'eco_resynth: mapping {index} failed, see {options.work}/map_{index}.log')
            continue
        try:
            lines = from_mapped(mapped, cells, inputs, outputs, source)
        except SystemExit as problem:
            print(f'eco_resynth: mapping {index} is not used: {problem}')
            continue
        lines, absorbed = cones.absorb_inverters(lines, cells)
        count = sum(1 for line in lines if line.startswith('cell '))
        print(f'eco_resynth: script {index}: {count} gates ({absorbed} inverters absorbed)')
        results.append((count, index, lines))
    if not results:
        raise SystemExit('eco_resynth: no mapping finished')
    count, index, lines = min(results)
    if options.break_one:
        position = next(i for i, line in enumerate(lines) if '{sky130_fd_sc_hd__nand2_1} {Y}' in line)
        lines[position] = lines[position].replace('{sky130_fd_sc_hd__nand2_1} {Y}', '{sky130_fd_sc_hd__and2_1} {X}')

    # proof of the written list against the list of the cones
    result = EditList(lines)
    checked = f'{options.work}/result.v'
    result_inputs = dict(inputs)
    result.module(checked, result_inputs, dict(outputs), 'result')
    if set(result_inputs) - set(inputs):
        raise SystemExit('eco_resynth: the new list reads a net that the old one does not')
    if not prove(options.work, options.liberty, gold, checked, 'proof'):
        raise SystemExit(f'eco_resynth: the new list is not equivalent to {options.edits}; '
                         f'see {options.work}/proof.log')
    before = len(source.gates)
    with open(options.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'eco_resynth: {before} gates in, {count} out (script {index}), proven equivalent')


if __name__ == '__main__':
    main()
