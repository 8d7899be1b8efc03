#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py : routed ECO nets spliced into the patched DEF
# ==============================================================================
# eco_splice.py --lef TECH.lef PATCHED.def ROUTED.def NETS OUT.def

import argparse
import os
import re
import sys

TOP_METAL = 4
TOP_CUT = 3

WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
ATTRIBUTES = {'USE', 'NONDEFAULTRULE', 'SOURCE', 'WEIGHT', 'PATTERN', 'ESTCAP',
              'XTALK', 'FREQUENCY', 'ORIGINAL', 'SHIELDNET', 'FIXEDBUMP', 'PROPERTY'}
ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}


class SpliceError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def read_lines(path):
    with open(path, newline='') as stream:
        return stream.read().splitlines(keepends=True)


# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------
def section(lines, keyword, path):
    head = None
    for index, line in enumerate(lines):
        if head is None:
            found = re.match(r'%s (\d+) ;\s*$' % keyword, line)
            if found:
                head = index
                count = int(found.group(1))
        elif re.match(r'END %s\s*$' % keyword, line):
            return head, index, count
    if head is None:
        return None
    raise SpliceError('%s: %s section has no end' % (path, keyword))


def statements(lines, first, last, path):
    """Line spans of the statements from '- NAME' to ';' between two lines."""
    spans = []
    index = first
    while index < last:
        tokens = lines[index].split()
        if not tokens:
            index += 1
            continue
        if tokens[0] != '-' or len(tokens) < 2:
            raise SpliceError('%s:%d: unparsed line: %s' % (path, index + 1, lines[index].strip()))
        start = index
        while True:
            tokens = lines[index].split()
            if ';' in tokens[:-1] or (tokens and tokens[-1] != ';' and tokens[-1].endswith(';')):
                raise SpliceError('%s:%d: unparsed line: %s' % (path, index + 1, lines[index].strip()))
            if tokens and tokens[-1] == ';':
                break
            index += 1
            if index >= last or lines[index].split()[:1] == ['-']:
                raise SpliceError('%s:%d: statement has no end' % (path, start + 1))
        spans.append((lines[start].split()[1], start, index + 1))
        index += 1
    return spans


def net_entries(lines, path):
    found = section(lines, 'NETS', path)
    if found is None:
        raise SpliceError('%s: no NETS section' % path)
    head, end, count = found
    entries = {}
    for name, start, stop in statements(lines, head + 1, end, path):
        key = plain(name)
        if key in entries:
            raise SpliceError('%s:%d: net %s given twice' % (path, start + 1, name))
        entries[key] = (start, stop)
    if len(entries) != count:
        raise SpliceError('%s: NETS gives %d nets and holds %d' % (path, count, len(entries)))
    return entries


# ------------------------------------------------------------------------------
# Via layers
# ------------------------------------------------------------------------------
def def_vias(lines, path):
    vias = {}
    found = section(lines, 'VIAS', path)
    if found is None:
        return vias
    head, end, _ = found
    for name, start, stop in statements(lines, head + 1, end, path):
        tokens = ''.join(lines[start:stop]).split()
        layers = set()
        for index, token in enumerate(tokens):
            if token == 'LAYERS':
                layers.update(tokens[index + 1:index + 4])
            elif token in ('RECT', 'POLYGON'):
                layers.add(tokens[index + 1])
        if not layers:
            raise SpliceError('%s:%d: via %s has no layers' % (path, start + 1, name))
        vias[name] = (layers, ' '.join(tokens))
    return vias


def lef_vias(path):
    vias = {}
    name = None
    for number, line in enumerate(read_lines(path), 1):
        tokens = line.split()
        if not tokens:
            continue
        if name is None and tokens[0] == 'VIA' and len(tokens) >= 2 and tokens[-1] != ';':
            name = tokens[1]
            vias[name] = set()
        elif name is not None and tokens[0] == 'LAYER' and len(tokens) >= 2:
            vias[name].add(tokens[1])
        elif name is not None and tokens[0] == 'LAYERS':
            vias[name].update(tokens[1:4])
        elif name is not None and tokens[:2] == ['END', name]:
            if not vias[name]:
                raise SpliceError('%s:%d: via %s has no layers' % (path, number, name))
            name = None
    if name is not None:
        raise SpliceError('%s: via %s has no end' % (path, name))
    return vias


# ------------------------------------------------------------------------------
# Net entries
# ------------------------------------------------------------------------------
def parse_net(text, where):
    """Connections, routing layers and vias of one NETS entry."""
    try:
        return parse_tokens(text.split(), where)
    except (IndexError, ValueError):
        raise SpliceError('%s: unparsed entry' % where) from None


def parse_tokens(tokens, where):
    position = 2
    connections = []
    while tokens[position] == '(':
        close = tokens.index(')', position)
        connections.append(tuple(tokens[position + 1:close]))
        position = close + 1
    layers = set()
    vias = set()
    routed = False
    while tokens[position] != ';':
        if tokens[position] != '+' or position + 1 >= len(tokens):
            raise SpliceError('%s: unparsed at %s' % (where, ' '.join(tokens[position:position + 6])))
        keyword = tokens[position + 1]
        position += 2
        if keyword in WIRING:
            routed = True
            position = parse_wiring(tokens, position, layers, vias, where)
        elif keyword in ATTRIBUTES:
            while tokens[position] not in ('+', ';'):
                position += 1
        else:
            raise SpliceError('%s: unparsed attribute + %s' % (where, keyword))
    return connections, layers, vias, routed


def parse_wiring(tokens, position, layers, vias, where):
    while True:
        layers.add(tokens[position])
        position += 1
        if tokens[position] == 'TAPER':
            position += 1
        elif tokens[position] == 'TAPERRULE':
            position += 2
        if tokens[position] == 'STYLE':
            position += 2
        while tokens[position] not in ('NEW', '+', ';'):
            token = tokens[position]
            if token == '(':
                position = tokens.index(')', position) + 1
            elif token == 'MASK':
                position += 2
            elif token == 'RECT':
                position += 7
            elif token == 'VIRTUAL':
                position += 5
            elif re.match(r'-?\d+$', token) or token in (')', '*'):
                raise SpliceError('%s: unparsed at %s' % (where, ' '.join(tokens[position - 2:position + 4])))
            else:
                vias.add(token)
                position += 1
                if tokens[position] in ORIENTATIONS:
                    position += 1
        if tokens[position] != 'NEW':
            return position
        position += 1


def level(layer, prefix):
    found = re.match(r'%s(\d+)$' % prefix, layer)
    return int(found.group(1)) if found else None


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------
def branch_lines(patched_lines, routed_lines, where):
    """A net's released entry with the routed branch's wiring added to it."""
    released = ''.join(patched_lines).rstrip()
    branch = ''.join(routed_lines).rstrip()
    if not released.endswith(';') or '+ ROUTED ' not in released:
        raise SpliceError('%s: the released entry has no wiring to add the branch to' % where)
    if not branch.endswith(';') or branch.count('+ ROUTED ') != 1:
        raise SpliceError('%s: the branch is not one routed wiring' % where)
    tail = branch[branch.index('+ ROUTED ') + len('+ ROUTED '):-1].rstrip()
    if re.search(r'(^|\s)\+ ', tail):
        raise SpliceError('%s: the branch has attributes after its wiring' % where)
    # A branch that ends on a pin of the released wiring repeats that pin's
    # via, which the router reports as a cut short: the copy is dropped.
    released_vias = {' '.join(element.split()) for element in re.split(r'\s+NEW\s+', released)
                     if re.match(r'^\S+ \( -?\d+ -?\d+ \) \S+$', ' '.join(element.split()))}
    elements = [element for element in re.split(r'\s+NEW\s+', tail)
                if ' '.join(element.split()) not in released_vias]
    if not elements:
        raise SpliceError('%s: the branch adds no wiring' % where)
    newline = '\r\n' if patched_lines[-1].endswith('\r\n') else '\n'
    return [released[:-1].rstrip() + newline, '      NEW ' + ' NEW '.join(elements) + ' ;' + newline]


def splice(patched_path, routed_path, nets_path, out_path, lef_paths, taps_path=None):
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    with open(nets_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    branches = set()
    if taps_path:
        with open(taps_path) as stream:
            branches = {plain(line.split('\t')[0].strip()) for line in stream if line.strip()}
        names += sorted(branches)
    if not names:
        raise SpliceError('%s names no net' % nets_path)

    patched_entries = net_entries(patched, patched_path)
    routed_entries = net_entries(routed, routed_path)
    known_vias = {}
    for path in lef_paths:
        for name, layers in lef_vias(path).items():
            known_vias[name] = (layers, None)
    patched_vias = def_vias(patched, patched_path)
    routed_vias = def_vias(routed, routed_path)
    known_vias.update(routed_vias)

    replacements = {}
    for key, name in {plain(name): name for name in names}.items():
        for entries, path in ((patched_entries, patched_path), (routed_entries, routed_path)):
            if key not in entries:
                raise SpliceError('net %s is missing in the NETS of %s' % (name, path))
        start, stop = patched_entries[key]
        wanted, _, _, _ = parse_net(''.join(patched[start:stop]), '%s:%d' % (patched_path, start + 1))
        start, stop = routed_entries[key]
        where = '%s:%d' % (routed_path, start + 1)
        connections, layers, vias, is_routed = parse_net(''.join(routed[start:stop]), where)
        if key in branches:
            if not set(connections) <= set(wanted) or len(connections) < 2:
                raise SpliceError('%s: the branch of %s has pins that %s does not give it'
                                  % (where, name, patched_path))
        elif sorted(connections) != sorted(wanted):
            raise SpliceError('%s: connections of %s differ from %s' % (where, name, patched_path))
        if len(connections) >= 2 and not is_routed:
            raise SpliceError('%s: %s is not routed' % (where, name))

        used = set()
        for layer in layers:
            if level(layer, 'M') is None:
                raise SpliceError('%s: %s is routed on an unknown layer %s' % (where, name, layer))
            used.add(layer)
        for via in vias:
            if via not in known_vias:
                raise SpliceError('%s: via %s of %s is defined in no LEF or VIAS section' % (where, via, name))
            if via in routed_vias and patched_vias.get(via, (None, None))[1] != routed_vias[via][1]:
                raise SpliceError('%s: via %s of %s is not defined alike in %s' % (where, via, name, patched_path))
            used.update(known_vias[via][0])
        upper = []
        for layer in used:
            metal, cut = level(layer, 'M'), level(layer, 'V')
            if metal is None and cut is None:
                raise SpliceError('%s: %s uses an unknown layer %s' % (where, name, layer))
            if (metal or 0) > TOP_METAL or (cut or 0) > TOP_CUT:
                upper.append(layer)
        if upper:
            raise SpliceError('%s: %s is routed on %s, above M%d and V%d'
                              % (where, name, ' '.join(sorted(upper)), TOP_METAL, TOP_CUT))
        order = sorted(used, key=lambda layer: (layer[0] != 'M', level(layer, layer[0])))
        print('eco_splice: %-40s layers %s' % (name, ' '.join(order) or 'none'))
        first, last = patched_entries[key]
        if key in branches:
            replacements[first] = (last, branch_lines(patched[first:last], routed[start:stop], where))
        else:
            replacements[first] = (last, routed[start:stop])

    out = []
    index = 0
    while index < len(patched) and patched[index].startswith('#'):
        out.append(patched[index])
        index += 1
    newline = '\r\n' if patched[0].endswith('\r\n') else '\n'
    out.append('# generated by eco_splice.py: %d nets from %s%s'
               % (len(replacements), os.path.basename(routed_path), newline))
    while index < len(patched):
        if index in replacements:
            stop, lines = replacements[index]
            out.extend(lines)
            index = stop
        else:
            out.append(patched[index])
            index += 1
    with open(out_path, 'w', newline='') as stream:
        stream.writelines(out)
    print('eco_splice: %d nets spliced into %s' % (len(replacements), out_path))


def main():
    parser = argparse.ArgumentParser(description='Splices the routed ECO nets into the patched DEF.')
    parser.add_argument('--lef', action='append', default=[], help='LEF that defines the vias (the technology LEF)')
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('nets')
    parser.add_argument('out')
    parser.add_argument('--taps', help='nets whose routed branch is added to their released wiring')
    args = parser.parse_args()
    try:
        splice(args.patched, args.routed, args.nets, args.out, args.lef, args.taps)
    except (SpliceError, OSError) as error:
        sys.exit('eco_splice: %s' % error)


if __name__ == '__main__':
    main()
