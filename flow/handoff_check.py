#!/usr/bin/env python3
import argparse
import difflib
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = 'ipd_subsystem'

SRAM_WRAPPERS = {'ipd_sram_sdp', 'ipd_sram_sdp_2clk'}
GATE_WRAPPER = 'ipd_clock_gate'
WRAPPER_CLOCKS = {
    'ipd_clock_gate': ['clk'],
    'ipd_sram_sdp': ['clk'],
    'ipd_sram_sdp_2clk': ['wr_clk', 'rd_clk'],
    'sync_bits': ['clk'],
    'reset_sync': ['clk'],
}

FLOPS = {'$dff', '$dffe', '$adff', '$adffe', '$sdff', '$sdffe', '$sdffce', '$aldff', '$aldffe',
         '$dffsr', '$dffsre'}
LATCHES = ('$dlatch', '$adlatch', '$dlatchsr', '$sr', '$_DLATCH', '$_SR_')
MEMORIES = ('$mem',)

TABLE_BEGIN = '.. BEGIN GENERATED INSTANCE TABLES'
TABLE_END = '.. END GENERATED INSTANCE TABLES'


def base_name(module):
    if module.startswith('$paramod'):
        return module.split('\\')[1]
    return module.split('$')[0]


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def bits_set(value):
    return value is not None and any(char in '1' for char in str(value))


def parameter_int(cell, name):
    value = cell['parameters'].get(name, '0')
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {'0', '1'} else 0


def source_file(attributes):
    source = attributes.get('src', '')
    return source.rsplit(':', 1)[0] if source else ''


class Report:
    def __init__(self):
        self.results = {}

    def fail(self, check, message):
        self.results[check] = 'FAIL'
        print(f'handoff: {check}: {message}', flush=True)

    def passed(self, check, message=''):
        self.results.setdefault(check, 'pass')
        if message:
            print(f'handoff: {check}: {message}', flush=True)

    def not_run(self, check, reason):
        self.results[check] = 'not run'
        print(f'handoff: {check}: not run, {reason}', flush=True)


# FILE LIST

def read_list(list_path, swaps, report):
    entries = []
    for number, line in enumerate(list_path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith('-') or line.startswith('+'):
            report.fail('list', f'{list_path}:{number}: option "{line}" in the file list, which holds files only')
            continue
        entries.append(line)
    for old, new in swaps:
        if old not in entries:
            report.fail('list', f'--swap names {old}, which is not in {list_path}')
            continue
        entries[entries.index(old)] = new
    for entry in entries:
        if not (ROOT / entry).is_file():
            report.fail('list', f'{entry} does not exist')
        if entry.startswith('sim/') or entry.startswith('flow/'):
            report.fail('ecp5', f'{entry} in the file list is an FPGA model or stub, not subsystem RTL')
    return entries


def inputs_digest(entries):
    digest = hashlib.sha256()
    for name in ['flow/handoff.ys', 'flow/handoff_generic.ys', 'flow/ecp5_blackbox.sv'] + entries:
        digest.update(name.encode() + b'\0')
        digest.update((ROOT / name).read_bytes() if (ROOT / name).is_file() else b'missing')
    return digest.hexdigest()


# RTL TEXT

def strip_comments(text):
    def blank(match):
        return re.sub(r'[^\n]', ' ', match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', blank, text, flags=re.S)


DECLARATION = re.compile(
    r'(?<![\w.])(?:logic|reg|bit|byte|int|integer|shortint|longint|var)\b(?:\s+(?:signed|unsigned))?'
    r'\s*(?:\[[^\]]*\]\s*)*(\w+)\s*(?:\[[^\]]*\]\s*)*=(?!=)')
NONBLOCKING = re.compile(
    r'(?:^|[;:)]|\bbegin\b|\belse\b)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\s*\w+\s*(?:\[[^\]]*\]\s*)*)*<=', re.M)


def check_rtl_text(entries, report):
    count = 0
    for entry in entries:
        text = strip_comments((ROOT / entry).read_text())
        flops = {match.group(1) for match in NONBLOCKING.finditer(text)}
        for match in re.finditer(r'\binitial\b', text):
            line = text.count('\n', 0, match.start()) + 1
            report.fail('rtl-init', f'{entry}:{line}: initial block')
            count += 1
        for match in DECLARATION.finditer(text):
            before = text[max(0, match.start() - 40):match.start()]
            if re.search(r'\bfor\s*\(\s*$', before):
                continue
            if match.group(1) in flops:
                line = text.count('\n', 0, match.start()) + 1
                report.fail('rtl-init', f'{entry}:{line}: declaration initializer on flop {match.group(1)}')
                count += 1
    if count == 0:
        report.passed('rtl-init', f'no initial block or initialized flop in {len(entries)} files')


# TOOLS

def run(command, cwd, log_path, timeout):
    with open(log_path, 'w') as log:
        try:
            return subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT), timeout
        except FileNotFoundError:
            return None, timeout


def wait(process_and_timeout, name, log_path, report, check, quiet=False):
    process, timeout = process_and_timeout
    if process is None:
        report.fail(check, f'{name} is not on PATH')
        return False
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        report.fail(check, f'{name} timed out after {timeout} s, see {log_path}')
        return False
    if status != 0 and quiet:
        return status
    if status != 0:
        tail = Path(log_path).read_text(errors='replace').splitlines()[-15:]
        for line in tail:
            print(f'    {line}')
        report.fail(check, f'{name} exited with {status}, see {log_path}')
        return False
    return True


# NETLIST

class Netlist:
    def __init__(self, path):
        self.modules = json.load(open(path))['modules']
        self.top = TOP
        self.instances = {}
        self.drivers = {}
        self.roots = {}
        self.names = {}
        self._walk((), TOP)

    def _walk(self, path, module):
        self.instances[path] = module
        for name, cell in self.modules[module]['cells'].items():
            if cell['type'] in self.modules:
                self._walk(path + (name,), cell['type'])

    def is_blackbox(self, module):
        return bool(self.modules[module].get('attributes', {}).get('blackbox'))

    def base(self, path):
        return base_name(self.instances[path])

    def inside_wrapper(self, path):
        return any(base_name(self.instances[path[:depth]]) in WRAPPER_CLOCKS for depth in range(1, len(path) + 1))

    def directions(self, cell):
        if 'port_directions' in cell and cell['port_directions']:
            return cell['port_directions']
        if cell['type'] in self.modules:
            return {name: port['direction'] for name, port in self.modules[cell['type']]['ports'].items()}
        return {}

    def driver_map(self, module):
        if module not in self.drivers:
            drivers = {}
            for name, port in self.modules[module]['ports'].items():
                if port['direction'] in ('input', 'inout'):
                    for index, bit in enumerate(port['bits']):
                        drivers[bit] = ('port', name, index)
            for name, cell in self.modules[module]['cells'].items():
                directions = self.directions(cell)
                for port, bits in cell['connections'].items():
                    if directions.get(port) in ('output', 'inout'):
                        for index, bit in enumerate(bits):
                            drivers.setdefault(bit, ('cell', name, port, index))
            self.drivers[module] = drivers
        return self.drivers[module]

    def root(self, path, bit):
        key = (path, bit)
        if key in self.roots:
            return self.roots[key]
        self.roots[key] = ('loop',)
        if isinstance(bit, str):
            result = ('const', bit)
        else:
            module = self.instances[path]
            driver = self.driver_map(module).get(bit)
            if driver is None:
                result = ('undriven', path)
            elif driver[0] == 'port':
                _, port, index = driver
                if not path:
                    result = ('port', port, index)
                else:
                    parent = self.modules[self.instances[path[:-1]]]
                    result = self.root(path[:-1], parent['cells'][path[-1]]['connections'][port][index])
            else:
                _, name, port, index = driver
                cell = self.modules[module]['cells'][name]
                child = path + (name,)
                blackbox = cell['type'] in self.modules and self.is_blackbox(cell['type'])
                if cell['type'] in self.modules and base_name(cell['type']) in WRAPPER_CLOCKS:
                    result = ('wrapper', child, base_name(cell['type']), port)
                elif cell['type'] in self.modules and not blackbox:
                    result = self.root(child, self.modules[cell['type']]['ports'][port]['bits'][index])
                else:
                    result = ('cell', child, cell['type'], port, self.net_name(path, bit))
        self.roots[key] = result
        return result

    def net_name(self, path, bit):
        module = self.instances[path]
        if module not in self.names:
            names = {}
            nets = sorted(self.modules[module]['netnames'].items(), key=lambda item: ('$' in item[0], item[0]))
            for name, net in nets:
                for bit_index, net_bit in enumerate(net['bits']):
                    names.setdefault(net_bit, name if len(net['bits']) == 1 else f'{name}[{bit_index}]')
            self.names[module] = names
        return self.names[module].get(bit, str(bit))

    def ports(self):
        result = {}
        for name, port in self.modules[TOP]['ports'].items():
            width = len(port['bits'])
            offset = port.get('offset', 0)
            upto = port.get('upto', 0)
            indices = [offset + (width - 1 - i if upto else i) for i in range(width)]
            result[name] = (port['direction'], width, indices)
        return result

    def cell_pins(self, cell):
        if cell['type'] in self.modules:
            ports = self.modules[cell['type']]['ports']
            return {name: (len(port['bits']), port.get('offset', 0)) for name, port in ports.items()}
        return {name: (len(bits), 0) for name, bits in cell['connections'].items()}


def describe_root(root):
    kind = root[0]
    if kind == 'port':
        return f'port {root[1]}'
    if kind == 'wrapper':
        return f'{"/".join(root[1])}/{root[3]} ({root[2]})'
    if kind == 'cell':
        return f'{"/".join(root[1][:-1] + (root[4],))} (output {root[3]} of a {root[2]} cell)'
    if kind == 'const':
        return f'constant {root[1]}'
    return kind


def clock_sinks(netlist):
    for path, module in netlist.instances.items():
        if netlist.inside_wrapper(path):
            continue
        for name, cell in netlist.modules[module]['cells'].items():
            kind = cell['type']
            if kind in netlist.modules:
                wrapper = base_name(kind)
                for pin in WRAPPER_CLOCKS.get(wrapper, []):
                    yield path, path + (name,), f'{wrapper} {pin}', cell['connections'][pin], 0
            elif kind in FLOPS:
                yield path, path + (name,), kind, cell['connections']['CLK'], parameter_int(cell, 'WIDTH')
            elif kind == '$mem_v2':
                for pin, enable in (('RD_CLK', 'RD_CLK_ENABLE'), ('WR_CLK', 'WR_CLK_ENABLE')):
                    ports = parameter_int(cell, pin.split('_')[0] + '_PORTS')
                    enabled = str(cell['parameters'].get(enable, ''))
                    for index in range(ports):
                        if enabled[::-1][index:index + 1] == '1':
                            yield path, path + (name,), kind, [cell['connections'][pin][index]], 0
            elif kind.startswith('$_') and ('DFF' in kind):
                yield path, path + (name,), kind, cell['connections']['C'], 1


def check_structure(netlist, ecp5_names, clock_ports, report):
    # ECP5 cells and unknown cells
    found = 0
    for path, module in netlist.instances.items():
        if base_name(module) in ecp5_names and not netlist.is_blackbox(module):
            report.fail('ecp5', f'{"/".join(path)} is the ECP5 cell {base_name(module)}')
            found += 1
        for name, cell in netlist.modules[module]['cells'].items():
            kind = base_name(cell['type']) if cell['type'] in netlist.modules else cell['type']
            if kind in ecp5_names or kind.startswith('TRELLIS_'):
                report.fail('ecp5', f'{"/".join(path + (name,))} is the ECP5 cell {kind}')
                found += 1
            elif not cell['type'].startswith('$') and cell['type'] not in netlist.modules:
                report.fail('ecp5', f'{"/".join(path + (name,))} is an instance of the unknown cell {kind}')
                found += 1
            elif cell['type'] in netlist.modules and netlist.is_blackbox(cell['type']):
                report.fail('ecp5', f'{"/".join(path + (name,))} is an instance of the black box {kind}')
                found += 1
    if not found:
        report.passed('ecp5', 'no ECP5 cell and no black box in the netlist')

    # memories and latches
    memories = latches = 0
    for path, module in netlist.instances.items():
        wrapper = base_name(module)
        for name, cell in netlist.modules[module]['cells'].items():
            where = '/'.join(path + (name,))
            if cell['type'].startswith(MEMORIES) and wrapper not in SRAM_WRAPPERS:
                report.fail('memory', f'{where} is a memory ({cell["type"]}, '
                            f'{parameter_int(cell, "SIZE")} x {parameter_int(cell, "WIDTH")}) outside an SRAM wrapper')
                memories += 1
            if cell['type'].startswith(LATCHES) and wrapper != GATE_WRAPPER:
                output = netlist.net_name(path, cell['connections'].get('Q', [None])[0])
                report.fail('latch', f'{"/".join(path + (output,))} is held in a latch ({cell["type"]}) '
                            f'outside the clock gate wrapper')
                latches += 1
    if not memories:
        report.passed('memory', 'every memory is inside an SRAM wrapper')
    if not latches:
        report.passed('latch', 'no latch outside the clock gate wrapper')

    # clocks
    bad = {}
    load = {}
    for path, sink, kind, bits, width in clock_sinks(netlist):
        for bit in bits:
            root = netlist.root(path, bit)
            good = (root[0] == 'port' and root[1] in clock_ports) or \
                   (root[0] == 'wrapper' and root[2] == GATE_WRAPPER and root[3] == 'gclk')
            if good:
                entry = load.setdefault(root[:2], [0, 0])
                if kind.startswith('$'):
                    entry[0] += width
                else:
                    entry[1] += 1
            else:
                bad.setdefault(describe_root(root), []).append(f'{"/".join(sink)} ({kind})')
    for root, sinks in sorted(bad.items()):
        report.fail('clock', f'{len(sinks)} clock pins take a clock made by logic or not declared in the SDC, '
                    f'from {root}')
    if not bad:
        report.passed('clock', f'every clock pin is fed by {", ".join(sorted(clock_ports))} '
                      f'or a clock gate wrapper output')
    return load


def check_initial_values(netlist, report):
    found = 0
    for path, module in netlist.instances.items():
        for name, net in netlist.modules[module]['netnames'].items():
            init = net['attributes'].get('init')
            if init is not None and re.search(r'[01]', str(init)):
                report.fail('init', f'{"/".join(path + (name,))} has the initial value {init}')
                found += 1
        for name, cell in netlist.modules[module]['cells'].items():
            if cell['type'].startswith('$mem') and re.search(r'[01]', str(cell['parameters'].get('INIT', ''))):
                report.fail('init', f'{"/".join(path + (name,))} has initial memory contents')
                found += 1
    if not found:
        report.passed('init', 'no init attribute and no memory contents in the netlist')


# INSTANCE TABLES

def sram_row(netlist, path):
    module = netlist.modules[netlist.instances[path]]
    memories = [cell for cell in module['cells'].values() if cell['type'] == '$mem_v2']
    if len(memories) != 1:
        return None
    memory = memories[0]
    ports = module['ports']
    parameters = f'WIDTH {len(ports["wr_data"]["bits"])}, DEPTH_LOG2 {len(ports["wr_address"]["bits"])}'
    writes, reads = parameter_int(memory, 'WR_PORTS'), parameter_int(memory, 'RD_PORTS')
    latency = '1' if bits_set(memory['parameters'].get('RD_CLK_ENABLE')) else '0'
    if bits_set(memory['parameters'].get('RD_COLLISION_X_MASK')):
        collision = 'undefined'
    elif bits_set(memory['parameters'].get('RD_TRANSPARENCY_MASK')):
        collision = 'new data'
    else:
        collision = 'old data'
    return [parameters, str(parameter_int(memory, 'SIZE')), str(parameter_int(memory, 'WIDTH')),
            f'{writes}W {reads}R', latency, collision]


def clock_name(netlist, path, pin):
    parent = netlist.modules[netlist.instances[path[:-1]]]
    root = netlist.root(path[:-1], parent['cells'][path[-1]]['connections'][pin][0])
    if root[0] == 'port':
        return root[1]
    if root[0] == 'wrapper':
        return '/'.join(root[1] + (root[3],))
    return describe_root(root)


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [' '.join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def instance_tables(netlist, load, report):
    srams, others = [], []
    shallow = 0
    for path in sorted(netlist.instances, key=lambda p: natural_key('/'.join(p))):
        if not path or netlist.inside_wrapper(path[:-1]):
            continue
        wrapper = netlist.base(path)
        name = '/'.join(path)
        if wrapper in SRAM_WRAPPERS:
            row = sram_row(netlist, path)
            if row is None:
                report.fail('table', f'{name} ({wrapper}) does not hold exactly one memory')
                continue
            clocks = ', '.join(clock_name(netlist, path, pin) for pin in WRAPPER_CLOCKS[wrapper])
            srams.append([name] + row + [clocks])
        elif wrapper == 'sync_bits' or wrapper == 'reset_sync':
            module = netlist.modules[netlist.instances[path]]
            flop_bits = sum(parameter_int(cell, 'WIDTH') for cell in module['cells'].values() if cell['type'] in FLOPS)
            width = len(module['ports']['d']['bits']) if 'd' in module['ports'] else 1
            stages = flop_bits // width if flop_bits % width == 0 else 0
            if stages < 2:
                report.fail('synchronizer', f'{name} has {flop_bits} flop bits for {width} inputs, '
                            f'fewer than two stages')
                shallow += 1
            parameters = f'WIDTH {width}, STAGES {stages}' if wrapper == 'sync_bits' else f'STAGES {stages}'
            others.append([name, wrapper, parameters, clock_name(netlist, path, 'clk'), '-'])
        elif wrapper == GATE_WRAPPER:
            flops, wrappers = load.get(('wrapper', path), [0, 0])
            others.append([name, wrapper, 'none', clock_name(netlist, path, 'clk'),
                           f'{flops} flop bits, {wrappers} wrapper clock pins'])
    if not shallow:
        report.passed('synchronizer', 'every synchronizer has two stages or more')
    lines = ['.. table:: SRAM wrapper instances', '']
    lines += ['   ' + line for line in rst_table(
        ['Instance', 'Parameters', 'Words', 'Bits', 'Ports', 'Read latency', 'Read during write', 'Clock'], srams)]
    lines += ['', '.. table:: Clock gate and synchronizer instances', '']
    lines += ['   ' + line for line in rst_table(['Instance', 'Wrapper', 'Parameters', 'Clock', 'Load'], others)]
    return lines, len(srams), len(others)


def check_table(doc_path, lines, write, report):
    text = doc_path.read_text() if doc_path.is_file() else ''
    if TABLE_BEGIN not in text or TABLE_END not in text:
        report.fail('table', f'{doc_path} has no "{TABLE_BEGIN}" and "{TABLE_END}" lines')
        return
    head, rest = text.split(TABLE_BEGIN, 1)
    old, tail = rest.split(TABLE_END, 1)
    new = '\n\n' + '\n'.join(lines) + '\n\n'
    if write:
        doc_path.write_text(head + TABLE_BEGIN + new + TABLE_END + tail)
        report.passed('table', f'written to {doc_path}')
    elif old != new:
        diff = list(difflib.unified_diff(old.splitlines(), new.splitlines(), 'committed', 'netlist', lineterm='', n=0))
        for line in diff[:12]:
            print(f'    {line}')
        report.fail('table', f'the instance tables in {doc_path} differ from the netlist, '
                    f'{len([d for d in diff if d[:1] in "+-"]) - 2} lines, rewrite them with --write-table')
    else:
        report.passed('table', f'the instance tables in {doc_path} match the netlist')


def port_table_clocks(doc_path):
    lines = doc_path.read_text().splitlines() if doc_path.is_file() else []
    for index in range(len(lines) - 2):
        rule, header = lines[index], lines[index + 1]
        if not re.fullmatch(r'=+( +=+)*', rule) or not header.startswith('Port ') or ' Clock ' not in header:
            continue
        spans = [match.span() for match in re.finditer(r'=+', rule)]
        titles = [header[start:end].strip() for start, end in spans]
        column = titles.index('Clock')
        clocks = {}
        for line in lines[index + 3:]:
            if line.startswith('='):
                break
            start, end = spans[column]
            name = line[:spans[0][1]].strip()
            if name:
                clocks[name] = line[start:end].strip()
        return clocks
    return {}


def check_port_table(doc_path, netlist, report):
    text = doc_path.read_text() if doc_path.is_file() else ''
    rows = re.findall(r'^(\w+)\s+(in|out|inout)\s+(\d+)(?: × (\d+))?\s', text, re.M)
    documented = {}
    for name, direction, first, second in rows:
        if name in documented:
            report.fail('ports', f'{doc_path} lists the port {name} twice')
        documented[name] = (direction + ('put' if direction != 'inout' else ''),
                            int(first) * int(second) if second else int(first))
    bad = 0
    for name, (direction, width, _) in netlist.ports().items():
        if name not in documented:
            report.fail('ports', f'the port {name} is missing from the port table of {doc_path}')
            bad += 1
        elif documented[name] != (direction, width):
            report.fail('ports', f'the port table of {doc_path} gives {name} as {documented[name][0]} '
                        f'{documented[name][1]}, the netlist as {direction} {width}')
            bad += 1
    for name in sorted(set(documented) - set(netlist.ports())):
        report.fail('ports', f'the port table of {doc_path} lists {name}, which the netlist does not have')
        bad += 1
    if not bad:
        report.passed('ports', f'the port table of {doc_path} matches the {len(documented)} ports of the netlist')


# SDC

class SdcError(Exception):
    pass


def parse_tcl(text):
    commands = []
    position = 0
    line = 1

    def skip(position, newlines):
        while position < len(text):
            if text.startswith('\\\n', position):
                position += 2
            elif text[position] in ' \t' or (newlines and text[position] in '\n;'):
                position += 1
            else:
                break
        return position

    def words(position, closing):
        result = []
        while True:
            position = skip(position, closing == ']')
            if position >= len(text):
                if closing == ']':
                    raise SdcError('unclosed [')
                return result, position
            char = text[position]
            if closing == ']' and char == ']':
                return result, position + 1
            if closing != ']' and char in '\n;':
                return result, position
            if char == '{':
                depth, end = 0, position
                while end < len(text):
                    if text[end] == '{':
                        depth += 1
                    elif text[end] == '}':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                if depth:
                    raise SdcError('unclosed {')
                result.append(re.sub(r'\\\n\s*', ' ', text[position + 1:end]))
                position = end + 1
            elif char == '[':
                inner, position = words(position + 1, ']')
                result.append(inner)
            elif char in '"$':
                raise SdcError(f'{char} is not supported by this check')
            else:
                end = position
                while end < len(text) and text[end] not in ' \t\n;' and not (closing == ']' and text[end] == ']'):
                    if text[end] in '[$"{':
                        raise SdcError(f'{text[end]} inside the word "{text[position:end + 1]}"')
                    end += 2 if text[end] == '\\' else 1
                result.append(text[position:end])
                position = end

    while True:
        position = skip(position, True)
        if position >= len(text):
            break
        line = text.count('\n', 0, position) + 1
        if text[position] == '#':
            end = text.find('\n', position)
            position = len(text) if end < 0 else end
            continue
        command, position = words(position, None)
        if command:
            commands.append((line, command))
    return commands


def glob_regex(pattern):
    out = ''
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == '\\' and index + 1 < len(pattern):
            out += re.escape(pattern[index + 1])
            index += 2
            continue
        out += '.*' if char == '*' else '.' if char == '?' else re.escape(char)
        index += 1
    return re.compile(out + r'\Z')


def split_levels(pattern):
    return [level for level in re.split(r'(?<!\\)/', pattern)]


class Objects:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names


class Sdc:
    OPTIONS = {
        'create_clock': ({'-name', '-period', '-waveform', '-comment'}, {'-add'}),
        'create_generated_clock': ({'-name', '-source', '-divide_by', '-multiply_by', '-master_clock', '-edges',
                                    '-duty_cycle', '-comment'}, {'-invert', '-add', '-combinational'}),
        'set_clock_groups': ({'-name', '-group', '-comment'},
                             {'-asynchronous', '-logically_exclusive', '-physically_exclusive', '-allow_paths'}),
        'set_clock_gating_check': ({'-setup', '-hold'}, {'-rise', '-fall', '-high', '-low'}),
        'set_max_delay': ({'-from', '-to', '-through', '-comment'},
                          {'-rise', '-fall', '-ignore_clock_latency', '-reset_path'}),
        'set_min_delay': ({'-from', '-to', '-through', '-comment'},
                          {'-rise', '-fall', '-ignore_clock_latency', '-reset_path'}),
        'set_input_delay': ({'-clock', '-reference_pin'},
                            {'-clock_fall', '-rise', '-fall', '-max', '-min', '-add_delay',
                             '-network_latency_included', '-source_latency_included'}),
        'set_output_delay': ({'-clock', '-reference_pin'},
                             {'-clock_fall', '-rise', '-fall', '-max', '-min', '-add_delay',
                              '-network_latency_included', '-source_latency_included'}),
        'set_case_analysis': (set(), set()),
        'set_false_path': ({'-from', '-to', '-through', '-comment'}, {'-setup', '-hold', '-rise', '-fall'}),
        'set_clock_uncertainty': ({'-from', '-to'}, {'-setup', '-hold'}),
    }
    NUMBER = {'-period', '-divide_by', '-multiply_by', '-setup', '-hold'}

    def __init__(self, path, netlist, report, doc_path):
        self.path = path
        self.netlist = netlist
        self.report = report
        self.port_clocks = port_table_clocks(doc_path)
        self.port_delays = {'input': {}, 'output': {}}
        self.max_delay_ports = set()
        self.false_path_ports = {}
        self.clocks = {}
        self.clock_ports = set()
        self.generated_pins = set()
        self.input_delay = set()
        self.output_delay = set()
        self.case_analysis = set()
        self.max_delay_pins = set()
        self.errors = 0
        self.objects = 0

    def fail(self, line, message):
        self.errors += 1
        self.report.fail('sdc', f'{self.path}:{line}: {message}' if line else f'{self.path}: {message}')

    # object queries
    def query(self, line, words):
        command, arguments = words[0], words[1:]
        kinds = {'get_ports': 'port', 'get_pins': 'pin', 'get_cells': 'cell', 'get_clocks': 'clock',
                 'get_nets': 'net'}
        if command not in kinds:
            self.fail(line, f'[{command} ...] is not an object query this check knows')
            return Objects('none', [])
        flags = [word for word in arguments if isinstance(word, str) and word.startswith('-')]
        if flags:
            self.fail(line, f'{command} {" ".join(flags)}: options are not supported by this check')
        names = []
        for argument in arguments:
            if not isinstance(argument, str) or argument.startswith('-'):
                continue
            for pattern in argument.split():
                self.objects += 1
                matched = self.match(kinds[command], pattern)
                if not matched:
                    self.fail(line, f'{command} {pattern} matches nothing in the netlist'
                              if kinds[command] != 'clock' else f'{command} {pattern} matches no clock defined above')
                names += matched
        return Objects(kinds[command], names)

    def match(self, kind, pattern):
        netlist = self.netlist
        if kind == 'clock':
            regex = glob_regex(pattern)
            return [name for name in self.clocks if regex.match(name)]
        if kind == 'port':
            regex = glob_regex(pattern)
            found = []
            for name, (_, width, indices) in netlist.ports().items():
                if regex.match(name):
                    found.append(name)
                elif width > 1:
                    found += [f'{name}[{i}]' for i in indices if regex.match(f'{name}[{i}]')]
            return found
        levels = split_levels(pattern)
        cell_levels = levels if kind == 'cell' else levels[:-1]
        if kind == 'pin' and not cell_levels:
            return []
        paths = [()]
        for level in cell_levels:
            regex = glob_regex(level)
            paths = [path + (name,) for path in paths if path in netlist.instances
                     for name in netlist.modules[netlist.instances[path]]['cells'] if regex.match(name)]
        if kind == 'cell':
            return ['/'.join(path) for path in paths]
        regex = glob_regex(levels[-1])
        found = []
        for path in paths:
            if kind == 'net':
                if path in netlist.instances:
                    found += ['/'.join(path + (n,)) for n in netlist.modules[netlist.instances[path]]['netnames']
                              if regex.match(n)]
                continue
            parent = netlist.modules[netlist.instances[path[:-1]]]
            cell = parent['cells'][path[-1]]
            for pin, (width, offset) in netlist.cell_pins(cell).items():
                prefix = '/'.join(path) + '/'
                if regex.match(pin):
                    found.append(prefix + pin)
                elif width > 1:
                    found += [f'{prefix}{pin}[{offset + i}]' for i in range(width)
                              if regex.match(f'{pin}[{offset + i}]')]
        return found

    def value(self, line, word):
        if isinstance(word, list):
            return self.query(line, word)
        return word

    def number(self, line, option, word):
        try:
            return float(word)
        except (TypeError, ValueError):
            self.fail(line, f'{option} {word} is not a number')
            return None

    def clock_names(self, line, word):
        if isinstance(word, Objects):
            return word.names
        names = []
        for name in str(word).split():
            if name not in self.clocks:
                self.fail(line, f'clock {name} is not defined above')
            names.append(name)
        return names

    def command(self, line, words):
        name = words[0]
        if not isinstance(name, str) or name not in self.OPTIONS:
            self.fail(line, f'{name} is not a command this check knows')
            return
        valued, flags = self.OPTIONS[name]
        options, positional = {}, []
        index = 1
        while index < len(words):
            word = words[index]
            if isinstance(word, str) and word.startswith('-') and not re.match(r'-?\d', word):
                if word in valued:
                    if index + 1 >= len(words):
                        self.fail(line, f'{word} has no value')
                        return
                    options.setdefault(word, []).append(self.value(line, words[index + 1]))
                    index += 2
                    continue
                if word in flags:
                    options[word] = [True]
                    index += 1
                    continue
                self.fail(line, f'{name} {word} is not an option this check knows')
                index += 1
                continue
            positional.append(self.value(line, word))
            index += 1
        for option in self.NUMBER & set(options):
            self.number(line, option, options[option][0])
        getattr(self, name)(line, options, positional)

    def objects_of(self, line, positional, what):
        found = [item for item in positional if isinstance(item, Objects)]
        if not found:
            self.fail(line, f'no {what} given')
        return found

    def create_clock(self, line, options, positional):
        name = options.get('-name', [None])[0]
        sources = self.objects_of(line, positional, 'clock source')
        if name is None:
            self.fail(line, 'create_clock without -name')
            return
        if '-period' not in options:
            self.fail(line, f'clock {name} has no -period')
        self.clocks[name] = 'clock'
        for source in sources:
            if source.kind == 'port':
                self.clock_ports.update(source.names)

    def create_generated_clock(self, line, options, positional):
        name = options.get('-name', [None])[0]
        sources = self.objects_of(line, positional, 'clock pin')
        if name is None or '-source' not in options:
            self.fail(line, 'create_generated_clock needs -name and -source')
            return
        if not isinstance(options['-source'][0], Objects):
            self.fail(line, '-source is not an object query')
        self.clocks[name] = 'generated'
        for source in sources:
            self.generated_pins.update(source.names)

    def set_clock_groups(self, line, options, positional):
        groups = options.get('-group', [])
        if len(groups) < 2:
            self.fail(line, 'set_clock_groups needs two -group lists')
        for group in groups:
            self.clock_names(line, group)
        if positional:
            self.fail(line, 'set_clock_groups takes no positional argument')

    def set_clock_gating_check(self, line, options, positional):
        if '-setup' not in options and '-hold' not in options:
            self.fail(line, 'set_clock_gating_check without -setup or -hold')

    def path_ends(self, line, options, bounded=None, sources=None):
        for option in ('-from', '-to', '-through'):
            for item in options.get(option, []):
                if isinstance(item, Objects):
                    if item.kind in ('pin', 'net') and bounded is not None:
                        bounded.update(item.names)
                    if item.kind == 'port' and option == '-from' and sources is not None:
                        sources.update(name.split('[')[0] for name in item.names)
                else:
                    self.clock_names(line, item)

    def path_delay(self, line, options, positional, bounded=None, sources=None):
        if len(positional) != 1:
            self.fail(line, 'a path delay needs one value')
        else:
            self.number(line, 'delay', positional[0])
        self.path_ends(line, options, bounded, sources)

    def set_max_delay(self, line, options, positional):
        self.path_delay(line, options, positional, self.max_delay_pins, self.max_delay_ports)

    def set_min_delay(self, line, options, positional):
        self.path_delay(line, options, positional)

    def port_delay(self, line, options, positional, target, delays):
        numbers = [item for item in positional if not isinstance(item, Objects)]
        value = None
        if len(numbers) != 1:
            self.fail(line, 'a port delay needs one value')
        else:
            value = self.number(line, 'delay', numbers[0])
        clocks = []
        if '-clock' not in options:
            self.fail(line, 'a port delay needs -clock')
        else:
            clocks = self.clock_names(line, options['-clock'][0])

        # a value without -min or -max sets both, and a later command replaces an earlier one
        bounds = [bound for bound in ('min', 'max') if f'-{bound}' in options]
        single = not bounds
        for objects in self.objects_of(line, positional, 'port'):
            for name in {name.split('[')[0] for name in objects.names}:
                target.add(name)
                for bound in bounds or ('min', 'max'):
                    delays.setdefault(name, {})[bound] = (single, value, clocks, line)

    def set_input_delay(self, line, options, positional):
        self.port_delay(line, options, positional, self.input_delay, self.port_delays['input'])

    def set_output_delay(self, line, options, positional):
        self.port_delay(line, options, positional, self.output_delay, self.port_delays['output'])

    def set_case_analysis(self, line, options, positional):
        values = [item for item in positional if not isinstance(item, Objects)]
        if values not in (['0'], ['1'], ['zero'], ['one']):
            self.fail(line, 'set_case_analysis needs 0 or 1')
        for objects in self.objects_of(line, positional, 'port or pin'):
            self.case_analysis.update(name.split('[')[0] for name in objects.names)

    def set_false_path(self, line, options, positional):
        sources = set()
        self.path_ends(line, options, sources=sources)
        hold_only = '-hold' in options and '-setup' not in options
        for name in sources:
            self.false_path_ports.setdefault(name, []).append((line, hold_only))

    def set_clock_uncertainty(self, line, options, positional):
        pass

    def check(self):
        try:
            commands = parse_tcl(self.path.read_text())
        except (OSError, SdcError) as error:
            self.fail(0, f'cannot be read: {error}')
            return
        for line, words in commands:
            self.command(line, words)
        if not commands:
            self.fail(0, 'holds no command')

        # every port constrained
        if not self.port_clocks:
            self.fail(0, 'the port table of the hand-off note cannot be read, so no port has a known clock')
        for name, (direction, _, _) in self.netlist.ports().items():
            if name in self.clock_ports or name in self.case_analysis:
                continue
            kind = 'input' if direction == 'input' else 'output'
            if name not in (self.input_delay if kind == 'input' else self.output_delay):
                self.fail(0, f'{direction} port {name} has no {kind} delay')
            elif self.port_clocks.get(name) != 'none':
                self.check_port_delays(name, direction, kind)
            if self.port_clocks.get(name) == 'none':
                self.check_asynchronous_input(name)

        # gates and synchronizers
        for path in self.netlist.instances:
            if not path or self.netlist.inside_wrapper(path[:-1]):
                continue
            wrapper = self.netlist.base(path)
            name = '/'.join(path)
            if wrapper == GATE_WRAPPER and f'{name}/gclk' not in self.generated_pins:
                self.fail(0, f'{name}/gclk is the output of a clock gate but no generated clock is defined on it')
            if wrapper == 'sync_bits':
                width = len(self.netlist.modules[self.netlist.instances[path]]['ports']['d']['bits'])
                pins = {f'{name}/d'} | {f'{name}/d[{i}]' for i in range(width)}
                if not pins & self.max_delay_pins:
                    self.fail(0, f'the synchronizer {name} has no set_max_delay through its d pins')
            # the held word of a handshake crosses between two flops of one module, so its bound
            # goes through the net between them
            if wrapper == 'hold_crossing' and f'{name}/hold' not in self.max_delay_pins:
                self.fail(0, f'the held word {name}/hold has no set_max_delay through it')
        if self.errors == 0:
            self.report.passed('sdc', f'{len(commands)} commands, {self.objects} object patterns, every one matched; '
                               f'{len(self.clocks)} clocks; every clocked port with -min and -max delays on its '
                               f'own clock; every asynchronous input with a maximum delay and a hold false path')

    def check_port_delays(self, name, direction, kind):
        delays = self.port_delays[kind][name]
        for bound in ('min', 'max'):
            if bound not in delays:
                self.fail(0, f'{direction} port {name} has no -{bound} {kind} delay')
        for line in sorted({line for single, _, _, line in delays.values() if single}):
            self.fail(line, f'{direction} port {name} takes one {kind} delay for setup and hold alike, '
                      f'where it needs a -min and a -max delay')
        clock = self.port_clocks.get(name)
        for bound, (_, _, clocks, line) in sorted(delays.items()):
            if clock and clocks and clocks != [clock]:
                self.fail(line, f'{direction} port {name} has its -{bound} {kind} delay on {" ".join(clocks)}, '
                          f'where the port table gives {clock}')
        if 'min' in delays and 'max' in delays and None not in (delays['min'][1], delays['max'][1]) \
                and delays['min'][1] > delays['max'][1]:
            self.fail(delays['min'][3], f'{direction} port {name} has a -min {kind} delay above its -max delay')

    def check_asynchronous_input(self, name):
        # the maximum delay from the port is a setup check, which a false path without -hold removes
        false_paths = self.false_path_ports.get(name, [])
        if name not in self.max_delay_ports:
            self.fail(0, f'asynchronous input {name} has no set_max_delay from it')
        if not any(hold_only for _, hold_only in false_paths):
            self.fail(0, f'asynchronous input {name} has no set_false_path -hold from it')
        for line, hold_only in false_paths:
            if not hold_only:
                self.fail(line, f'the false path from asynchronous input {name} is not limited to -hold, '
                          f'so it overrides the maximum delay from the port')


def ecp5_cell_names(report):
    names = set()
    sources = [ROOT / 'flow/ecp5_blackbox.sv'] + sorted((ROOT / 'sim/ecp5').glob('*.v'))
    try:
        datadir = subprocess.run(['yosys-config', '--datdir'], capture_output=True, text=True,
                                 check=True).stdout.strip()
        sources += [Path(datadir) / 'ecp5/cells_bb.v', Path(datadir) / 'ecp5/cells_sim.v']
    except (OSError, subprocess.CalledProcessError) as error:
        report.fail('ecp5', f'yosys-config --datdir failed: {error}')
    for source in sources:
        try:
            names.update(re.findall(r'^\s*module\s+(\w+)', source.read_text(errors='replace'), re.M))
        except OSError as error:
            report.fail('ecp5', f'cannot read the ECP5 cell list {source}: {error}')
    if len(names) < 20:
        report.fail('ecp5', f'only {len(names)} ECP5 cell names found, the cell lists are incomplete')
    return names


def check_list_order(netlist, entries, netlists, report):
    order = {}
    for index, entry in enumerate(entries):
        order[str((ROOT / entry).resolve())] = index
    defined = {}
    used = set()
    bad = 0
    for path, module in netlist.instances.items():
        source = source_file(netlist.modules[module].get('attributes', {}))
        source = str((netlists / source).resolve()) if source else ''
        defined[base_name(module)] = source
        used.add(source)
    for path, module in netlist.instances.items():
        parent = defined[base_name(module)]
        for cell in netlist.modules[module]['cells'].values():
            if cell['type'] in netlist.modules:
                child = defined[base_name(cell['type'])]
                if order.get(child, -1) > order.get(parent, -1):
                    report.fail('list', f'{os.path.relpath(child, ROOT)} comes after '
                                f'{os.path.relpath(parent, ROOT)}, which instantiates {base_name(cell["type"])}')
                    bad += 1
    first = (ROOT / entries[0]).read_text() if entries else ''
    if not re.search(r'^\s*package\s+\w+', strip_comments(first), re.M):
        report.fail('list', f'the first file, {entries[0] if entries else "none"}, is not a package')
        bad += 1
    for entry in entries[1:]:
        text = strip_comments((ROOT / entry).read_text())
        if str((ROOT / entry).resolve()) not in used and not re.search(r'^\s*package\s', text, re.M):
            report.fail('list', f'{entry} defines no module of the {TOP} hierarchy')
            bad += 1
    if not bad:
        report.passed('list', f'{len(entries)} files in dependency order, package first, each one used')


# OPENSTA

def check_sta(build, generic, sdc_path, report):
    if shutil.which('sta') is None:
        report.fail('sta', 'sta (OpenSTA) is not on PATH, give --no-sta to leave this check out')
        return
    script = build / 'sta.tcl'
    script.write_text(f'read_verilog {generic}\nlink_design {TOP}\nread_sdc {sdc_path.resolve()}\n'
                      'foreach clock [get_clocks *] {\n'
                      '  puts "clock [get_name $clock] [llength [get_property $clock sources]]"\n'
                      '}\n')
    log = build / 'sta.log'
    try:
        result = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', str(script)], capture_output=True,
                                text=True, timeout=300)
    except subprocess.TimeoutExpired:
        report.fail('sta', 'OpenSTA timed out after 300 s')
        return
    output = result.stdout + result.stderr
    log.write_text(output)
    problems = []
    black_boxes = set()
    for line in output.splitlines():
        box = re.match(r'Warning \d+: .* module (\S+) not found\. Creating black box', line)
        if box and box.group(1).startswith('$_'):
            black_boxes.add(box.group(1))
            continue
        if re.match(r'(Warning|Error)\b', line):
            problems.append(line)
    clocks = re.findall(r'^clock (\S+) (\d+)$', output, re.M)
    for line in problems[:10]:
        report.fail('sta', line)
    if not clocks:
        report.fail('sta', f'OpenSTA listed no clock, see {log}')
    elif result.returncode != 0:
        report.fail('sta', f'OpenSTA exited with {result.returncode}, see {log}')
    elif not problems:
        report.passed('sta', f'OpenSTA read the generic netlist and the SDC without a warning '
                      f'({len(black_boxes)} generic gate types left as black boxes); clocks '
                      + ', '.join(f'{name} on {count} pins' for name, count in clocks))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--list', default='rtl/ipd_subsystem.f')
    parser.add_argument('--sdc', default='constraints/ipd_subsystem.sdc')
    parser.add_argument('--doc', default='doc/handoff.rst')
    parser.add_argument('--build', default='build/handoff')
    parser.add_argument('--swap', action='append', default=[], metavar='LISTED=REPLACEMENT')
    parser.add_argument('--reuse', metavar='BUILD', help='take the netlists of an earlier run with the same inputs')
    parser.add_argument('--no-sta', action='store_true')
    parser.add_argument('--write-table', action='store_true')
    parser.add_argument('--jobs', type=int, default=2, help='1 runs every tool after the other')
    arguments = parser.parse_args()

    started = time.time()
    report = Report()
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    swaps = []
    for swap in arguments.swap:
        if '=' not in swap:
            report.fail('list', f'--swap {swap} is not LISTED=REPLACEMENT')
        else:
            swaps.append(tuple(swap.split('=', 1)))
    entries = read_list(Path(arguments.list), swaps, report)
    if any(not (ROOT / entry).is_file() for entry in entries):
        return finish(report, started)
    digest = inputs_digest(entries)
    ecp5_names = ecp5_cell_names(report)

    # LINT AND SYNTHESIS
    if arguments.reuse:
        netlists = Path(arguments.reuse).resolve()
        stamp = netlists / 'inputs.sha256'
        if not stamp.is_file() or stamp.read_text().strip() != digest:
            report.fail('synthesis', f'{netlists} was not built from the current inputs, run without --reuse')
            return finish(report, started)
        report.passed('synthesis', f'netlists taken from {netlists}')
        report.not_run('lint', f'the netlists of {netlists} are reused')
    else:
        netlists = build
        for stale in ('inputs.sha256', 'coarse.json', 'generic.v', 'yosys.log'):
            (build / stale).unlink(missing_ok=True)
        (build / 'lint.f').write_text(''.join(f'{entry}\n' for entry in entries))
        (build / 'sources.f').write_text(
            f'--top {TOP}\n--keep-hierarchy\n--empty-blackboxes\n{ROOT / "flow/ecp5_blackbox.sv"}\n'
            + ''.join(f'{ROOT / entry}\n' for entry in entries))
        lint = run(['verilator', '--lint-only', '-Wall', '--timing', '--timescale', '1ns/1ps', '-j', '1',
                    '--Mdir', str(build / 'verilator'), '--top-module', TOP, 'flow/verilator.vlt',
                    '-f', str(build / 'lint.f')], ROOT, build / 'lint.log', 120)
        if arguments.jobs < 2:
            lint_status = wait(lint, 'verilator', build / 'lint.log', report, 'lint', quiet=True)
        synthesis = run(['yosys', '-q', '-l', 'yosys.log', '-s', str(ROOT / 'flow/handoff.ys')],
                        build, build / 'yosys.out', 600)
        if arguments.jobs >= 2:
            lint_status = wait(lint, 'verilator', build / 'lint.log', report, 'lint', quiet=True)
        if lint_status is not False:
            warnings = [line for line in (build / 'lint.log').read_text().splitlines()
                        if re.match(r'%(Warning|Error)', line)]
            for line in warnings[:10]:
                report.fail('lint', line)
            if lint_status is not True:
                report.fail('lint', f'verilator exited with {lint_status}, see {build / "lint.log"}')
            elif not warnings:
                report.passed('lint', f'Verilator -Wall clean on {TOP} from {len(entries)} files')
        if not wait(synthesis, 'yosys', build / 'yosys.out', report, 'synthesis'):
            return finish(report, started)
        log = (build / 'yosys.log').read_text(errors='replace')
        if 'Build succeeded: 0 errors, 0 warnings' not in log:
            for line in [line for line in log.splitlines() if 'warning' in line.lower()][:10]:
                report.fail('synthesis', line)
            report.fail('synthesis', 'read_slang reports warnings, see yosys.log')
        else:
            report.passed('synthesis', 'read_slang clean, generic synth to the end of its coarse stage')
        generic = None
        if not arguments.no_sta and arguments.jobs >= 2:
            generic = run(['yosys', '-q', '-l', 'generic.log', '-s', str(ROOT / 'flow/handoff_generic.ys')],
                          build, build / 'generic.out', 600)

    # NETLIST CHECKS
    netlist = Netlist(netlists / 'coarse.json')
    sdc = Sdc(Path(arguments.sdc), netlist, report, Path(arguments.doc))
    sdc.check()
    check_list_order(netlist, entries, netlists, report)
    check_rtl_text(entries, report)
    load = check_structure(netlist, ecp5_names, sdc.clock_ports, report)
    check_initial_values(netlist, report)
    lines, srams, others = instance_tables(netlist, load, report)
    check_table(Path(arguments.doc), lines, arguments.write_table, report)
    check_port_table(Path(arguments.doc), netlist, report)
    print(f'handoff: {srams} SRAM wrapper instances, {others} clock gate and synchronizer instances')

    # OPENSTA
    if arguments.no_sta:
        report.not_run('sta', '--no-sta was given')
    elif arguments.reuse:
        if not (netlists / 'generic.v').is_file():
            report.fail('sta', f'{netlists} holds no generic.v')
        else:
            check_sta(build, netlists / 'generic.v', Path(arguments.sdc), report)
    else:
        if generic is None:
            generic = run(['yosys', '-q', '-l', 'generic.log', '-s', str(ROOT / 'flow/handoff_generic.ys')],
                          build, build / 'generic.out', 600)
        if wait(generic, 'yosys', build / 'generic.out', report, 'sta'):
            check_sta(build, build / 'generic.v', Path(arguments.sdc), report)

    if not arguments.reuse and report.results.get('synthesis') == 'pass':
        if arguments.no_sta:
            (build / 'generic.v').unlink(missing_ok=True)
        (build / 'inputs.sha256').write_text(digest + '\n')
    return finish(report, started)


def finish(report, started):
    failed = [check for check, result in report.results.items() if result == 'FAIL']
    summary = ', '.join(f'{check} {result}' for check, result in report.results.items())
    print(f'handoff: {summary}')
    print(f'handoff: {"FAIL" if failed else "pass"}, {len(failed)} of {len(report.results)} checks failed, '
          f'{time.time() - started:.0f} s')
    return 1 if failed or not report.results else 0


if __name__ == '__main__':
    sys.exit(main())
