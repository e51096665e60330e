#!/usr/bin/env python3
"""Picture of a level's spare-cell islands and revision pairs over its placed cells."""
import argparse
import re

import matplotlib
matplotlib.use('Agg')
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Circle, Rectangle  # noqa: E402

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
ISLAND = re.compile(r'^spare_(\d+)_')
REVISION = re.compile(r'u_revision')


def read_def(path):
    units = 1000.0
    die = None
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) / units for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, float(x) / units, float(y) / units)
    if die is None or not cells:
        raise SystemExit(f'{path}: no die area or no placed components')
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('output')
    parser.add_argument('--block', default='attn_tile')
    parser.add_argument('--block-size', type=float, nargs=2, default=(81.0, 81.0))
    parser.add_argument('--reach', type=float, default=0.0, help='circle of this radius in um round each island')
    parser.add_argument('--width', type=float, default=8.0, help='picture width in inches')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    die, cells = read_def(args.design)
    islands = {}
    for name, (master, x, y) in cells.items():
        match = ISLAND.match(name)
        if match:
            islands.setdefault(int(match.group(1)), []).append((x, y))
    revision = [cell for name, cell in cells.items() if REVISION.search(name)]
    plain = [cell for name, cell in cells.items()
             if not FILL.match(cell[0]) and not ISLAND.match(name) and not REVISION.search(name)
             and cell[0] != args.block]
    blocks = [cell for cell in cells.values() if cell[0] == args.block]

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(args.width, args.width * height / width + 0.9), dpi=150)
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, linewidth=0.8))
    for _, x, y in blocks:
        axes.add_patch(Rectangle((x, y), *args.block_size, color='0.88', linewidth=0))
    axes.scatter([c[1] for c in plain], [c[2] for c in plain], s=0.15, color='0.6', linewidths=0,
                 label=f'placed cells ({len(plain)})')
    centres = []
    for points in islands.values():
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    if args.reach:
        for x, y in centres:
            axes.add_patch(Circle((x, y), args.reach, fill=False, color='tab:red', linewidth=0.5, linestyle=':'))
    axes.scatter([c[0] for c in centres], [c[1] for c in centres], s=28, color='tab:red', marker='s',
                 linewidths=0, label=f'spare islands ({len(centres)})')
    if revision:
        axes.scatter([c[1] for c in revision], [c[2] for c in revision], s=10, color='tab:blue', linewidths=0,
                     label=f'revision tie cells ({len(revision)})')
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect('equal')
    axes.set_xlabel('x (um)')
    axes.set_ylabel('y (um)')
    if args.title:
        axes.set_title(args.title)
    axes.legend(loc='upper center', bbox_to_anchor=(0.5, -0.12), ncol=3, markerscale=2, frameon=False)
    figure.tight_layout()
    figure.savefig(args.output)
    print(f'{args.output}: {len(centres)} islands, {len(revision)} revision cells, {len(plain)} placed cells')


if __name__ == '__main__':
    main()
