#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

# sign-off's windows of about 10 um over the partition's die, and the bank's outline
COLUMNS, ROWS = 16, 23
BANK_WIDTH, BANK_HEIGHT = 16.72, 42.0
# the grid's V4 shapes stand in every window, V1 shapes in those that hold rows
PLACE_LAYERS = ((45, 0), (21, 0))


def bank_edge_windows(report):
    text = open(report).read()
    width, height = (float(value) for value in re.search(r'die_um (\S+) (\S+)', text).groups())
    step_x, step_y = width / COLUMNS, height / ROWS
    windows = set()
    for orientation, x, y in re.findall(r'^macro \S+ (\S+) (\S+) (\S+)$', text, re.M):
        x, y = float(x), float(y)
        pin_x = x if orientation in ('R0', 'MX') else x + BANK_WIDTH
        edges = [((pin_x, y), (pin_x, y + BANK_HEIGHT)),
                 ((x, y), (x + BANK_WIDTH, y)),
                 ((x, y + BANK_HEIGHT), (x + BANK_WIDTH, y + BANK_HEIGHT))]
        for (x0, y0), (x1, y1) in edges:
            for step in range(201):
                px = x0 + (x1 - x0) * step / 200
                py = y0 + (y1 - y0) * step / 200
                windows.add((min(int(px / step_x), COLUMNS - 1), min(int(py / step_y), ROWS - 1)))
    return windows, (step_x, step_y)


def saved_windows(path):
    """windows.txt as --save wrote it: the count of window layouts, then one 'column,row' a line."""
    with open(path) as file:
        lines = file.read().split()
    if not lines or not lines[0].startswith('layouts='):
        sys.exit(f'drc_windows: {path} does not start with the count of window layouts')
    windows = set()
    for line in lines[1:]:
        match = re.fullmatch(r'(\d+),(\d+)', line)
        if not match:
            sys.exit(f'drc_windows: {path}: cannot read {line!r}')
        windows.add((int(match.group(1)), int(match.group(2))))
    return windows, int(lines[0].split('=')[1])


def drawn_windows(folder, steps):
    windows = set()
    files = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
    if not files:
        saved = os.path.join(folder, 'windows.txt')
        if os.path.exists(saved):
            return saved_windows(saved)
        sys.exit(f'drc_windows: no window layouts and no windows.txt in {folder}')
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        box = kdb.DBox()
        for layer_spec in PLACE_LAYERS:
            layer = layout.find_layer(*layer_spec)
            if layer is not None and not layout.top_cell().dbbox_per_layer(layer).empty():
                box = layout.top_cell().dbbox_per_layer(layer)
                break
        if box.empty():
            sys.exit(f'drc_windows: {path} has no V4 or V1 shapes to place it by')
        # a window is placed by the middle of its via shapes, which its cut keeps whole
        centre = box.center()
        windows.add((min(int(centre.x / steps[0]), COLUMNS - 1), min(int(centre.y / steps[1]), ROWS - 1)))
    return windows, len(files)


def main():
    parser = argparse.ArgumentParser(description='bank-edge windows that rule check draws took')
    parser.add_argument('--floorplan', required=True)
    parser.add_argument('--save', action='store_true',
                        help="write each folder's windows to its windows.txt, so that its layouts can go")
    parser.add_argument('drc_folders', nargs='+')
    args = parser.parse_args()

    edges, steps = bank_edge_windows(args.floorplan)
    if not edges:
        sys.exit('drc_windows: no bank places in the floorplan report')
    covered = set()
    for folder in args.drc_folders:
        drawn, files = drawn_windows(folder, steps)
        if args.save:
            with open(os.path.join(folder, 'windows.txt'), 'w') as file:
                file.write(f'layouts={files}\n' + ''.join(f'{column},{row}\n' for column, row in sorted(drawn)))
        hits = drawn & edges
        covered |= hits
        print(f'{folder}: {files} window layouts, {len(drawn)} windows, {len(hits)} at bank edges, '
              f'{len(covered)} of {len(edges)} so far')
    missing = sorted(edges - covered)
    print('not drawn: ' + ' '.join(f'{column},{row}' for column, row in missing))


if __name__ == '__main__':
    main()
