#!/usr/bin/env python3
# ============================================================================
# leg_coupling.py : Miller bounds of coupling on chosen nets
# ============================================================================
"""Usage: leg_coupling.py SPEF OUT_PREFIX PATTERN...

For the nets of SPEF whose names start with a PATTERN, writes
OUT_PREFIX.late.spef, where each coupling capacitor on such a net counts
twice at that net (neighbours switching the other way, Miller factor 2),
and OUT_PREFIX.early.spef, where it is left out (neighbours switching with
it, factor 0), and prints each net's capacitance and coupling. A timer that
grounds coupling at factor 1 reads the unchanged file between the two.
"""

import sys


def net_of(node):
    return node.split(':')[0]


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    path, prefix, patterns = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Name map
    names = {}
    for line in lines:
        if line.startswith('*D_NET'):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith('*') and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]
    chosen = {key for key, name in names.items() if any(name.startswith(p) for p in patterns)}

    # Coupling capacitors on the chosen nets; one listed under both of its
    # nets counts once
    capacitors = {}
    totals = {}
    section = None
    in_cap = False
    for line in lines:
        fields = line.split()
        if line.startswith('*D_NET'):
            section = fields[1]
            if section in chosen:
                totals[section] = float(fields[2])
            in_cap = False
        elif line.startswith('*CAP'):
            in_cap = True
        elif line.startswith('*RES') or line.startswith('*END'):
            in_cap = False
        elif in_cap:
            if len(fields) == 4:
                if net_of(fields[1]) in chosen or net_of(fields[2]) in chosen:
                    capacitors[frozenset((fields[1], fields[2]))] = float(fields[3])
            elif len(fields) != 3:
                raise SystemExit('leg_coupling: unparsed line: ' + line)
    if not totals:
        raise SystemExit('leg_coupling: no net matches ' + ' '.join(patterns))

    # Extra ground capacitance at each chosen node for the late bound
    extra = {}
    coupling = {key: 0.0 for key in totals}
    for nodes, value in capacitors.items():
        for node in nodes:
            if net_of(node) in chosen and value > 0.0:
                extra.setdefault(net_of(node), []).append((node, value))
                coupling[net_of(node)] += value

    print('%-36s %10s %10s %6s' % ('net', 'total_pF', 'coupl_pF', 'share'))
    for key in sorted(totals, key=lambda k: names[k]):
        print('%-36s %10.5f %10.5f %5.1f%%' % (names[key], totals[key], coupling[key],
                                              100.0 * coupling[key] / totals[key]))
    total = sum(totals.values())
    couple = sum(coupling.values())
    print('%-36s %10.5f %10.5f %5.1f%%' % ('all', total, couple, 100.0 * couple / total))

    # Late: chosen nets gain their coupling once more to ground
    # Early: coupling capacitors on chosen nets are dropped, at both ends
    for suffix in ('late', 'early'):
        result = []
        section = None
        in_cap = False
        count = 0
        for line in lines:
            fields = line.split()
            if line.startswith('*D_NET'):
                section = fields[1]
                in_cap = False
                if section in chosen:
                    sign = 1.0 if suffix == 'late' else -1.0
                    line = '*D_NET %s %.6g' % (section, totals[section] + sign * coupling[section])
            elif line.startswith('*CAP'):
                in_cap = True
                count = 0
            elif line.startswith('*RES') and in_cap:
                in_cap = False
                if suffix == 'late' and section in extra:
                    for node, value in extra[section]:
                        count += 1
                        result.append('%d %s %.6g' % (count + 10 ** 6, node, value))
            elif in_cap:
                count = max(count, int(fields[0]))
                if suffix == 'early' and len(fields) == 4 and \
                        (net_of(fields[1]) in chosen or net_of(fields[2]) in chosen):
                    continue
            result.append(line)
        with open('%s.%s.spef' % (prefix, suffix), 'w') as handle:
            handle.write('\n'.join(result) + '\n')


if __name__ == '__main__':
    main()
