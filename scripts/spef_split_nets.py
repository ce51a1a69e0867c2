#!/usr/bin/env python3
"""Nets whose extracted network leaves a pin off it.

Reads a SPEF file and prints, one a line, each net whose resistors do not join all of its
connection points (pins and ports) into one network. The extraction can write such a net for a
routed net whose wire is whole, and sign-off's parasitics check fails on it, so the flow's limits
stage routes such nets again.
Exits 2 if the file cannot be read or holds no net.
"""
import re
import sys


def split_nets(path):
    names = {}
    found = []
    nets = 0
    net = None
    section = None
    conn = []
    res = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('*D_NET'):
                net = line.split()[1]
                section = None
                conn = []
                res = []
                nets += 1
                continue
            if net is None:
                match = re.match(r'^(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                if len(conn) > 1:
                    parent = {}

                    def root(node):
                        while parent.get(node, node) != node:
                            node = parent[node]
                        return node

                    for a, b in res:
                        parent[root(a)] = root(b)
                    if len({root(point) for point in conn}) > 1:
                        found.append(names.get(net, net))
                net = None
            else:
                fields = line.split()
                if section == 'conn' and fields and fields[0] in ('*I', '*P'):
                    conn.append(fields[1])
                elif section == 'res' and len(fields) >= 4:
                    res.append((fields[1], fields[2]))
    return nets, found


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: spef_split_nets.py FILE.spef')
    try:
        nets, found = split_nets(sys.argv[1])
    except OSError as error:
        print(f'spef_split_nets: {error}', file=sys.stderr)
        sys.exit(2)
    if nets == 0:
        print(f'spef_split_nets: no net in {sys.argv[1]}', file=sys.stderr)
        sys.exit(2)
    for name in found:
        print(name)
    print(f'spef_split_nets: {len(found)} of {nets} nets split in {sys.argv[1]}', file=sys.stderr)


if __name__ == '__main__':
    main()
