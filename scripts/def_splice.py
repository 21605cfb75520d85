#!/usr/bin/env python3
"""Splice the ECO's routed nets from a scratch route into the base's final DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r'^    - (\S+) .*?;\n(?=    - |END NETS)', re.S | re.M)


def fail(message):
    print(f'SPLICE FAILED: {message}')
    sys.exit(1)


def section(text, name):
    start = text.find(f'\n{name} ')
    end = text.find(f'\nEND {name}\n', start)
    if start < 0 or end < 0:
        fail(f'no {name} section')
    return start + 1, end + 1


def net_entries(text):
    start, end = section(text, 'NETS')
    body = text[start:end]
    header_end = body.index('\n') + 1
    entries = {}
    for match in ENTRY.finditer(body, header_end):
        entries[match.group(1).replace('\\', '')] = (start + match.start(), start + match.end())
    return start, end, header_end, entries


def vias(text):
    start, end = section(text, 'VIAS')
    found = {}
    for match in re.finditer(r'^    - (\S+)(.*?);', text[start:end], re.S | re.M):
        found[match.group(1)] = ' '.join(match.group(2).split())
    return found


def routing(entry):
    """The routed paths of an entry, each as one line."""
    index = entry.find('+ ROUTED ')
    if index < 0:
        return []
    paths = re.split(r'\n\s+NEW ', entry[index + len('+ ROUTED '):].rstrip().rstrip(';').rstrip())
    return [' '.join(path.split()) for path in paths]


def connections(entry):
    head = entry[:entry.find(' + ')] if ' + ' in entry else entry
    return re.findall(r'\( (\S+) (\S+) \)', head)


def segments(path):
    """Centre lines of one routed path: ( x y ) points, '*' repeating the last value."""
    points = []
    for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', path):
        last = points[-1] if points else (None, None)
        points.append((int(last[0]) if x == '*' else int(x), int(last[1]) if y == '*' else int(y)))
    return [(a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--rerouted', required=True, help='file of nets routed anew')
    parser.add_argument('--branched', required=True, help='file of nets that gain a branch')
    parser.add_argument('--output', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--marks', help='centre lines of the new wiring, for the picture')
    args = parser.parse_args()

    base = open(args.base).read()
    scratch = open(args.scratch).read()
    rerouted = open(args.rerouted).read().split()
    branched = open(args.branched).read().split()
    base_start, base_end, base_header, base_entries = net_entries(base)
    _, _, _, scratch_entries = net_entries(scratch)
    base_vias = vias(base)
    scratch_vias = vias(scratch)

    replaced = {}
    added = []
    new_paths = []
    report = []
    used_vias = set()
    for name in rerouted:
        if name not in scratch_entries:
            fail(f'the scratch route has no net {name}')
        entry = scratch[slice(*scratch_entries[name])]
        if not routing(entry):
            fail(f'{name} is not routed in the scratch route')
        if name in base_entries:
            replaced[name] = entry
        else:
            added.append(entry)
        report.append(f'{name},rerouted,{len(routing(entry))}')
        new_paths.extend(routing(entry))
        used_vias.update(re.findall(r' (\S+)$', ' '.join(routing(entry))))

    for name in branched:
        branch_name = f'eco2_branch_{name}'
        if name not in base_entries or branch_name not in scratch_entries:
            fail(f'no net {name} in the base or no branch {branch_name} in the scratch route')
        entry = base[slice(*base_entries[name])]
        branch = scratch[slice(*scratch_entries[branch_name])]
        paths = routing(branch)
        loads = [pin for pin in connections(branch) if pin[0] != 'PIN']
        if not paths or not loads:
            fail(f'branch {branch_name} has no wire or no load')
        if not routing(entry):
            fail(f'{name} has no wire in the base')
        for path in paths:
            layers = re.findall(r'\b(M\d)\b', path)
            if any(layer not in ('M1', 'M2', 'M3', 'M4') for layer in layers):
                fail(f'branch of {name} leaves M1 to M4: {path}')
        head_end = entry.index(' + ')
        joined = (entry[:head_end]
                  + ''.join(f'\n      ( {inst} {pin} )' for inst, pin in loads)
                  + entry[head_end:].rstrip().rstrip(';').rstrip()
                  + ''.join(f'\n      NEW {path}' for path in paths) + ' ;\n')
        replaced[name] = joined
        report.append(f'{name},branched,{len(paths)}')
        new_paths.extend(paths)
        used_vias.update(path.split()[-1] for path in paths)

    for name in used_vias:
        if name in scratch_vias and scratch_vias[name] != base_vias.get(name):
            fail(f'via {name} of the scratch route is not the base\'s')

    # Entries keep the base's order; new nets go at the end
    pieces = []
    position = base_start + base_header
    for name, (start, end) in sorted(base_entries.items(), key=lambda item: item[1][0]):
        pieces.append(base[position:start])
        pieces.append(replaced.get(name, base[start:end]))
        position = end
    pieces.append(base[position:base_end])
    nets_body = ''.join(pieces)
    nets_body = nets_body[:len(nets_body)] + ''.join(added)
    count = len(base_entries) + len(added)
    header = f'NETS {count} ;\n'
    output = base[:base_start] + header + nets_body + base[base_end:]
    open(args.output, 'w').write(output)
    with open(args.report, 'w') as handle:
        handle.write('net,change,paths\n')
        handle.write('\n'.join(sorted(report)) + '\n')
    if args.marks:
        with open(args.marks, 'w') as handle:
            for path in new_paths:
                for x0, y0, x1, y1 in segments(path):
                    handle.write(f'{x0} {y0} {x1} {y1}\n')
    print(f'SPLICE {len(rerouted)} nets routed anew, {len(branched)} branched, {len(added)} added, '
          f'{count} nets in all')


if __name__ == '__main__':
    main()
