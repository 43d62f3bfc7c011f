"""Read a revision's hand-off views back against the database and constraints they came from."""

import argparse
import hashlib
import os
import re
import sys
import tempfile
import tkinter


class Failures:
    def __init__(self):
        self.messages = []

    def add(self, part, message):
        self.messages.append(f'{part}: {message}')


# netlist ports and nets

def verilog_ports(text, top):
    header = re.search(r'^module\s+' + re.escape(top) + r'\s*\(.*?\);(.*?)^\s*(?:wire|[a-z]\w*\s+\S+\s*\()',
                       text, re.S | re.M)
    if not header:
        raise ValueError(f'no module {top} in the netlist')
    ports = {}
    for direction, left, right, name in re.findall(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;',
                                                   header.group(1), re.M):
        ports[name] = (direction, int(left) if left else None, int(right) if right else None)
    if not ports:
        raise ValueError('no port declaration in the netlist')
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, left, right) in ports.items():
        if left is None:
            bits[name] = direction
        else:
            for index in range(min(left, right), max(left, right) + 1):
                bits[f'{name}[{index}]'] = direction
    return bits


def verilog_name(token):
    return token[1:] if token.startswith('\\') else token


def verilog_nets(text, ports):
    """Nets of the flat netlist with the number of pins and ports on each."""
    body = text[text.index(');') + 2:]
    nets = {}
    for match in re.finditer(r'^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', body, re.M):
        left, right, name = match.groups()
        name = verilog_name(name)
        if left is None:
            nets[name] = 0
        else:
            for index in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
                nets[f'{name}[{index}]'] = 0
    for bit in port_bits(ports):
        nets[bit] = 1
    for match in re.finditer(r'\.\w+\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)', body):
        name = verilog_name(match.group(1))
        if name in nets:
            nets[name] += 1
    return nets


# LEF against DEF and the pin order table

def lef_pins(text, top):
    macro = re.search(r'^MACRO\s+' + re.escape(top) + r'\b(.*?)^END\s+' + re.escape(top) + r'\b', text, re.S | re.M)
    if not macro:
        raise ValueError(f'no macro {top} in the LEF')
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', macro.group(1), re.M)
    pins = {}
    for name, body in re.findall(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', macro.group(1), re.S | re.M):
        direction = re.search(r'DIRECTION\s+(\w+)\s*;', body)
        use = re.search(r'USE\s+(\w+)\s*;', body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                shapes.add((layer, *(float(value) for value in words[1:5])))
            elif words[0] not in ('DIRECTION', 'USE', 'PORT', 'END', 'SHAPE', 'CLASS'):
                raise ValueError(f'LEF pin {name}: line not understood: {line.strip()}')
        pins[name] = {'direction': direction.group(1) if direction else None,
                      'use': use.group(1) if use else None, 'shapes': shapes}
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def def_pins(text):
    units = int(re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M).group(1))
    die = [int(value) for value in re.search(r'^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                             text, re.M).groups()]
    section = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END PINS', text, re.S | re.M)
    pins = {}
    for entry in section.group(2).split(';'):
        words = entry.replace('(', ' ').replace(')', ' ').split()
        if not words:
            continue
        if words[0] != '-':
            raise ValueError(f'DEF pin entry not understood: {entry.strip()[:60]}')
        name = words[1]
        pin = {'direction': None, 'use': None, 'shapes': set()}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == '+':
                index += 1
                continue
            if word in ('NET', 'SPECIAL'):
                index += 1 if word == 'SPECIAL' else 2
            elif word == 'DIRECTION':
                pin['direction'] = words[index + 1]
                index += 2
            elif word == 'USE':
                pin['use'] = words[index + 1]
                index += 2
            elif word == 'PORT':
                ports.append({'rects': []})
                index += 1
            elif word == 'LAYER':
                if not ports:
                    ports.append({'rects': []})
                ports[-1]['rects'].append((words[index + 1], *(int(value) for value in words[index + 2:index + 6])))
                index += 6
            elif word in ('PLACED', 'FIXED', 'COVER'):
                ports[-1]['origin'] = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                index += 4
            else:
                raise ValueError(f'DEF pin {name}: {word} not understood')
        for port in ports:
            if 'origin' not in port:
                raise ValueError(f'DEF pin {name} has a port without a location')
            x, y, orientation = port['origin']
            if orientation not in ORIENTATIONS:
                raise ValueError(f'DEF pin {name}: orientation {orientation} not understood')
            for layer, x1, y1, x2, y2 in port['rects']:
                corners = [ORIENTATIONS[orientation](px, py) for px, py in ((x1, y1), (x2, y2))]
                xs = sorted(x + cx for cx, cy in corners)
                ys = sorted(y + cy for cx, cy in corners)
                pin['shapes'].add((layer, xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise ValueError(f'the DEF declares {section.group(1)} pins and lists {len(pins)}')
    return [value / units for value in die], pins


def rounded(shapes):
    return {(layer, *(round(value, 3) for value in box)) for layer, *box in shapes}


def edge_of(shapes, die):
    x_low, y_low, x_high, y_high = die
    edges = set()
    for layer, x1, y1, x2, y2 in shapes:
        if x1 <= x_low + 1e-6:
            edges.add('W')
        if x2 >= x_high - 1e-6:
            edges.add('E')
        if y1 <= y_low + 1e-6:
            edges.add('S')
        if y2 >= y_high - 1e-6:
            edges.add('N')
    return edges


def check_lef(failures, lef_text, def_text, order_text, top, bits):
    part = 'LEF'
    size, lef = lef_pins(lef_text, top)
    die, placed = def_pins(def_text)
    if size is None or abs(size[0] - (die[2] - die[0])) > 1e-3 or abs(size[1] - (die[3] - die[1])) > 1e-3:
        failures.add(part, f'macro size {size} differs from the die {die}')
    for name in sorted(set(lef) | set(placed)):
        if name not in lef:
            failures.add(part, f'{name} is a pin of the DEF, not of the LEF')
            continue
        if name not in placed:
            failures.add(part, f'{name} is a pin of the LEF, not of the DEF')
            continue
        for key in ('direction', 'use'):
            if lef[name][key] != placed[name][key]:
                failures.add(part, f'{name}: {key} {lef[name][key]} in the LEF, {placed[name][key]} in the DEF')
        if rounded(lef[name]['shapes']) != rounded(placed[name]['shapes']):
            failures.add(part, f'{name}: shapes {sorted(rounded(lef[name]["shapes"]))[:2]} in the LEF, '
                               f'{sorted(rounded(placed[name]["shapes"]))[:2]} in the DEF')
    signal = {name for name, pin in lef.items() if pin['use'] not in ('POWER', 'GROUND')}
    if signal != set(bits):
        failures.add(part, f'signal pins differ from the netlist ports: {sorted(signal ^ set(bits))[:5]}')
    lines = [line for line in order_text.splitlines() if line and not line.startswith('#')]
    if not lines or lines[0] != 'pin,direction,edge,layer,x_um,y_um':
        failures.add(part, 'the pin order table has no header pin,direction,edge,layer,x_um,y_um')
        return
    ordered = set()
    for line in lines[1:]:
        fields = line.split(',')
        if len(fields) != 6:
            failures.add(part, f'pin order line not understood: {line}')
            continue
        name, direction, edge, layer, x, y = fields
        ordered.add(name)
        if name not in lef:
            failures.add(part, f'{name} is in the pin order table, not in the LEF')
            continue
        pin = lef[name]
        if pin['direction'].lower() != direction:
            failures.add(part, f'{name}: direction {pin["direction"]} in the LEF, {direction} in the pin order table')
        layers = {shape[0] for shape in pin['shapes']}
        if layers != {layer}:
            failures.add(part, f'{name}: layers {sorted(layers)} in the LEF, {layer} in the pin order table')
        edges = edge_of(pin['shapes'], [0.0, 0.0, *size] if size else die)
        if edges != {edge}:
            failures.add(part, f'{name}: on edge {sorted(edges)} in the LEF, {edge} in the pin order table')
        centres = {(round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3)) for _, x1, y1, x2, y2 in pin['shapes']}
        if (round(float(x), 3), round(float(y), 3)) not in centres:
            failures.add(part, f'{name}: centre {sorted(centres)[:1]} in the LEF, ({x}, {y}) in the pin order table')
    if ordered != signal:
        failures.add(part, f'the pin order table and the LEF list other pins: {sorted(ordered ^ signal)[:5]}')
    return len(lef)


# Liberty against the netlist ports

def liberty_groups(text):
    """Top-level groups of a Liberty file as (kind, name, body, children) trees."""
    tokens = re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);', text)
    stack = [('root', '', {}, [])]
    for token in tokens:
        if token.group(1):
            stack.append((token.group(1), token.group(2), {}, []))
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            group = stack.pop()
            if not stack:
                raise ValueError('a Liberty group closes twice')
            stack[-1][3].append(group)
    if len(stack) != 1:
        raise ValueError('a Liberty group does not close')
    return stack[0][3]


def check_liberty(failures, path, text, top, ports):
    part = f'Liberty {os.path.basename(path)}'
    libraries = liberty_groups(text)
    if len(libraries) != 1 or libraries[0][0] != 'library':
        failures.add(part, 'the file holds no single library')
        return 0
    kind, name, attributes, children = libraries[0]
    types = {child[1]: child[2] for child in children if child[0] == 'type'}
    cells = [child for child in children if child[0] == 'cell']
    if len(cells) != 1 or cells[0][1] != top:
        failures.add(part, f'the library holds the cells {[cell[1] for cell in cells]}, not {top} alone')
        return 0
    found = {}
    for child in cells[0][3]:
        if child[0] == 'pin':
            found[child[1]] = (child[2].get('direction'), None, None)
        elif child[0] == 'bus':
            bus_type = types.get(child[2].get('bus_type'))
            if bus_type is None:
                failures.add(part, f'bus {child[1]} has no type')
                continue
            left, right = int(bus_type['bit_from']), int(bus_type['bit_to'])
            found[child[1]] = (child[2].get('direction'), left, right)
            bits = {pin[1] for pin in child[3] if pin[0] == 'pin'}
            expected = {f'{child[1]}[{index}]' for index in range(min(left, right), max(left, right) + 1)}
            if bits != expected or int(bus_type['bit_width']) != len(expected):
                failures.add(part, f'bus {child[1]} holds {len(bits)} pins for the range [{left}:{right}]')
            for pin in child[3]:
                if pin[0] == 'pin' and pin[2].get('direction') != child[2].get('direction'):
                    failures.add(part, f'{pin[1]} is an {pin[2].get("direction")} in an {child[2].get("direction")} bus')
    for port, declared in ports.items():
        if port not in found:
            failures.add(part, f'{port} is a netlist port, not a pin or bus of the model')
        elif found[port] != declared:
            failures.add(part, f'{port} is {found[port]} in the model, {declared} in the netlist')
    for pin in found:
        if pin not in ports:
            failures.add(part, f'{pin} is a pin of the model, not a netlist port')
    return len(found)


# SPEF against the netlist

def spef_nets(text):
    header = {}
    for key in ('DESIGN', 'C_UNIT'):
        match = re.search(r'^\*' + key + r'\s+(.*)$', text, re.M)
        header[key] = match.group(1).strip().strip('"') if match else None
    names = {}
    section = re.search(r'^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET)', text, re.S | re.M)
    if section:
        for line in section.group(1).splitlines():
            if line.strip():
                key, value = line.split(None, 1)
                names[key] = value.strip()
    nets = set()
    for key in re.findall(r'^\*D_NET\s+(\S+)\s+\S+', text, re.M):
        name = names.get(key, key)
        nets.add(re.sub(r'\\(.)', r'\1', name))
    return header, nets


def check_spef(failures, paths, scales, netlist_nets, top, read):
    part = 'SPEF'
    digests = {}
    count = 0
    for corner, path in paths.items():
        text = read(path)
        header, nets = spef_nets(text)
        if header['DESIGN'] != top:
            failures.add(part, f'{os.path.basename(path)} is the design {header["DESIGN"]}, not {top}')
        if header['C_UNIT'] != f'{scales[corner]} PF':
            failures.add(part, f'{os.path.basename(path)} gives capacitance in {header["C_UNIT"]}, not {scales[corner]} PF')
        body = re.sub(r'^\*C_UNIT .*$', '', text, count=1, flags=re.M)
        digests[corner] = hashlib.md5(body.encode()).hexdigest()
        missing = sorted(name for name, count in netlist_nets.items() if count >= 2 and name not in nets)
        extra = sorted(nets - set(netlist_nets))
        if missing:
            failures.add(part, f'{len(missing)} nets of the netlist with two or more pins have no parasitics '
                               f'in {os.path.basename(path)}, {missing[:3]}')
        if extra:
            failures.add(part, f'{len(extra)} nets of {os.path.basename(path)} are not in the netlist, {extra[:3]}')
        count = len(nets)
    if len(set(digests.values())) != 1:
        failures.add(part, 'the corners differ in more than their capacitance unit')
    return count


# SDC of each mode against the constraints that sign-off reads

QUIET = {'current_design', 'set_units', 'set_propagated_clock'}


class Recorder:
    """Evaluates an SDC in a plain Tcl interpreter whose timing commands only record their arguments."""

    def __init__(self, bits, period):
        self.bits = bits
        self.period = period
        self.records = []
        self.clocks = {}
        self.tcl = tkinter.Tcl()
        for command in ('create_clock', 'set_clock_uncertainty', 'set_input_delay', 'set_output_delay',
                        'set_case_analysis', 'set_max_delay', 'set_min_delay', 'set_false_path',
                        'set_multicycle_path', 'set_timing_derate', 'set_driving_cell', 'set_load',
                        'set_input_transition', 'get_property', *QUIET):
            self.tcl.createcommand(command, self.handler(command))
        self.tcl.createcommand('get_ports', self.get_ports)
        self.tcl.createcommand('get_clocks', lambda *names: self.tcl.call('list', *[f'clock:{name}' for pattern in names
                                                                                  for name in self.match(pattern, self.clocks)]))
        self.tcl.createcommand('get_pins', lambda *names: self.tcl.call('list', *[f'pin:{name}' for name in names]))
        self.tcl.createcommand('all_inputs', lambda: self.tcl.call('list', *[f'port:{bit}' for bit, direction in bits.items() if direction == 'input']))
        self.tcl.createcommand('all_outputs', lambda: self.tcl.call('list', *[f'port:{bit}' for bit, direction in bits.items() if direction == 'output']))
        self.tcl.eval('rename source real_source')
        self.tcl.createcommand('source', self.source)
        self.tcl.createcommand('at_mean_arrival', lambda clock: self.tcl.call('list', '-clock', f'clock:{clock}', '-reference_pin', 'pin:reference'))

    def match(self, pattern, names):
        if pattern.startswith('-'):
            return []
        expression = re.compile('^' + ''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char)
                                              for char in pattern) + '$')
        found = [name for name in names if expression.match(name)]
        if not found:
            raise tkinter.TclError(f'{pattern} matches nothing')
        return found

    def get_ports(self, *patterns):
        names = []
        for pattern in patterns:
            if pattern == '-quiet':
                continue
            for item in self.tcl.splitlist(pattern):
                names.extend(f'port:{name}' for name in self.match(item, self.bits))
        return self.tcl.call('list', *names)

    def source(self, path):
        if os.path.abspath(path).startswith('/opt/signoff/'):
            return ''
        self.tcl.eval('info script {%s}' % path)
        return self.tcl.call('real_source', path)

    def objects(self, words, bare=None):
        found = []
        pending = list(words)
        while pending:
            word = pending.pop()
            if re.match(r'^(port|clock|pin):', word) and len(self.tcl.splitlist(word)) == 1:
                found.append(word)
                continue
            items = self.tcl.splitlist(word)
            if len(items) == 1 and items[0] == word and bare:
                found.append(bare + word)
                continue
            if len(items) == 1 and items[0] == word:
                raise tkinter.TclError(f'{word} is not a port, clock or pin')
            pending.extend(items)
        return tuple(sorted(found))

    def handler(self, command):
        def record(*args):
            if command in QUIET:
                return ''
            if command == 'get_property':
                objects, name = args
                clock = self.tcl.splitlist(objects)[0]
                if name != 'period' or not clock.startswith('clock:'):
                    raise tkinter.TclError(f'get_property {name} is not modelled')
                return self.clocks[clock[6:]]
            self.records.extend(normalize(command, [str(arg) for arg in args], self))
            if command == 'create_clock':
                name = args[list(args).index('-name') + 1]
                self.clocks[name] = args[list(args).index('-period') + 1]
            return ''
        return record

    def evaluate(self, path, environment):
        for key, value in environment.items():
            self.tcl.eval(f'set ::env({key}) {{{value}}}')
        self.tcl.eval('array unset ::env FLOW_SCAN_FREE')
        try:
            self.tcl.call('source', path)
        except tkinter.TclError as error:
            trace = ' / '.join(line.strip() for line in self.tcl.eval('set ::errorInfo').splitlines()[:3])
            raise tkinter.TclError(f'{os.path.basename(path)}: {error} {trace}') from None
        return sorted(self.records)


def number(text):
    return round(float(text), 3)


def normalize(command, args, recorder):
    flags = set()
    options = {}
    values = []
    index = 0
    takes_value = {'-name', '-period', '-waveform', '-clock', '-reference_pin', '-from', '-to', '-through',
                   '-lib_cell', '-pin', '-input_transition_rise', '-input_transition_fall', '-pin_load', '-setup_value'}
    while index < len(args):
        arg = args[index]
        if arg in takes_value:
            options.setdefault(arg, []).append(args[index + 1])
            index += 2
        elif re.fullmatch(r'-[a-z_]+', arg):
            flags.add(arg)
            index += 1
        else:
            values.append(arg)
            index += 1
    sides = [side for side in ('max', 'min') if f'-{side}' in flags] or ['max', 'min']
    records = []
    if command == 'create_clock':
        records.append(('clock', options['-name'][0], number(options['-period'][0]), recorder.objects(values)))
    elif command == 'set_clock_uncertainty':
        kinds = [kind for kind in ('setup', 'hold') if f'-{kind}' in flags] or ['setup', 'hold']
        value, *clocks = values
        for clock in recorder.objects(clocks, 'clock:'):
            for kind in kinds:
                records.append(('uncertainty', clock.replace('clock:', ''), kind, number(value)))
    elif command in ('set_input_delay', 'set_output_delay'):
        value, *ports = values
        for port in recorder.objects(ports):
            for side in sides:
                records.append((command, port, side, options['-clock'][0].replace('clock:', ''),
                                '-clock_fall' in flags, '-reference_pin' in options, number(value)))
    elif command == 'set_case_analysis':
        value, *ports = values
        for port in recorder.objects(ports):
            records.append(('case', port, value))
    elif command in ('set_max_delay', 'set_min_delay'):
        records.append((command, number(values[0]), recorder.objects(options.get('-from', [])),
                        recorder.objects(options.get('-to', [])), '-ignore_clock_latency' in flags))
    elif command == 'set_false_path':
        kinds = [kind for kind in ('setup', 'hold') if f'-{kind}' in flags] or ['setup', 'hold']
        for kind in kinds:
            records.append(('false_path', kind, recorder.objects(options.get('-from', [])),
                            recorder.objects(options.get('-to', []))))
    elif command == 'set_timing_derate':
        kinds = [kind for kind in ('cell_delay', 'net_delay', 'cell_check') if f'-{kind}' in flags] \
            or ['cell_delay', 'net_delay']
        sides = [side for side in ('early', 'late') if f'-{side}' in flags]
        for side in sides:
            for kind in kinds:
                records.append(('derate', side, kind, number(values[0]), recorder.objects(values[1:])))
    elif command == 'set_driving_cell':
        for port in recorder.objects(values):
            records.append(('drive', port, options['-lib_cell'][0], options.get('-pin', [''])[0].strip('{}')))
    elif command == 'set_load':
        value = options['-pin_load'][0] if '-pin_load' in options else values.pop(0)
        for port in recorder.objects(values):
            records.append(('load', port, number(value)))
    elif command == 'set_input_transition':
        value, *ports = values
        for port in recorder.objects(ports):
            records.append(('input_transition', port, number(value)))
    else:
        raise tkinter.TclError(f'{command} is not modelled')
    return records


def check_sdc(failures, mode, view_path, constraint_path, bits, period):
    part = f'SDC {mode}'
    environment = {'SAMPLE_PERIOD': period}
    written = Recorder(bits, period).evaluate(view_path, environment)
    source = Recorder(bits, period).evaluate(constraint_path, environment)
    written_set, source_set = set(written), set(source)
    if len(written_set) != len(written) or len(source_set) != len(source):
        failures.add(part, 'a constraint is given twice')
    for record in sorted(source_set - written_set)[:5]:
        failures.add(part, f'in the constraints, not in the view: {record}')
    for record in sorted(written_set - source_set)[:5]:
        failures.add(part, f'in the view, not in the constraints: {record}')
    if written_set != source_set:
        failures.add(part, f'{len(source_set - written_set)} constraints missing and {len(written_set - source_set)} added')
    return len(written)


def readback(arguments, texts=None):
    """Every part on the revision's files; texts replaces a file's content by its path, for the self-test."""
    def read(path):
        if texts and path in texts:
            return texts[path]
        return open(path).read()

    def staged(path):
        """The path of a file whose content is replaced, written where the timer's Tcl can source it."""
        if not texts or path not in texts:
            return path
        copy = os.path.join(tempfile.mkdtemp(prefix='views_readback_'), os.path.basename(path))
        with open(copy, 'w') as stream:
            stream.write(texts[path])
        return copy

    failures = Failures()
    counts = {}
    top = arguments.top
    netlist_text = read(arguments.netlist)
    ports = verilog_ports(netlist_text, top)
    bits = port_bits(ports)
    parts = {
        'LEF': lambda: check_lef(failures, read(arguments.lef), read(arguments.def_file),
                                 read(arguments.pin_order), top, bits),
        'Liberty': lambda: sum(check_liberty(failures, path, read(path), top, ports) for path in arguments.liberty),
        'SPEF': lambda: check_spef(failures, dict(arguments.spef), dict(arguments.scale),
                                   verilog_nets(netlist_text, ports), top, read),
        'SDC': lambda: sum(check_sdc(failures, mode, staged(view), constraint, bits, arguments.period)
                           for mode, view, constraint in arguments.sdc),
    }
    for name, part in parts.items():
        if arguments.only and name not in arguments.only:
            continue
        try:
            counts[name] = part()
        except (ValueError, KeyError, IndexError, AttributeError, tkinter.TclError) as error:
            failures.add(name, f"could not be read: {type(error).__name__} {error!r}")
    return failures, counts


def selftest(arguments):
    """Each part must pass on the views and fail on one planted fault."""
    failures, counts = readback(arguments)
    if failures.messages:
        for message in failures.messages:
            print(f'views-readback selftest: FAIL the good views fail: {message}')
        return 1
    lef = open(arguments.lef).read()
    liberty = arguments.liberty[0]
    spef = dict(arguments.spef)
    first_spef = next(iter(spef.values()))
    mode, view, constraint = arguments.sdc[0]
    spef_text = open(first_spef).read()
    dropped = re.search(r'^\*D_NET\s+\S+\s+\S+\s*$(.*?)^\*END\s*$', spef_text, re.S | re.M)
    faults = {
        'LEF': {arguments.lef: re.sub(r'(PIN ch_data\[0\].*?LAYER )Metal3', r'\1Metal4', lef, count=1, flags=re.S)},
        'Liberty': {liberty: re.sub(r'bit_from : \d+;', 'bit_from : 999;', open(liberty).read(), count=1)},
        'SPEF': {first_spef: spef_text[:dropped.start()] + spef_text[dropped.end():]},
        'SDC': {view: re.sub(r'^(set_input_delay )\S+', r'\g<1>1.2345', open(view).read(), count=1, flags=re.M)},
    }
    status = 0
    for part, texts in faults.items():
        path, text = next(iter(texts.items()))
        if text == open(path).read():
            print(f'views-readback selftest: FAIL the {part} fault changed nothing')
            status = 1
            continue
        arguments.only = [part]
        failures, counts = readback(arguments, texts)
        hits = [message for message in failures.messages if message.startswith(part)]
        if hits:
            print(f'views-readback selftest {part}: failed as expected: {hits[0]}')
        else:
            print(f'views-readback selftest: FAIL the {part} part passed a bad {os.path.basename(path)}')
            status = 1
    arguments.only = None
    print(f'views-readback selftest: {"PASS" if status == 0 else "FAIL"}, {len(faults)} bad inputs')
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--pin-order', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--spef', nargs=2, action='append', metavar=('CORNER', 'PATH'), required=True)
    parser.add_argument('--scale', nargs=2, action='append', metavar=('CORNER', 'SCALE'), required=True)
    parser.add_argument('--sdc', nargs=3, action='append', metavar=('MODE', 'VIEW', 'CONSTRAINTS'), required=True)
    parser.add_argument('--period', required=True)
    parser.add_argument('--only', nargs='*')
    parser.add_argument('--selftest', action='store_true')
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.lef, arguments.def_file, arguments.pin_order, *arguments.liberty,
                 *(path for _, path in arguments.spef), *(path for _, path, _ in arguments.sdc),
                 *(path for _, _, path in arguments.sdc)]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f'views-readback: FAIL {path} is missing or empty')
            return 1
    if arguments.selftest:
        return selftest(arguments)
    failures, counts = readback(arguments)
    for message in failures.messages:
        print(f'views-readback: FAIL {message}')
    summary = ', '.join(f'{name} {count}' for name, count in counts.items())
    verdict = 'FAIL' if failures.messages else 'PASS'
    print(f'views-readback: {verdict} {arguments.top}, items read back: {summary}, {len(failures.messages)} failures')
    return 1 if failures.messages else 0


if __name__ == '__main__':
    sys.exit(main())
