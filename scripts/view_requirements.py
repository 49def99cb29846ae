"""Setup and hold requirements of a block's Liberty view, by input pin group.

    python3 scripts/view_requirements.py VIEW.lib [VIEW.lib ...]

For every input pin with a setup_rising or hold_rising check against clk, it reads the rise and
fall constraint tables and takes their first entry (both slews at the table's smallest index)
and their largest entry. Pins are grouped by bus (in_data[100] goes to in_data). Each group's
line gives, over its pins and both edges, the largest first entry and the largest entry of any
table, in ps. A view with no such check, or a table it can't read, fails.
"""
import re
import sys


def tables(text):
    """(pin, timing_type, [values]) for each constraint table under a pin's timing group."""
    found = []
    pin = None
    kind = None
    depth = 0
    pin_depth = None
    lines = iter(text.splitlines())
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        match = re.match(r'timing_type\s*:\s*(\w+)\s*;', stripped)
        if match:
            kind = match.group(1)
        if re.match(r'(rise|fall)_constraint\(', stripped):
            body = []
            for inner in lines:
                body.append(inner)
                depth += inner.count('{') - inner.count('}')
                if '}' in inner:
                    break
            numbers = re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', ' '.join(b.split('values', 1)[-1] for b in body if 'values' in b or b.strip().startswith('"')))
            if not numbers:
                raise ValueError(f'{pin}: a {kind} table without values')
            found.append((pin, kind, [float(n) for n in numbers]))
        depth += line.count('{') - line.count('}')
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
    return found


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        groups = {}
        for pin, kind, values in tables(text):
            if kind not in ('setup_rising', 'hold_rising') or pin is None:
                continue
            group = re.sub(r'\[\d+\]$', '', pin)
            entry = groups.setdefault(group, {})
            first, largest = entry.get(kind, (float('-inf'), float('-inf')))
            entry[kind] = (max(first, values[0]), max(largest, max(values)))
        if not groups:
            print(f'view_requirements: FAIL {path} has no setup or hold check on an input')
            return 1
        print(f'view_requirements: {path}')
        print(f'view_requirements: {"pin group":<14} {"setup first":>11} {"setup max":>10} {"hold first":>10} {"hold max":>9}')
        for group in sorted(groups):
            entry = groups[group]
            cells = []
            for kind in ('setup_rising', 'hold_rising'):
                if kind in entry:
                    cells += [f'{entry[kind][0]:.1f}', f'{entry[kind][1]:.1f}']
                else:
                    cells += ['-', '-']
            print(f'view_requirements: {group:<14} {cells[0]:>11} {cells[1]:>10} {cells[2]:>10} {cells[3]:>9}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
