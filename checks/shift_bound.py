#!/usr/bin/env python3
# ============================================================================
# shift_bound.py    Proofs of the decoder's eighths bound and windows
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 300
LANES = 4
CHANNELS = 4
HEADERS = 16

# Registers of cycle 9 to 10 that only one of the two decoders has
RELEASED_ONLY = ('shift_eighths', 'shift_middle', 'shift_low')
DERIVATIVE_ONLY = ('shift_bank', 'shift_fine', 'shift_fine_n')

# Registers of cycle 10 that both decoders have, read by the shifters
SHARED_REGISTERS = ('shift_sector', 'shift_coarse', 'shift_carry', 'shift_position')

# Flop as a wire
THROUGH_MAP = '''module \\$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  assign Q = D;
endmodule
'''


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def decoder_sources(design_file):
    """Package, clock gate and decoder as the design file names them"""
    design = json.loads((ROOT / design_file).read_text())
    wanted = ('vtex_pkg.sv', 'vtex_clock_gate.sv', 'vtex_decoder.sv')
    sources = []
    for name in wanted:
        matches = [ROOT / path for path in design['files'] if Path(path).name == name]
        if len(matches) != 1:
            raise CheckError(f'{design_file} names {len(matches)} files {name}')
        if not matches[0].is_file():
            raise CheckError(f'missing {matches[0]}')
        sources.append(matches[0])
    return sources


def cell_models(sources, kit, out):
    cells = set()
    for source in sources:
        cells |= set(re.findall(r'\b[A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL)\b', source.read_text()))
    libraries = sorted(Path(kit).glob('asap7sc7p5t_*_SS_*.lib'))
    if not libraries:
        raise CheckError(f'no kit Liberty in {kit} (make kit)')
    models = out / 'cell_models.v'
    command = [sys.executable, str(ROOT / 'checks/liberty_models.py'), '--out', str(models)]
    for cell in sorted(cells):
        command += ['--cell', cell]
    run(command + [str(path) for path in libraries], out / 'cell_models.log')
    return models


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(command, log, cwd=None):
    environment = dict(os.environ)
    # ABC stalls when TERM is unset or dumb
    if environment.get('TERM', 'dumb') == 'dumb':
        environment['TERM'] = 'xterm'
    try:
        result = subprocess.run(command, cwd=cwd, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f'{Path(command[0]).name} ran past {TIMEOUT_S} s, see {log}')
    Path(log).write_text(result.stdout)
    return result


def yosys(script, out, name):
    path = out / f'{name}.ys'
    path.write_text('\n'.join(script) + '\n')
    log = out / f'{name}_yosys.log'
    result = run(['yosys', '-q', '-l', str(log), str(path)], out / f'{name}_yosys.out')
    if result.returncode != 0:
        raise CheckError(f'model {name} not built, see {log}')
    if re.search(r'Resizing cell port', log.read_text()):
        raise CheckError(f'model {name} connects ports of another width, see {log}')


def prove(model, top, out, name, engine, options):
    """Runs sby on an RTLIL model. Returns PASS or FAIL, and anything else
    (unknown, time-out, error) stops the check."""
    options = ['mode prove'] + options
    config = out / f'{name}.sby'
    config.write_text('\n'.join([
        '[options]', *options, f'timeout {TIMEOUT_S // 2}', '',
        '[engines]', engine, '',
        '[script]', f'read_rtlil {model.name}', f'prep -top {top}', '',
        '[files]', str(model), '',
    ]))
    workdir = out / name
    shutil.rmtree(workdir, ignore_errors=True)
    result = run(['sby', '-f', '-d', str(workdir), str(config)], out / f'{name}_sby.log')
    status_file = workdir / 'status'
    status = status_file.read_text().split()[0] if status_file.is_file() else 'ERROR'
    if status not in ('PASS', 'FAIL') or (status == 'PASS') != (result.returncode == 0):
        raise CheckError(f'proof {name} ended {status} (sby status {result.returncode}), see {out / name}_sby.log')
    return status, workdir / 'engine_0' / 'trace.vcd'


# ----------------------------------------------------------------------------
# Counterexample traces
# ----------------------------------------------------------------------------

def final_values(vcd, scope):
    """Values at the last step of the trace of the signals directly in scope"""
    codes = {}
    values = {}
    scopes = []
    for line in Path(vcd).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == '$scope':
            scopes.append(fields[2])
        elif fields[0] == '$upscope':
            scopes.pop()
        elif fields[0] == '$var' and '.'.join(scopes) == scope:
            codes.setdefault(fields[3], []).append(fields[4])
        elif fields[0][0] == 'b' and fields[1] in codes:
            for name in codes[fields[1]]:
                values[name] = fields[0][1:]
        elif fields[0][0] in '01' and len(fields) == 1 and fields[0][1:] in codes:
            for name in codes[fields[0][1:]]:
                values[name] = fields[0][0]
    return {name: int(value, 2) for name, value in values.items() if re.fullmatch('[01]+', value)}


def shown(path):
    return os.path.relpath(path)


def fields_of(value, width, count):
    return [(value >> (width * index)) & ((1 << width) - 1) for index in range(count)]


def trace_value(values, name, vcd):
    if name not in values:
        raise CheckError(f'{name} not in the trace {vcd}')
    return values[name]


def count_counterexample(vcd, bound):
    values = final_values(vcd, 'vtex_decoder')
    eighths = fields_of(trace_value(values, 'header_eighths', vcd), 4, HEADERS)
    widths = fields_of(trace_value(values, 'offset_width', vcd), 3, HEADERS)
    start = trace_value(values, 'offset_start', vcd)
    over = [header for header in range(HEADERS) if eighths[header] > bound]
    if not over:
        raise CheckError(f'the trace {vcd} shows no count above {bound}')
    lines = []
    for header in over:
        before = widths[:header]
        lines.append(f'COUNTEREXAMPLE count header {header} reaches {eighths[header]} eighths against {bound}: '
                     f'residual start {start}, widths of headers 0 to {header - 1} are '
                     f'{" ".join(str(width) for width in before)} (sum {sum(before)})')
    return lines


def window_counterexample(vcd):
    values = final_values(vcd, 'vtex_shift_window_miter')
    released = fields_of(trace_value(values, 'field_released', vcd), 8, LANES * CHANNELS)
    derivative = fields_of(trace_value(values, 'field_derivative', vcd), 8, LANES * CHANNELS)
    eighths = fields_of(trace_value(values, 'header_eighths', vcd), 4, HEADERS)
    carry = fields_of(trace_value(values, 'shift_carry', vcd), 1, LANES * CHANNELS)
    position = fields_of(trace_value(values, 'shift_position', vcd), 2, LANES)
    lines = []
    for index in range(LANES * CHANNELS):
        if released[index] == derivative[index]:
            continue
        lane, channel = divmod(index, CHANNELS)
        header = CHANNELS * position[lane] + channel
        lines.append(f'COUNTEREXAMPLE window lane {lane} channel {channel} reads header {header} '
                     f'at count {eighths[header]} with carry {carry[index]}: '
                     f'field 0x{released[index]:02x} in release 1.1, 0x{derivative[index]:02x} in B')
    if not lines:
        raise CheckError(f'the trace {vcd} shows no field that differs')
    return lines


# ----------------------------------------------------------------------------
# Count bound
# ----------------------------------------------------------------------------

def count_proof(derivative, models, bound, out):
    """Every header's eighths count in B's decoder stays within the bound in
    every state after a reset, for any input sequence"""
    props = ROOT / 'checks/vtex_shift_bound_props.sv'
    model = out / 'count.il'
    yosys([
        f'read_verilog {models}',
        f'read_slang -D SHIFT_BOUND={bound} {" ".join(str(path) for path in derivative)} {props} --top vtex_decoder',
        'hierarchy -top vtex_decoder',
        'proc',
        'flatten',
        'chformal -lower',
        f'select -assert-count {HEADERS} t:$assert',
        'select -assert-none t:$assume',
        f'write_rtlil {model}',
    ], out, 'count')
    status, trace = prove(model, 'vtex_decoder', out, 'count', 'abc pdr', ['multiclock on'])
    if status == 'PASS':
        return True, [f'PASS count: no header of B\'s decoder exceeds {bound} eighths in any state after a reset']
    return False, [f'FAIL count: a header exceeds {bound} eighths, trace {shown(trace)}'] + count_counterexample(trace, bound)


# ----------------------------------------------------------------------------
# Shift windows
# ----------------------------------------------------------------------------

def decoder_cut(sources, models, name):
    """One decoder, cut at the eighths count and fine offset of cycle 9 and at
    the cycle 10 registers that both decoders share"""
    script = [
        f'read_verilog {models}',
        f'read_slang {" ".join(str(path) for path in sources)} --top vtex_decoder',
        'hierarchy -top vtex_decoder',
        f'rename vtex_decoder {name}',
        f'select -assert-count {LANES * CHANNELS} {name}/w:offset_lanes[*].channels[*].fine',
        f'cd {name}',
    ]
    for lane in range(LANES):
        for channel in range(CHANNELS):
            script.append(f'rename offset_lanes[{lane}].channels[{channel}].fine fine_{lane}_{channel}')
    script.append('cd ..')
    cuts = ['header_eighths', 'fine_*'] + list(SHARED_REGISTERS)
    script.append('expose -input ' + ' '.join(f'{name}/w:{wire}' for wire in cuts))
    script.append(f'expose {name}/w:lane_field')
    return script


def window_proof(released, derivative, models, bound, out):
    """The fields of the two decoders' shifters are equal for every count
    within the bound, every fine offset and every shared register value"""
    through = out / 'through.v'
    through.write_text(THROUGH_MAP)
    miter = ROOT / 'checks/vtex_shift_window_miter.sv'
    model = out / 'window.il'
    differing = [f'vtex_decoder_released/w:{wire}' for wire in RELEASED_ONLY]
    differing += [f'vtex_decoder_derivative/w:{wire}' for wire in DERIVATIVE_ONLY]
    unions = ' '.join(['%u'] * (len(differing) - 1))

    # Each register that only one decoder has passes its input straight
    # through, so that both take their count and fine offset from the same
    # cycle. The shared registers are inputs, and no register is left in the
    # cone of the assertion.
    yosys(decoder_cut(released, models, 'vtex_decoder_released') + [
        'design -save released',
        'design -reset',
    ] + decoder_cut(derivative, models, 'vtex_decoder_derivative') + [
        'design -copy-from released vtex_decoder_released',
    ] + [
        f'select -assert-min 1 {wire} %ci1 t:$dff %i' for wire in differing
    ] + [
        f'select -set through {" ".join(differing)} {unions} %ci1 t:$dff %i',
        f'techmap -map {through} @through',
        f'read_verilog -sv -formal {miter}',
        f'chparam -set BOUND {bound} vtex_shift_window_miter',
        'hierarchy -top vtex_shift_window_miter',
        'proc',
        'flatten',
        'chformal -lower',
        'select -assert-count 1 t:$assert',
        f'select -assert-count {HEADERS} t:$assume',
        'select -set cone t:$assert t:$assume %u %ci*',
        'select -assert-none @cone t:$*ff* t:$*latch* %u %i',
        'delete t:* @cone %d',
        'opt_clean',
        f'write_rtlil {model}',
    ], out, 'window')
    # The miter holds no state, so the base case at step 0 covers every input
    status, trace = prove(model, 'vtex_shift_window_miter', out, 'window', 'smtbmc yices', ['depth 1'])
    if status == 'PASS':
        return True, [f'PASS window: the shifters of release 1.1 and B give equal fields for every count up to {bound}']
    return False, [f'FAIL window: the fields differ at a count up to {bound}, trace {shown(trace)}'] + window_counterexample(trace)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Prove the eighths bound of B\'s decoder and its shift windows')
    parser.add_argument('--kit', required=True, help='folder of the kit\'s Liberty files')
    parser.add_argument('--out', default='build/shiftbound/check', help='output folder')
    parser.add_argument('--released', default='design.json', help='design file of release 1.1')
    parser.add_argument('--derivative', default='design_b.json', help='design file of B')
    parser.add_argument('--count-bound', type=int, default=14, help='eighths that no header may exceed')
    parser.add_argument('--window-bound', type=int, default=14, help='highest count at which the windows must agree')
    arguments = parser.parse_args()

    out = Path(arguments.out).absolute()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    passed = True
    try:
        for tool in ('yosys', 'sby', 'yices-smt2', 'yosys-abc'):
            if shutil.which(tool) is None:
                raise CheckError(f'{tool} not found')
        released = decoder_sources(arguments.released)
        derivative = decoder_sources(arguments.derivative)
        models = cell_models(released + derivative, arguments.kit, out)

        for proof, inputs in ((count_proof, (derivative, models, arguments.count_bound, out)),
                              (window_proof, (released, derivative, models, arguments.window_bound, out))):
            start = time.monotonic()
            result, lines = proof(*inputs)
            passed &= result
            print(f'{lines[0]} ({time.monotonic() - start:.1f} s)')
            for line in lines[1:]:
                print(line)
    except CheckError as error:
        print(f'FAIL shift-bound: {error}')
        return 1
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
