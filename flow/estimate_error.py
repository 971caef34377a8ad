#!/usr/bin/env python3
"""Estimated against extracted slack, from the tables that flow/estimate_error.tcl writes."""
import sys
from pathlib import Path

folder = Path(sys.argv[1])


def read(path):
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f'estimate error: unreadable line in {path}: {line}')
        group, pin = fields[0], fields[1]
        numbers = [None if value.upper().endswith('INF') else float(value) for value in fields[2:]]
        table[(group, pin)] = numbers
    if not table:
        raise SystemExit(f'estimate error: {path} is empty')
    return table


# estimated less extracted slack: positive where the estimate was optimistic
checks = [('fast', 1, 'hold', 'sram_input'), ('fast', 1, 'hold', 'register'),
          ('slow', 0, 'setup', 'read_bus'), ('slow', 0, 'setup', 'register')]
print(f'{"corner":6} {"check":5} {"endpoints":10} {"count":>6} {"largest":>8} {"within 0.3":>10} {"worst extracted":>16}')
for corner, column, check, group in checks:
    estimated = read(folder / f'{corner}.estimated.txt')
    extracted = read(folder / f'{corner}.extracted.txt')
    rows = []
    for key, values in estimated.items():
        if key[0] != group:
            continue
        if key not in extracted:
            raise SystemExit(f'estimate error: {key[1]} is missing from the extracted table')
        before, after = values[column], extracted[key][column]
        if before is None or after is None:
            continue
        rows.append((before - after, before, after, key[1]))
    if not rows:
        raise SystemExit(f'estimate error: no {group} endpoints at the {corner} corner')
    largest = max(row[0] for row in rows)
    near = [row[0] for row in rows if row[1] < 0.3]
    worst = min(row[2] for row in rows)
    print(f'{corner:6} {check:5} {group:10} {len(rows):6d} {largest:8.3f} '
          f'{max(near) if near else float("nan"):10.3f} {worst:16.3f}')
