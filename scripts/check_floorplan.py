#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_LIMIT_PCT = 58.0
CHANNEL_GAP_LIMIT_UM = 12.0
CHAIN_LIMIT = 1000
PARTITION_CHAINS = 8
TOP_CHAIN_FIRST = 64
TOP_CHAINS = 32
PARTITION_COUNT = 8
SRAMS_PER_CHANNEL = 4
CLOCK_PIN_TOLERANCE_UM = 1.0

# the strip of port buffers under the partitions is planned at about 5 um
SOUTH_STRIP_LIMIT_UM = 10.0

# the rows around each macro are cut by this much for taps and the grid, so no cell may come closer
MACRO_KEEP_OUT_UM = 0.54

LEVELS = {
    'channel': {
        'design': 'rra_channel',
        'top_layer': 'M6',
        'clocks': ('cclk', 'rclk0', 'rclk1', 'ring_clk'),
        'targets': ('def read', 'utilization', 'routing layers', 'pin layers', 'pin sides', 'clock pins',
                    'keep-outs', 'scan chains', 'scan chain length', 'scan domains', 'scan chain ends',
                    'synchronizer stage order', 'scan coverage', 'reset synchronizers'),
    },
    'top': {
        'design': 'rra_top',
        'top_layer': 'M7',
        'clocks': ('cclk', 'ring_clk'),
        'targets': ('def read', 'routing layers', 'pin layers', 'pin sides', 'clock pins', 'partition placement',
                    'partition channels', 'SRAM orientation', 'keep-outs', 'scan chains', 'scan chain length',
                    'scan domains', 'scan chain ends', 'synchronizer stage order', 'scan coverage',
                    'reset synchronizers'),
    },
}

SEQUENTIAL = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)')
SCAN_FLOP = re.compile(r'^SDF')
PLAIN_FLOP = re.compile(r'^(DFF|ASYNC_DFF)')
LATCH = re.compile(r'^(DHL|DLL)')
CLOCK_GATE = re.compile(r'^ICG')


class CheckError(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


# lef

class Lef:
    def __init__(self):
        self.routing_layers = []
        self.sites = {}
        self.macros = {}

    def read(self, path):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f'cannot read LEF {path}: {error.strerror}')
        macro = None
        pin = None
        layer = None
        site = None
        in_obstruction = False
        for line in lines:
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            keyword = words[0]
            if macro is None and site is None and layer is None:
                if keyword == 'MACRO':
                    macro = {'name': words[1], 'class': '', 'size': None, 'pins': {}}
                    self.macros[words[1]] = macro
                elif keyword == 'SITE' and len(words) == 2:
                    site = words[1]
                elif keyword == 'LAYER' and len(words) == 2:
                    layer = words[1]
                continue
            if layer is not None:
                if keyword == 'TYPE' and words[1] == 'ROUTING':
                    self.routing_layers.append(layer)
                elif keyword == 'END' and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if site is not None:
                if keyword == 'SIZE':
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif keyword == 'END':
                    site = None
                continue
            if pin is not None:
                if keyword == 'DIRECTION':
                    pin['direction'] = words[1]
                elif keyword == 'USE':
                    pin['use'] = words[1]
                elif keyword == 'LAYER' and words[1] not in pin['layers']:
                    pin['layers'].append(words[1])
                elif keyword == 'END' and len(words) > 1 and words[1] == pin['name']:
                    pin = None
                continue
            if in_obstruction:
                if keyword == 'END' and len(words) == 1:
                    in_obstruction = False
                continue
            if keyword == 'CLASS':
                macro['class'] = ' '.join(word for word in words[1:] if word != ';')
            elif keyword == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif keyword == 'PIN':
                pin = {'name': words[1], 'direction': 'INPUT', 'use': 'SIGNAL', 'layers': []}
                macro['pins'][words[1]] = pin
            elif keyword == 'OBS':
                in_obstruction = True
            elif keyword == 'END' and len(words) > 1 and words[1] == macro['name']:
                macro = None

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise CheckError(f'layer {name} is no routing layer of the technology LEF')
        return self.routing_layers.index(name)


# def

class Def:
    SKIPPED = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TRACKS', 'GCELLGRID', 'TECHNOLOGY',
               'HISTORY', 'NAMESCASESENSITIVE'}
    SKIPPED_SECTIONS = {'VIAS', 'SPECIALNETS', 'PROPERTYDEFINITIONS', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS',
                        'FILLS', 'STYLES', 'PINPROPERTIES', 'SCANCHAINS', 'COMPONENTMASKSHIFT', 'SLOTS'}

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.sections = set()
        self.unparsed = []
        self._read()

    def _statements(self):
        with open(self.path) as handle:
            text = handle.read()
        tokens = []
        for line in text.splitlines():
            line = re.sub(r'(^|\s)#.*$', '', line)
            tokens.extend(line.replace(';', ' ; ').split())
        statement = []
        ending = False
        for token in tokens:
            if ending:
                yield ['END', token]
                ending = False
            elif token == ';':
                yield statement
                statement = []
            elif token == 'END' and not statement:
                ending = True
            else:
                statement.append(token)
        if statement:
            self.unparsed.append(' '.join(statement[:8]) + ' (no closing semicolon)')

    def _read(self):
        section = None
        for words in self._statements():
            if not words:
                continue
            try:
                section = self._statement(section, words)
            except (IndexError, ValueError):
                self.unparsed.append(' '.join(words[:10]))

    def _statement(self, section, words):
        keyword = words[0]
        if keyword == 'END' and len(words) >= 2:
            if words[1] == 'DESIGN':
                self.sections.add('END DESIGN')
            if section is not None and words[1] != section:
                self.unparsed.append(' '.join(words))
            return None
        if section in self.SKIPPED_SECTIONS:
            return section
        if section == 'COMPONENTS':
            self._component(words)
            return section
        if section == 'PINS':
            self._pin(words)
            return section
        if section == 'NETS':
            self._net(words)
            return section
        if section == 'BLOCKAGES':
            self._blockage(words)
            return section
        if section is not None:
            self.unparsed.append(' '.join(words[:10]))
            return section
        if keyword in ('COMPONENTS', 'PINS', 'NETS', 'BLOCKAGES') or keyword in self.SKIPPED_SECTIONS:
            self.sections.add(keyword)
            return keyword
        if keyword == 'DESIGN':
            self.design = words[1]
        elif keyword == 'UNITS':
            self.units = float(words[3])
        elif keyword == 'DIEAREA':
            points = self._points(words[1:])
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            self.die = points
            self.sections.add('DIEAREA')
        elif keyword == 'ROW':
            self.rows.append({'site': words[2], 'x': float(words[3]), 'y': float(words[4]),
                              'count_x': int(words[7]), 'count_y': int(words[9]),
                              'step_x': float(words[12]) if len(words) > 12 else 0.0})
            self.sections.add('ROW')
        elif keyword not in self.SKIPPED:
            self.unparsed.append(' '.join(words[:10]))
        return None

    @staticmethod
    def _points(words):
        numbers = [word for word in words if word not in ('(', ')')]
        points = []
        for index in range(0, len(numbers) - 1, 2):
            points.append((float(numbers[index]), float(numbers[index + 1])))
        return points

    def _component(self, words):
        if words[0] != '-':
            raise ValueError
        name = words[1].replace('\\', '')
        component = {'name': name, 'master': words[2], 'status': 'UNPLACED', 'x': None, 'y': None,
                     'orient': None, 'halo': None}
        index = 3
        while index < len(words):
            word = words[index]
            if word == '+' and words[index + 1] in ('PLACED', 'FIXED', 'COVER'):
                component['status'] = words[index + 1]
                component['x'] = float(words[index + 3])
                component['y'] = float(words[index + 4])
                component['orient'] = words[index + 6]
                index += 7
            elif word == '+' and words[index + 1] == 'HALO':
                offset = index + 2
                if words[offset] == 'SOFT':
                    offset += 1
                component['halo'] = tuple(float(value) for value in words[offset:offset + 4])
                index = offset + 4
            else:
                index += 1
        self.components[name] = component

    def _pin(self, words):
        if words[0] != '-':
            raise ValueError
        name = words[1].replace('\\', '')
        pin = {'name': name, 'net': None, 'direction': None, 'use': 'SIGNAL', 'special': False, 'ports': []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ''
            if word == '+' and following == 'NET':
                pin['net'] = words[index + 2].replace('\\', '')
                index += 3
            elif word == '+' and following == 'SPECIAL':
                pin['special'] = True
                index += 2
            elif word == '+' and following == 'DIRECTION':
                pin['direction'] = words[index + 2]
                index += 3
            elif word == '+' and following == 'USE':
                pin['use'] = words[index + 2]
                index += 3
            elif word == '+' and following == 'PORT':
                port = {'shapes': [], 'location': None, 'orient': 'N'}
                pin['ports'].append(port)
                index += 2
            elif word == '+' and following == 'LAYER':
                if port is None:
                    port = {'shapes': [], 'location': None, 'orient': 'N'}
                    pin['ports'].append(port)
                offset = index + 3
                while words[offset] == 'MASK' or words[offset] == 'SPACING' or words[offset] == 'DESIGNRULEWIDTH':
                    offset += 2
                box = self._points(words[offset:offset + 8])
                port['shapes'].append((words[index + 2], box[0], box[1]))
                index = offset + 8
            elif word == '+' and following in ('PLACED', 'FIXED', 'COVER'):
                if port is None:
                    port = {'shapes': [], 'location': None, 'orient': 'N'}
                    pin['ports'].append(port)
                port['location'] = (float(words[index + 3]), float(words[index + 4]))
                port['orient'] = words[index + 6]
                index += 7
            else:
                index += 1
        self.pins[name] = pin

    def _net(self, words):
        if words[0] != '-':
            raise ValueError
        name = words[1].replace('\\', '')
        connections = []
        index = 2
        while index < len(words) and words[index] != '+':
            if words[index] == '(':
                owner = words[index + 1].replace('\\', '')
                terminal = words[index + 2].replace('\\', '')
                connections.append((owner, terminal))
                index += 4
                while index < len(words) and words[index - 1] != ')':
                    index += 1
            else:
                raise ValueError
        self.nets[name] = connections

    def _blockage(self, words):
        if words[0] != '-':
            raise ValueError
        if words[1] != 'PLACEMENT':
            return
        soft = 'SOFT' in words or 'PARTIAL' in words
        for index, word in enumerate(words):
            if word == 'RECT':
                box = self._points(words[index + 1:index + 9])
                self.blockages.append({'box': (box[0][0], box[0][1], box[1][0], box[1][1]), 'soft': soft})

    def microns(self, value):
        return value / self.units

    def units_of(self, microns):
        return round(microns * self.units)


# geometry

def oriented_size(width, height, orient):
    return (height, width) if orient in ('E', 'W', 'FE', 'FW') else (width, height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_box(port):
    if not port['shapes'] or port['location'] is None:
        return None
    x, y = port['location']
    boxes = []
    for _, (x0, y0), (x1, y1) in port['shapes']:
        corners = [(x0, y0), (x1, y1)]
        turned = []
        for cx, cy in corners:
            turned.append(rotate(cx, cy, port['orient']))
        xs = [point[0] + x for point in turned]
        ys = [point[1] + y for point in turned]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def rotate(x, y, orient):
    return {
        'N': (x, y), 'S': (-x, -y), 'E': (y, -x), 'W': (-y, x),
        'FN': (-x, y), 'FS': (x, -y), 'FE': (y, x), 'FW': (-y, -x),
    }[orient]


def die_edges(points):
    """Edges of a rectilinear outline with their side, where edges off the bounding box belong to the notch."""
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if y0 == y1:
            if y0 == bottom:
                side = 'south'
            elif y0 == top:
                side = 'north'
            else:
                side = 'notch south'
            edges.append((side, 'horizontal', y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            if x0 == left:
                side = 'west'
            elif x0 == right:
                side = 'east'
            else:
                side = 'notch west'
            edges.append((side, 'vertical', x0, min(y0, y1), max(y0, y1)))
    return edges


def pin_side(box, edges):
    sides = []
    for side, direction, position, low, high in edges:
        if direction == 'horizontal':
            if (box[1] <= position <= box[3]) and low <= box[0] and box[2] <= high:
                sides.append(side)
        elif (box[0] <= position <= box[2]) and low <= box[1] and box[3] <= high:
            sides.append(side)
    return sides


# the design read back from the def

class Design:
    def __init__(self, level, def_data, lef, rtl_dir):
        self.level = level
        self.data = def_data
        self.lef = lef
        self.clocks = LEVELS[level]['clocks']
        self.terminals = {}
        for net, connections in def_data.nets.items():
            for owner, terminal in connections:
                self.terminals[(owner, terminal)] = net
        self._clock_memo = {}
        self._load_synchronizer_names(rtl_dir)

    def master(self, component_name):
        component = self.data.components.get(component_name)
        if component is None:
            raise CheckError(f'net names instance {component_name}, which COMPONENTS lacks')
        macro = self.lef.macros.get(component['master'])
        if macro is None:
            raise CheckError(f'no LEF has master {component["master"]} of {component_name}')
        return macro

    def direction(self, owner, terminal):
        if owner == 'PIN':
            pin = self.data.pins.get(terminal)
            return (pin or {}).get('direction') or 'INPUT'
        macro = self.master(owner)
        if terminal not in macro['pins']:
            raise CheckError(f'master {macro["name"]} of {owner} has no pin {terminal}')
        return macro['pins'][terminal]['direction']

    def drivers(self, net):
        found = []
        for owner, terminal in self.data.nets.get(net, []):
            direction = self.direction(owner, terminal)
            if owner == 'PIN' and direction == 'INPUT':
                found.append((owner, terminal))
            elif owner != 'PIN' and direction in ('OUTPUT', 'INOUT'):
                found.append((owner, terminal))
        return found

    def is_repeater(self, component_name):
        macro = self.master(component_name)
        if SEQUENTIAL.match(macro['name']) or macro['class'].startswith('BLOCK'):
            return False
        inputs = [pin for pin in macro['pins'].values() if pin['direction'] == 'INPUT' and pin['use'] == 'SIGNAL']
        outputs = [pin for pin in macro['pins'].values() if pin['direction'] == 'OUTPUT']
        return len(inputs) == 1 and len(outputs) == 1

    def output_net(self, component_name):
        macro = self.master(component_name)
        for pin in macro['pins'].values():
            if pin['direction'] == 'OUTPUT':
                net = self.terminals.get((component_name, pin['name']))
                if net is not None:
                    return net
        return None

    def input_pins(self, component_name):
        macro = self.master(component_name)
        return [pin['name'] for pin in macro['pins'].values()
                if pin['direction'] == 'INPUT' and pin['use'] in ('SIGNAL', 'CLOCK')]

    # clocks

    def clock_ports(self, net, depth=0):
        """Design ports that reach a net through combinational cells and clock gates."""
        if net in self._clock_memo:
            return self._clock_memo[net]
        if depth > 64:
            return set()
        self._clock_memo[net] = set()
        found = set()
        for owner, terminal in self.drivers(net):
            if owner == 'PIN':
                found.add(terminal)
                continue
            master = self.master(owner)['name']
            if CLOCK_GATE.match(master):
                inputs = ['CLK']
            elif SEQUENTIAL.match(master) or self.master(owner)['class'].startswith('BLOCK'):
                continue
            else:
                inputs = self.input_pins(owner)
            for pin in inputs:
                source = self.terminals.get((owner, pin))
                if source is not None:
                    found |= self.clock_ports(source, depth + 1)
        self._clock_memo[net] = found
        return found

    def domain(self, component_name):
        net = self.terminals.get((component_name, 'CLK'))
        if net is None:
            return None
        reached = self.clock_ports(net) & set(self.clocks)
        return reached.pop() if len(reached) == 1 else None

    # scan chains

    def scan_sinks(self, net, seen=None):
        """Scan inputs, lockup latch inputs and scan output ports reached from a net through repeaters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        sinks = []
        for owner, terminal in self.data.nets.get(net, []):
            if owner == 'PIN':
                if re.fullmatch(r'scan_out\[\d+\]', terminal):
                    sinks.append(('PIN', terminal))
                continue
            master = self.master(owner)
            if SCAN_FLOP.match(master['name']) and terminal == 'SI':
                sinks.append((owner, terminal))
            elif LATCH.match(master['name']) and terminal == 'D':
                sinks.append((owner, terminal))
            elif master['class'].startswith('BLOCK') and re.fullmatch(r'scan_in\[\d+\]', terminal):
                sinks.append((owner, terminal))
            elif self.direction(owner, terminal) == 'INPUT' and self.is_repeater(owner):
                output = self.output_net(owner)
                if output is not None:
                    sinks.extend(self.scan_sinks(output, seen))
        return sinks

    def trace_chain(self, scan_in):
        """Elements of the chain from a scan input port, and the scan output port that it ends at."""
        net = self.data.pins.get(scan_in, {}).get('net')
        if net is None:
            raise CheckError(f'{scan_in} has no net')
        elements = []
        visited = set()
        while True:
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                names = ', '.join(f'{owner}/{terminal}' for owner, terminal in sinks[:4]) or 'nothing'
                where = elements[-1] if elements else scan_in
                raise CheckError(f'chain from {scan_in} forks or stops after {where}: reaches {names}')
            owner, terminal = sinks[0]
            if owner == 'PIN':
                return elements, terminal
            if owner in visited:
                raise CheckError(f'chain from {scan_in} loops at {owner}')
            visited.add(owner)
            if self.master(owner)['class'].startswith('BLOCK'):
                return elements, f'{owner}/{terminal}'
            elements.append(owner)
            net = self.output_net(owner)
            if net is None:
                raise CheckError(f'chain from {scan_in} stops at {owner}, whose output is open')

    def _load_synchronizer_names(self, rtl_dir):
        self.sync_instances = set()
        self.reset_sync_instances = set()
        sources = sorted(glob.glob(os.path.join(rtl_dir, '*.sv')))
        if not sources:
            raise CheckError(f'no RTL in {rtl_dir} to name the synchronizers')
        pattern = re.compile(r'^\s*(rra_sync|rra_reset_sync)\s*(?:#\s*\(.*?\))?\s*(\w+)\s*\(', re.M | re.S)
        for source in sources:
            with open(source) as handle:
                for module, instance in pattern.findall(handle.read()):
                    if module == 'rra_sync':
                        self.sync_instances.add(instance)
                    else:
                        self.reset_sync_instances.add(instance)
        both = self.sync_instances & self.reset_sync_instances
        if both:
            raise CheckError(f'instance names used for both synchronizer kinds: {", ".join(sorted(both))}')

    @staticmethod
    def register(component_name):
        """Owner instance, register and bit of a flattened register name."""
        match = re.match(r'^(?:(.*)\.)?([A-Za-z_]\w*)(\[\d+\])?(\$.*)?$', component_name)
        if not match:
            return None, None, None
        owner, register, bit = match.group(1) or '', match.group(2), match.group(3) or ''
        return owner.split('.')[-1] if owner else '', register, (owner, bit)

    def sync_stage(self, component_name):
        instance, register, key = self.register(component_name)
        if instance in self.sync_instances and register in ('stage1', 'stage2'):
            return register, key
        return None, None

    def is_reset_sync_stage(self, component_name):
        instance, register, _ = self.register(component_name)
        return instance in self.reset_sync_instances and register in ('stage1', 'stage2')


# checks

class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def add(self, level, target, ok, figure):
        self.lines.append(f'{"PASS" if ok else "FAIL"}  {level} {target}: {figure}')
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def settings_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            files.extend(sorted(glob.glob(os.path.join(path, '*.tcl'))))
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise CheckError(f'settings {path} are missing')
    if not files:
        raise CheckError(f'no flow script in {", ".join(paths)}')
    return files


def check_routing_layers(level, lef, settings):
    limit = LEVELS[level]['top_layer']
    found = []
    for path in settings_files(settings):
        with open(path) as handle:
            text = handle.read().replace('\\\n', ' ')
        for line in text.splitlines():
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] == 'set_routing_layers':
                for option in ('-signal', '-clock'):
                    if option in words:
                        value = words[words.index(option) + 1]
                        if not re.fullmatch(r'\w+-\w+', value):
                            raise CheckError(f'{path}: cannot read {option} {value}')
                        found.append((path, option[1:], *value.split('-')))
            if '-top_routing_layer' in words:
                found.append((path, f'{words[0]} top', None, words[words.index('-top_routing_layer') + 1]))
            if '-bottom_routing_layer' in words:
                found.append((path, f'{words[0]} bottom', words[words.index('-bottom_routing_layer') + 1], None))
    if not found:
        raise CheckError(f'no routing-layer setting in {", ".join(settings)}')
    top = lef.layer_index(limit)
    bad = []
    labels = set()
    for path, kind, low, high in found:
        low_index = lef.layer_index(low) if low else 0
        high_index = lef.layer_index(high) if high else top
        labels.add(f'{kind} {low or ""}-{high or ""}')
        if high_index > top or low_index > high_index:
            bad.append(f'{kind} {low or ""}-{high or ""} in {path}')
    if bad:
        return False, f'{"; ".join(bad)} (top layer {limit})'
    return True, f'{", ".join(sorted(labels))} (top layer {limit})'


def check_pin_layers(level, design):
    limit = LEVELS[level]['top_layer']
    top = design.lef.layer_index(limit)
    highest = 0
    bad = []
    for pin in design.data.pins.values():
        if pin['special'] or pin['use'] in ('POWER', 'GROUND'):
            continue
        for port in pin['ports']:
            for layer, _, _ in port['shapes']:
                index = design.lef.layer_index(layer)
                highest = max(highest, index)
                if index > top:
                    bad.append(f'{pin["name"]} on {layer}')
    signal_pins = [pin for pin in design.data.pins.values() if not pin['special'] and pin['use'] not in ('POWER', 'GROUND')]
    if not signal_pins:
        raise CheckError('no signal pin in PINS')
    if bad:
        return False, f'{len(bad)} pins above {limit}: {", ".join(bad[:5])}'
    return True, f'{len(signal_pins)} signal pins, highest on {design.lef.routing_layers[highest]} (top layer {limit})'


def channel_rule(name, width):
    """Side and x range allowed for a partition pin."""
    half = width / 2
    if re.match(r'phy_l0_|rclk0$', name):
        return 'south', (0, half), 'the west half (lane 0)'
    if re.match(r'phy_l1_|rclk1$', name):
        return 'south', (half, width), 'the east half (lane 1)'
    if re.match(r'phy_rst_n$|scan_(in|out)\[\d+\]$', name):
        return 'south', None, ''
    if re.match(r'burst_|sched_tag|cclk$|cclk_rst_n$|tclk$|scan_mode$|scan_en$', name):
        return 'north', None, ''
    if re.match(r'ring_clk$|ring_rst_n$|ring_in_', name):
        return 'west', None, ''
    if re.match(r'ring_out_', name):
        return 'east', None, ''
    return None, None, ''


def top_rule(name, partitions, groups):
    match = re.match(r'(?:phy_ch|rclk_ch|phy_rst_ch)(\d)', name)
    scan = re.match(r'scan_(?:in|out)\[(\d+)\]$', name)
    if match or (scan and int(scan.group(1)) < TOP_CHAIN_FIRST):
        channel = int(match.group(1)) if match else int(scan.group(1)) // PARTITION_CHAINS
        span = partitions.get(channel)
        if span is None:
            raise CheckError(f'partition u_ch{channel} is not placed, so {name} has no place')
        return 'south', span, f'the span of u_ch{channel}'
    if scan:
        return 'west', None, ''
    match = re.match(r'l2_ch(\d)_', name)
    if match:
        channel = int(match.group(1))
        if channel == 0:
            return 'west', None, ''
        span = groups.get(channel)
        if span is None:
            raise CheckError(f'the SRAMs of channel {channel} are not placed, so {name} has no place')
        return 'north', span, f'the span of group {channel}'
    if re.match(r'sched_ch\d_tag', name):
        return 'notch south', None, ''
    if re.match(r'sched_reissue_', name):
        return 'notch west', None, ''
    if name in ('cclk', 'tclk'):
        return 'north', None, ''
    if re.match(r'ring_|scan_mode$|scan_en$|cclk_rst_n$', name):
        return 'west', None, ''
    return None, None, ''


def die_box(design):
    if not design.data.die:
        raise CheckError('no DIEAREA')
    xs = [point[0] for point in design.data.die]
    ys = [point[1] for point in design.data.die]
    return min(xs), min(ys), max(xs), max(ys)


def partition_spans(design):
    spans = {}
    for component in design.data.components.values():
        match = re.fullmatch(r'u_ch(\d)', component['name'])
        if match and component['x'] is not None:
            width, _ = design.lef.macros[component['master']]['size']
            spans[int(match.group(1))] = (component['x'], component['x'] + design.data.units_of(width))
    return spans


def group_spans(design):
    spans = {}
    for component in design.data.components.values():
        match = re.match(r'u_buffer_ch(\d)\.u_sram\d\.u_macro$', component['name'])
        if match and component['x'] is not None:
            width, height = design.lef.macros[component['master']]['size']
            width, _ = oriented_size(width, height, component['orient'])
            low, high = spans.get(int(match.group(1)), (float('inf'), float('-inf')))
            spans[int(match.group(1))] = (min(low, component['x']), max(high, component['x'] + design.data.units_of(width)))
    return spans


def check_pin_sides(level, design):
    edges = die_edges(design.data.die)
    box = die_box(design)
    if level == 'top':
        partitions = partition_spans(design)
        groups = group_spans(design)
    bad = []
    count = 0
    for pin in sorted(design.data.pins.values(), key=lambda item: natural_key(item['name'])):
        if pin['special'] or pin['use'] in ('POWER', 'GROUND'):
            continue
        count += 1
        name = pin['name']
        if level == 'channel':
            side, span, label = channel_rule(name, box[2] - box[0])
        else:
            side, span, label = top_rule(name, partitions, groups)
        if side is None:
            bad.append(f'{name} has no side in the plan')
            continue
        boxes = [pin_box(port) for port in pin['ports']]
        if not boxes or None in boxes:
            bad.append(f'{name} is not placed')
            continue
        for shape in boxes:
            sides = pin_side(shape, edges)
            if side not in sides:
                bad.append(f'{name} on {"/".join(sides) or "no edge"}, planned {side}')
            elif span is not None and not (span[0] <= shape[0] and shape[2] <= span[1]):
                bad.append(f'{name} at x {design.data.microns((shape[0] + shape[2]) / 2):.2f} um, outside {label}')
    if count == 0:
        raise CheckError('no signal pin in PINS')
    if bad:
        return False, f'{len(bad)} of {count} pins off their side: {"; ".join(bad[:4])}'
    return True, f'{count} pins on their planned sides'


def pin_centre_x(design, name):
    pin = design.data.pins.get(name)
    if pin is None or not pin['ports'] or pin_box(pin['ports'][0]) is None:
        raise CheckError(f'{name} has no placed pin')
    shape = pin_box(pin['ports'][0])
    return design.data.microns((shape[0] + shape[2]) / 2)


def check_clock_pins(level, design):
    box = die_box(design)
    left = design.data.microns(box[0])
    width = design.data.microns(box[2] - box[0])
    figures = []
    bad = []
    if level == 'channel':
        wanted = {'rclk0': left + width / 4, 'rclk1': left + 3 * width / 4, 'cclk': left + width / 2}
        for name, target in wanted.items():
            x = pin_centre_x(design, name)
            figures.append(f'{name} {x - target:+.2f} um')
            if abs(x - target) > CLOCK_PIN_TOLERANCE_UM:
                bad.append(name)
        figure = f'{", ".join(figures)} from the middle of its stretch (within {CLOCK_PIN_TOLERANCE_UM} um)'
    else:
        x = pin_centre_x(design, 'cclk')
        low, high = left + width / 3, left + 2 * width / 3
        if not low <= x <= high:
            bad.append('cclk')
        figure = f'cclk at x {x:.1f} um (middle third of the die, {low:.1f} to {high:.1f} um)'
    return not bad, figure


def check_utilization(design):
    if not design.data.rows:
        raise CheckError('no ROW')
    core = 0.0
    for row in design.data.rows:
        site = design.lef.sites.get(row['site'])
        if site is None:
            raise CheckError(f'no LEF has site {row["site"]}')
        core += row['count_x'] * row['count_y'] * site[0] * site[1]
    used = 0.0
    for component in design.data.components.values():
        macro = design.lef.macros.get(component['master'])
        if macro is None:
            raise CheckError(f'no LEF has master {component["master"]}')
        if macro['class'] == 'CORE SPACER':
            continue
        used += macro['size'][0] * macro['size'][1]
    share = 100.0 * used / core
    return share <= UTILIZATION_LIMIT_PCT, f'{share:.1f}% ({used:.0f} of {core:.0f} um2 of rows, limit {UTILIZATION_LIMIT_PCT:.0f}%)'


def component_box(design, component, margin=0.0):
    width, height = design.lef.macros[component['master']]['size']
    width, height = oriented_size(width, height, component['orient'])
    width, height, margin = (design.data.units_of(value) for value in (width, height, margin))
    return (component['x'] - margin, component['y'] - margin,
            component['x'] + width + margin, component['y'] + height + margin)


def check_keep_outs(design):
    zones = []
    macros = 0
    for component in design.data.components.values():
        macro = design.lef.macros.get(component['master'])
        if macro is None:
            raise CheckError(f'no LEF has master {component["master"]}')
        if not macro['class'].startswith('BLOCK'):
            continue
        macros += 1
        if component['x'] is None:
            raise CheckError(f'macro {component["name"]} is not placed')
        if component['halo'] is not None:
            left, bottom, right, top = component['halo']
            box = component_box(design, component)
            zone = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        else:
            zone = component_box(design, component, MACRO_KEEP_OUT_UM)
        zones.append((component['name'], zone))
    for blockage in design.data.blockages:
        if not blockage['soft']:
            zones.append(('placement blockage', blockage['box']))
    intruders = []
    for component in design.data.components.values():
        macro = design.lef.macros[component['master']]
        if macro['class'].startswith('BLOCK') or component['x'] is None:
            continue
        box = component_box(design, component)
        for name, zone in zones:
            if overlap(box, zone):
                intruders.append(f'{component["name"]} in {name}')
                break
    figure = (f'{macros} macros with a {MACRO_KEEP_OUT_UM} um keep-out unless the DEF gives a halo, '
              f'{len(design.data.blockages)} placement blockages, {len(intruders)} cells inside')
    if intruders:
        return False, f'{figure}: {", ".join(intruders[:4])}'
    return True, figure


def check_partition_placement(design):
    found = {}
    for component in design.data.components.values():
        if design.lef.macros.get(component['master'], {}).get('name') == 'rra_channel':
            match = re.fullmatch(r'u_ch(\d)', component['name'])
            if not match:
                raise CheckError(f'partition {component["name"]} has no channel number')
            found[int(match.group(1))] = component
    if len(found) != PARTITION_COUNT:
        return False, f'{len(found)} partitions placed, planned {PARTITION_COUNT}'
    bad = [f'u_ch{channel} {component["orient"]}' for channel, component in sorted(found.items())
           if component['orient'] != 'N']
    order = [found[channel]['x'] for channel in sorted(found)]
    if order != sorted(order):
        bad.append('not in channel order from west to east')
    heights = {found[channel]['y'] for channel in found}
    if len(heights) != 1:
        bad.append('not in one row')
    strip = design.data.microns(min(heights) - die_box(design)[1])
    if strip > SOUTH_STRIP_LIMIT_UM:
        bad.append(f'{strip:.2f} um above the south edge')
    if bad:
        return False, '; '.join(bad)
    return True, f'{PARTITION_COUNT} partitions R0 in channel order, {strip:.2f} um above the south edge (limit {SOUTH_STRIP_LIMIT_UM:.0f} um)'


def check_partition_channels(design):
    spans = partition_spans(design)
    if len(spans) != PARTITION_COUNT:
        return False, f'{len(spans)} partitions placed, planned {PARTITION_COUNT}'
    ordered = sorted(spans.values())
    gaps = [design.data.microns(ordered[index + 1][0] - ordered[index][1]) for index in range(len(ordered) - 1)]
    ok = all(0 <= gap <= CHANNEL_GAP_LIMIT_UM for gap in gaps)
    return ok, f'{min(gaps):.2f} to {max(gaps):.2f} um (limit {CHANNEL_GAP_LIMIT_UM:.0f} um)'


def check_sram_orientation(design):
    srams = [component for component in design.data.components.values()
             if design.lef.macros.get(component['master'], {}).get('name') == 'fakeregfile_64x64']
    expected = PARTITION_COUNT * SRAMS_PER_CHANNEL
    bad = [f'{component["name"]} {component["orient"]}' for component in srams if component['orient'] not in ('N', 'FN')]
    if len(srams) != expected:
        bad.append(f'{len(srams)} SRAMs placed, planned {expected}')
    if bad:
        return False, '; '.join(bad[:4])
    return True, f'{len(srams)} SRAMs, {sum(component["orient"] == "FN" for component in srams)} MY and the rest R0'


class ScanResult:
    def __init__(self):
        self.chains = {}
        self.errors = []


def trace_scan(level, design):
    result = ScanResult()
    if level == 'channel':
        indexes = range(PARTITION_CHAINS)
    else:
        indexes = range(TOP_CHAIN_FIRST, TOP_CHAIN_FIRST + TOP_CHAINS)
    for index in indexes:
        port = f'scan_in[{index}]'
        if port not in design.data.pins:
            result.errors.append(f'{port} is missing')
            continue
        try:
            elements, end = design.trace_chain(port)
        except CheckError as error:
            result.errors.append(str(error))
            continue
        if end != f'scan_out[{index}]':
            result.errors.append(f'{port} ends at {end}')
            continue
        result.chains[index] = elements
    if level == 'top':
        for channel in range(PARTITION_COUNT):
            for chain in range(PARTITION_CHAINS):
                index = channel * PARTITION_CHAINS + chain
                try:
                    _, end = design.trace_chain(f'scan_in[{index}]')
                except CheckError as error:
                    result.errors.append(str(error))
                    continue
                if end != f'u_ch{channel}/scan_in[{chain}]':
                    result.errors.append(f'scan_in[{index}] reaches {end}')
                sinks = design.scan_sinks(design.terminals.get((f'u_ch{channel}', f'scan_out[{chain}]'), ''))
                if sinks != [('PIN', f'scan_out[{index}]')]:
                    result.errors.append(f'u_ch{channel}/scan_out[{chain}] reaches {sinks[:2] or "nothing"}')
    return result


def flops_of(design, elements):
    return [name for name in elements if not LATCH.match(design.data.components[name]['master'])]


def check_scan_chains(level, scan):
    expected = PARTITION_CHAINS if level == 'channel' else TOP_CHAINS
    figure = f'{len(scan.chains)} of {expected} chains traced from scan_in to scan_out'
    if level == 'top':
        figure += ', and the 64 partition chains port to partition'
    if scan.errors:
        return False, f'{figure}: {"; ".join(scan.errors[:3])}'
    return len(scan.chains) == expected, figure


def check_chain_length(design, scan):
    if not scan.chains:
        raise CheckError('no chain traced')
    lengths = {index: len(flops_of(design, elements)) for index, elements in scan.chains.items()}
    longest = max(lengths, key=lengths.get)
    ok = lengths[longest] <= CHAIN_LIMIT and not scan.errors
    figure = f'longest chain {longest} with {lengths[longest]} flops, shortest {min(lengths.values())} (limit {CHAIN_LIMIT})'
    if scan.errors:
        figure += ', not every chain traced'
    return ok, figure


def check_scan_domains(design, scan):
    if not scan.chains:
        raise CheckError('no chain traced')
    changes = 0
    latches = 0
    bad = []
    for index, elements in sorted(scan.chains.items()):
        previous = None
        latch = None
        for name in elements:
            master = design.data.components[name]['master']
            if LATCH.match(master):
                latch = name
                latches += 1
                continue
            domain = design.domain(name)
            if domain is None:
                bad.append(f'{name} has no single clock entry')
                continue
            if previous is not None and domain != previous[1]:
                changes += 1
                if latch is None:
                    bad.append(f'chain {index} passes {previous[1]} to {domain} at {name} without a lockup latch')
                elif design.domain(latch) != previous[1]:
                    bad.append(f'lockup latch {latch} is not clocked by {previous[1]}')
            previous = (name, domain)
            latch = None
    figure = f'{changes} changes of clock, {latches} lockup latches'
    if bad or scan.errors:
        return False, f'{figure}: {"; ".join(bad[:3]) or "not every chain traced"}'
    return True, figure


def check_chain_ends(design, scan):
    if not scan.chains:
        raise CheckError('no chain traced')
    bad = []
    for index, elements in sorted(scan.chains.items()):
        flops = flops_of(design, elements)
        if not flops:
            bad.append(f'chain {index} is empty')
        elif design.sync_stage(flops[-1])[0] == 'stage1':
            bad.append(f'chain {index} ends on {flops[-1]}')
    if bad or scan.errors:
        return False, '; '.join(bad[:3]) or 'not every chain traced'
    return True, f'{len(scan.chains)} chains end on no first synchronizer stage'


def check_stage_order(design, scan):
    if not scan.chains:
        raise CheckError('no chain traced')
    first_stages = 0
    bad = []
    for elements in scan.chains.values():
        flops = flops_of(design, elements)
        for position, name in enumerate(flops):
            stage, key = design.sync_stage(name)
            if stage != 'stage1':
                continue
            first_stages += 1
            following = flops[position + 1] if position + 1 < len(flops) else None
            if following is None or design.sync_stage(following) != ('stage2', key):
                bad.append(f'{name} is followed by {following}')
    if first_stages == 0:
        return False, 'no first synchronizer stage on any chain'
    figure = f'{first_stages - len(bad)} of {first_stages} first stages followed by their second stage'
    if bad or scan.errors:
        return False, f'{figure}: {"; ".join(bad[:2]) or "not every chain traced"}'
    return True, figure


def check_scan_coverage(design, scan):
    on_chain = {}
    for index, elements in scan.chains.items():
        for name in flops_of(design, elements):
            on_chain.setdefault(name, []).append(index)
    bad = []
    flops = 0
    for component in design.data.components.values():
        master = component['master']
        if not (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)) or design.is_reset_sync_stage(component['name']):
            continue
        flops += 1
        if not SCAN_FLOP.match(master):
            bad.append(f'{component["name"]} is no scan flop')
        elif len(on_chain.get(component['name'], [])) != 1:
            bad.append(f'{component["name"]} is on {len(on_chain.get(component["name"], []))} chains')
        else:
            enable = design.terminals.get((component['name'], 'SE'))
            while enable is not None:
                drivers = design.drivers(enable)
                if len(drivers) == 1 and drivers[0][0] != 'PIN' and design.is_repeater(drivers[0][0]):
                    enable = design.terminals.get((drivers[0][0], design.input_pins(drivers[0][0])[0]))
                    continue
                break
            if enable is None or design.drivers(enable) != [('PIN', 'scan_en')]:
                bad.append(f'{component["name"]} has SE off scan_en')
    figure = f'{flops - len(bad)} of {flops} flops scanned, on one chain each, shifted by scan_en'
    if flops == 0:
        return False, 'no flop found'
    if bad or scan.errors:
        return False, f'{figure}: {"; ".join(bad[:3]) or "not every chain traced"}'
    return True, figure


def check_reset_synchronizers(design, scan):
    on_chain = {name for elements in scan.chains.values() for name in elements}
    stages = [component for component in design.data.components.values()
              if design.is_reset_sync_stage(component['name'])
              and SEQUENTIAL.match(component['master'])]
    if not stages:
        return False, 'no reset synchronizer stage found in the DEF'
    bad = [component['name'] for component in stages
           if SCAN_FLOP.match(component['master']) or component['name'] in on_chain]
    figure = f'{len(stages) - len(bad)} of {len(stages)} reset synchronizer stages unscanned'
    if bad:
        return False, f'{figure}: {", ".join(bad[:3])}'
    return True, figure


def run_level(level, def_file, settings, lef_files, rtl_dir, report):
    targets = LEVELS[level]['targets']
    results = {}

    def fail_all(reason):
        for target in targets:
            if target not in results:
                results[target] = (False, reason)

    lef = Lef()
    design = None
    try:
        for path in lef_files:
            lef.read(path)
        if not lef.routing_layers:
            raise CheckError('no technology LEF among the LEF files')
    except CheckError as error:
        fail_all(str(error))

    if not results:
        if not os.path.isfile(def_file):
            fail_all(f'not placed yet: {def_file} is missing')
        else:
            data = Def(def_file)
            problems = []
            for section in ('DIEAREA', 'ROW', 'COMPONENTS', 'PINS', 'NETS', 'END DESIGN'):
                if section not in data.sections:
                    problems.append(f'no {section} section')
            if data.units is None:
                problems.append('no UNITS')
            if data.design != LEVELS[level]['design']:
                problems.append(f'design {data.design}, expected {LEVELS[level]["design"]}')
            problems.extend(f'unparsed: {line}' for line in data.unparsed[:3])
            if problems:
                fail_all(f'{def_file}: {"; ".join(problems)}')
            else:
                results['def read'] = (True, f'{len(data.components)} instances, {len(data.pins)} pins, '
                                             f'{len(data.nets)} nets from {def_file}')
                try:
                    design = Design(level, data, lef, rtl_dir)
                except CheckError as error:
                    fail_all(str(error))

    checks = {
        'utilization': lambda: check_utilization(design),
        'routing layers': lambda: check_routing_layers(level, lef, settings),
        'pin layers': lambda: check_pin_layers(level, design),
        'pin sides': lambda: check_pin_sides(level, design),
        'clock pins': lambda: check_clock_pins(level, design),
        'partition placement': lambda: check_partition_placement(design),
        'partition channels': lambda: check_partition_channels(design),
        'SRAM orientation': lambda: check_sram_orientation(design),
        'keep-outs': lambda: check_keep_outs(design),
    }
    scan = None
    scan_checks = {
        'scan chains': lambda: check_scan_chains(level, scan),
        'scan chain length': lambda: check_chain_length(design, scan),
        'scan domains': lambda: check_scan_domains(design, scan),
        'scan chain ends': lambda: check_chain_ends(design, scan),
        'synchronizer stage order': lambda: check_stage_order(design, scan),
        'scan coverage': lambda: check_scan_coverage(design, scan),
        'reset synchronizers': lambda: check_reset_synchronizers(design, scan),
    }
    if 'routing layers' not in results and lef.routing_layers:
        try:
            results['routing layers'] = check_routing_layers(level, lef, settings)
        except CheckError as error:
            results['routing layers'] = (False, str(error))
    if design is not None:
        try:
            scan = trace_scan(level, design)
        except CheckError as error:
            for target in scan_checks:
                results.setdefault(target, (False, str(error)))
        for target in targets:
            if target in results:
                continue
            check = checks.get(target) or scan_checks.get(target)
            try:
                results[target] = check()
            except CheckError as error:
                results[target] = (False, str(error))
    for target in targets:
        ok, figure = results[target]
        report.add(level, target, ok, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', nargs='+', required=True, choices=sorted(LEVELS))
    parser.add_argument('--channel-def', default='build/channel/placed.def')
    parser.add_argument('--top-def', default='build/top/placed.def')
    parser.add_argument('--channel-settings', action='append', help='flow scripts or their folder')
    parser.add_argument('--top-settings', action='append', help='flow scripts or their folder')
    parser.add_argument('--lef', action='append', default=[], help='technology and cell LEF files')
    parser.add_argument('--top-lef', action='append', default=[], help='macro LEF files of the top')
    parser.add_argument('--rtl', default='rtl', help='folder of the RTL, for the synchronizer names')
    args = parser.parse_args()

    report = Report()
    for level in args.level:
        if level == 'channel':
            run_level(level, args.channel_def, args.channel_settings or ['flow/channel'], args.lef, args.rtl, report)
        else:
            run_level(level, args.top_def, args.top_settings or ['flow/top'], args.lef + args.top_lef, args.rtl, report)
    print('\n'.join(report.lines))
    print(f'{report.passed} passed, {report.failed} failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
