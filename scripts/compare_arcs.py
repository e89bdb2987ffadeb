#!/usr/bin/env python3
"""Timing view arcs against the flat timing of the routed level"""

import argparse
import bisect
import re
import sys

# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(words):
    """Read Liberty groups and attributes from a list of tokens."""
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == '}':
            stack.pop()
            position += 1
            if position < len(words) and words[position] == ';':
                position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ''
        if following == ':':
            end = position + 2
            while end < len(words) and words[end] != ';' and words[end] != '}':
                end += 1
            stack[-1].attributes[word] = ' '.join(unquote(w) for w in words[position + 2:end])
            position = end + 1 if end < len(words) and words[end] == ';' else end
            continue
        if following == '(':
            end = position + 2
            args = []
            while words[end] != ')':
                if words[end] != ',':
                    args.append(unquote(words[end]))
                end += 1
            end += 1
            if end < len(words) and words[end] == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(word, args)
                position = end + 1 if end < len(words) and words[end] == ';' else end
            continue
        raise ValueError(f'unexpected token {word!r} near token {position}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


def numbers(values):
    result = []
    for value in values:
        result.extend(float(item) for item in value.replace('"', '').split(',') if item.strip())
    return result


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.indices = []
        template = templates.get(group.args[0]) if group.args else None
        for axis in (1, 2):
            variable = template.attributes.get(f'variable_{axis}') if template else None
            index = group.attributes.get(f'index_{axis}') or (template.attributes.get(f'index_{axis}') if template else None)
            if variable and index:
                self.variables.append(variable)
                self.indices.append(numbers(index))
        self.values = numbers(group.attributes.get('values', []))
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ValueError(f'table {group.kind} has {len(self.values)} values for {expected} entries')

    def lookup(self, point):
        """Interpolate linearly, and beyond the table extrapolate from its last two entries."""
        if not self.indices:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            value = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            fraction = (value - index[lower]) / (index[upper] - index[lower])
            weights.append([(lower, 1.0 - fraction), (upper, fraction)])
        total = 0.0
        if len(weights) == 1:
            for position, weight in weights[0]:
                total += weight * self.values[position]
        else:
            columns = len(self.indices[1])
            for row, row_weight in weights[0]:
                for column, column_weight in weights[1]:
                    total += row_weight * column_weight * self.values[row * columns + column]
        return total


def model_arcs(path, load):
    """Arcs of the one cell in a Liberty view at zero slew and the given load, keyed as the flat table."""
    with open(path) as source:
        root = parse(tokens(source.read()))
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ValueError(f'{path} holds {len(libraries)} libraries')
    library = libraries[0]
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path} holds {len(cells)} cells')
    cell = cells[0]
    pins = list(cell.find('pin'))
    for bus in cell.find('bus'):
        pins.extend(bus.find('pin'))

    # Read the tables at zero slew, and at the outside load plus the output's own
    # capacitance, which the timer counts into the net as well
    point = {
        'related_pin_transition': 0.0,
        'constrained_pin_transition': 0.0,
        'input_net_transition': 0.0,
        'input_transition_time': 0.0,
    }
    arcs = {}
    skipped = {}
    for pin in pins:
        name = pin.args[0]
        own_capacitance = {
            transition: float(pin.attributes.get(f'{transition}_capacitance', pin.attributes.get('capacitance', 0.0)))
            for transition in ('rise', 'fall')
        }
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            related = timing.attributes.get('related_pin', '-')
            if kind == 'rising_edge':
                kind += ':early' if 'sdf_cond' in timing.attributes else ':late'
            if kind in ('setup_rising', 'hold_rising', 'setup_falling', 'hold_falling'):
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
            elif kind.startswith(('rising_edge', 'falling_edge', 'combinational')) or kind.endswith('clock_tree_path'):
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            else:
                skipped[kind] = skipped.get(kind, 0) + 1
                continue
            for transition, table_kind in tables.items():
                for group in timing.find(table_kind):
                    if not group.attributes.get('values'):
                        continue
                    point['total_output_net_capacitance'] = load + own_capacitance[transition]
                    value = Table(group, templates).lookup(point)
                    if kind == 'combinational':
                        key = (kind, name, related, 'any')
                        arcs[key] = max(arcs.get(key, value), value)
                    else:
                        arcs[(kind, name, related, transition)] = value
    return arcs, skipped


def flat_arcs(path):
    arcs = {}
    complete = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.strip() == '# complete':
                complete = True
                continue
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f'{path}:{number}: cannot read "{line.strip()}"')
            key = tuple(fields[:4])
            arcs[key] = max(arcs.get(key, float(fields[4])), float(fields[4]))
    if not complete:
        raise ValueError(f'{path} ends early')
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', required=True, help='Liberty view of the level')
    parser.add_argument('--flat', required=True, help='arcs of the routed level from flat_arcs.tcl')
    parser.add_argument('--label', required=True, help='level and corner, for the messages')
    parser.add_argument('--load', type=float, required=True, help='output load of the constraints, fF')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference that passes, ps')
    parser.add_argument('--report', help='file for the full table')
    args = parser.parse_args()
    label = f'model arcs {args.label}'

    try:
        model, skipped = model_arcs(args.model, args.load)
        flat = flat_arcs(args.flat)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f'FAIL {label}: {error}')
        return 1
    notes = [f'{label}: {len(model)} arcs in {args.model}, {len(flat)} in {args.flat}']
    if skipped:
        notes.append(f'{label}: not compared: ' + ', '.join(f'{count} {kind}' for kind, count in sorted(skipped.items())))
    if not model or not flat:
        print('\n'.join(notes))
        print(f'FAIL {label}: no arcs to compare')
        return 1

    # Compare every arc that either side holds
    rows = []
    missing = []
    extra = []
    beyond = []
    for key in sorted(set(model) | set(flat), key=lambda key: (key[0], key[2], key[1], key[3])):
        kind, pin, related, transition = key
        if key not in model:
            missing.append(key)
            rows.append((kind, pin, related, transition, '-', f'{flat[key]:.2f}', 'missing'))
            continue
        if key not in flat:
            extra.append(key)
            rows.append((kind, pin, related, transition, f'{model[key]:.2f}', '-', 'extra'))
            continue
        difference = model[key] - flat[key]
        note = 'beyond' if abs(difference) > args.tolerance else ''
        if note:
            beyond.append((key, difference))
        rows.append((kind, pin, related, transition, f'{model[key]:.2f}', f'{flat[key]:.2f}', f'{difference:+.2f} {note}'.strip()))

    header = ('kind', 'pin', 'related', 'edge', 'model ps', 'flat ps', 'model - flat')
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ['  '.join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append('')
    lines.extend(notes)

    # Summarize by kind of arc
    common = set(model) & set(flat)
    for kind in sorted({key[0] for key in common}):
        keys = [key for key in common if key[0] == kind]
        worst = max(keys, key=lambda key: abs(model[key] - flat[key]))
        lines.append(f'{label}: {kind}: {len(keys)} arcs, largest difference {model[worst] - flat[worst]:+.2f} ps '
                     f'at {worst[1]} from {worst[2]} {worst[3]}')

    failures = []
    if missing:
        failures.append(f'{len(missing)} arcs of the flat layout missing from the model, first {" ".join(missing[0])}')
    if extra:
        failures.append(f'{len(extra)} arcs of the model not found flat, first {" ".join(extra[0])}')
    if beyond:
        key, difference = max(beyond, key=lambda item: abs(item[1]))
        failures.append(f'{len(beyond)} arcs differ by more than {args.tolerance:g} ps, worst {difference:+.2f} ps at {" ".join(key)}')
    if failures:
        lines.append(f'FAIL {label}: ' + '; '.join(failures))
    else:
        lines.append(f'PASS {label}: {len(flat)} arcs within {args.tolerance:g} ps')
    if args.report:
        with open(args.report, 'w') as report:
            report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
