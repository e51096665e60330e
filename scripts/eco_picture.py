#!/usr/bin/env python3
"""Picture of an ECO: the cells it added and removed over the placed cells of the start layout."""
import argparse
import re

import matplotlib
matplotlib.use('Agg')
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def read_def(path):
    """Die box in um and the components as name: (master, x, y) in um."""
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
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('output')
    parser.add_argument('--block', default='attn_tile')
    parser.add_argument('--block-size', type=float, nargs=2, default=(81.0, 81.0))
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    die, start = read_def(args.start)
    _, final = read_def(args.final)
    kept = [cell for name, cell in start.items() if not FILL.match(cell[0]) and name in final]
    added = [cell for name, cell in final.items() if name not in start and not FILL.match(cell[0])]
    removed = [cell for name, cell in start.items() if name not in final and not FILL.match(cell[0])]

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(12, 12 * height / width + 0.8), dpi=150)
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, linewidth=0.8))
    blocks = [cell for cell in kept if cell[0] == args.block]
    for _, x, y in blocks:
        axes.add_patch(Rectangle((x, y), *args.block_size, color='0.85', linewidth=0))
    plain = [cell for cell in kept if cell[0] != args.block]
    axes.scatter([c[1] for c in plain], [c[2] for c in plain], s=0.2, color='0.55', linewidths=0,
                 label=f'release 1.0 cells ({len(plain)})')
    axes.scatter([c[1] for c in removed], [c[2] for c in removed], s=6, color='tab:blue', marker='x',
                 linewidths=0.6, label=f'removed ({len(removed)})')
    axes.scatter([c[1] for c in added], [c[2] for c in added], s=3, color='tab:red', linewidths=0,
                 label=f'added ({len(added)})')
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect('equal')
    axes.set_xlabel('x (um)')
    axes.set_ylabel('y (um)')
    if args.title:
        axes.set_title(args.title)
    axes.legend(loc='upper center', bbox_to_anchor=(0.5, -0.08), ncol=3, markerscale=4, frameon=False)
    figure.tight_layout()
    figure.savefig(args.output)
    print(f'{args.output}: {len(added)} added, {len(removed)} removed, {len(kept)} kept')


if __name__ == '__main__':
    main()
