#!/usr/bin/env python3
"""Close-up of a metal-only fix: the rewired cells and the routing of every net it changes."""
import argparse
import os
import re
import sys
import time

import matplotlib
matplotlib.use('Agg')
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.collections import PatchCollection  # noqa: E402
from matplotlib.lines import Line2D  # noqa: E402
from matplotlib.patches import Patch, Rectangle  # noqa: E402
from matplotlib.ticker import MultipleLocator  # noqa: E402

PLATFORM_LEFS = ['platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef' % flavour for flavour in ('R', 'L', 'SL')]
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+'
                       r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b')
TOKEN = re.compile(r'[()]|[^\s()]+')
VIA_LAYERS = re.compile(r'(?i)via(\d)_?(\d)')
ISLAND = re.compile(r'^spare_\d+_(.+)$')
ROUTING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')

LAYER_COLOURS = {'M1': 'tab:blue', 'M2': 'tab:red', 'M3': 'tab:green', 'M4': 'tab:orange', 'M5': 'tab:purple',
                 'M6': 'tab:brown', 'M7': 'tab:pink', 'M8': 'tab:olive', 'M9': 'tab:cyan'}
CHANGED_FILL = '#f7c948'
CHANGED_EDGE = '#8a6500'

# Wires are centre lines, so a pin shape is widened by half the M1 width before the contact test
PIN_REACH_UM = 0.009


class FixError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def short_name(name):
    plain = unescape(name)
    island = ISLAND.match(plain)
    if island:
        return island.group(1)
    return plain.rsplit('.', 1)[-1].split('$')[0]


def read_changes(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise FixError(f'{path}:{number}: expected instance, pin, present net and new net, got {line.strip()!r}')
            instance, pin, present, new = words
            rows.append((instance, pin, None if present == '-' else present, new))
    if not rows:
        raise FixError(f'{path}: no changes')
    return rows


def read_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'MACRO':
                    macro = {'name': words[1], 'size': None, 'pins': {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif key == 'PIN':
                    pin = words[1]
                    macro['pins'].setdefault(pin, [])
                elif key == 'OBS':
                    pin = None
                elif key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT' and pin is not None:
                    numbers = [word for word in words[1:] if word != ';']
                    if numbers[0] == 'MASK':
                        numbers = numbers[2:]
                    macro['pins'][pin].append((layer, *(float(value) for value in numbers[:4])))
                elif key == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro['name']:
                        macro = None
    return {name: macro for name, macro in macros.items() if macro['size'] is not None}


def via_layers(name, layer):
    match = VIA_LAYERS.search(name)
    if match:
        return 'M' + match.group(1), 'M' + match.group(2)
    return layer, layer


def parse_net(text):
    """Connections and routing of one NETS statement, coordinates in DEF units."""
    tokens = TOKEN.findall(text.rstrip().rstrip(';'))
    net = {'name': tokens[1], 'connections': [], 'wires': [], 'vias': [], 'rects': [], 'routed': False}
    index = 2
    while index < len(tokens) and tokens[index] == '(':
        close = tokens.index(')', index)
        net['connections'].append((tokens[index + 1], tokens[index + 2]))
        index = close + 1

    while index < len(tokens):
        if tokens[index] == '+' and index + 1 < len(tokens) and tokens[index + 1] in ROUTING:
            net['routed'] = True
            index = parse_routing(tokens, index + 2, net)
        else:
            index += 1
    return net


def parse_routing(tokens, index, net):
    layer = None
    path = []
    last = None

    def finish():
        if len(path) > 1:
            net['wires'].append((layer, list(path)))
        path.clear()

    starting = True
    while index < len(tokens) and tokens[index] != '+':
        token = tokens[index]
        if starting:
            layer = token
            index += 1
            while index < len(tokens) and tokens[index] in ('TAPER', 'TAPERRULE', 'STYLE'):
                index += 1 if tokens[index] == 'TAPER' else 2
            starting = False
            continue
        if token == 'NEW':
            finish()
            starting = True
            index += 1
        elif token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            last = (x, y)
            path.append(last)
            index = close + 1
        elif token == 'RECT':
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            net['rects'].append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        elif token == 'VIRTUAL':
            finish()
            index += 1
        elif token == 'MASK':
            index += 2
        else:
            lower, upper = via_layers(token, layer)
            net['vias'].append((last[0], last[1], token, lower, upper))
            finish()
            layer = upper if layer == lower else lower
            path.append(last)
            index += 1
    finish()
    return index


def read_def(path, wanted_nets):
    """Components and the wanted nets of a DEF, read line by line in one pass."""
    design = {'path': path, 'name': '', 'units': None, 'die': None, 'components': {}, 'nets': {}}
    components = design['components']
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is not None:
                statement.append(line)
                if line.rstrip().endswith(';'):
                    net = parse_net(''.join(statement))
                    design['nets'][unescape(net['name'])] = net
                    statement = None
                continue
            if section == 'NETS':
                stripped = line.lstrip()
                if stripped.startswith('- '):
                    if unescape(stripped.split(None, 2)[1]) in wanted_nets:
                        if line.rstrip().endswith(';'):
                            net = parse_net(line)
                            design['nets'][unescape(net['name'])] = net
                        else:
                            statement = [line]
                elif stripped.startswith('END NETS'):
                    section = None
            elif section == 'COMPONENTS':
                if line.startswith('END COMPONENTS'):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[unescape(name)] = {'name': name, 'master': master, 'x': int(x), 'y': int(y),
                                                  'orient': orient}
            elif line.startswith('COMPONENTS'):
                section = 'COMPONENTS'
            elif line.startswith('NETS'):
                section = 'NETS'
            elif line.startswith('UNITS DISTANCE MICRONS'):
                design['units'] = int(line.split()[3])
            elif line.startswith('DESIGN '):
                design['name'] = line.split()[1]
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                design['die'] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if design['units'] is None or design['die'] is None or not components:
        raise FixError(f'{path}: no UNITS DISTANCE MICRONS, no DIEAREA or no placed components')
    return design


def cell_box(component, macros, units):
    width, height = (round(value * units) for value in macros[component['master']]['size'])
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def pin_boxes(component, pin, macros, units):
    macro = macros[component['master']]
    if pin not in macro['pins'] or not macro['pins'][pin]:
        raise FixError(f"{macro['name']} has no pin {pin} with shapes in the LEFs")
    width, height = (value * units for value in macro['size'])
    place = {'N': lambda x, y: (x, y), 'S': lambda x, y: (width - x, height - y),
             'FN': lambda x, y: (width - x, y), 'FS': lambda x, y: (x, height - y),
             'W': lambda x, y: (height - y, x), 'E': lambda x, y: (y, width - x),
             'FW': lambda x, y: (y, x), 'FE': lambda x, y: (height - y, width - x)}[component['orient']]
    boxes = []
    for layer, x1, y1, x2, y2 in macro['pins'][pin]:
        (ax, ay), (bx, by) = place(x1 * units, y1 * units), place(x2 * units, y2 * units)
        boxes.append((layer, component['x'] + min(ax, bx), component['y'] + min(ay, by),
                      component['x'] + max(ax, bx), component['y'] + max(ay, by)))
    return boxes


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def reaches(net, boxes, reach):
    """True when some wire, patch or via of the net lands on one of the pin shapes."""
    for layer, x1, y1, x2, y2 in boxes:
        pin = (x1 - reach, y1 - reach, x2 + reach, y2 + reach)
        for wire_layer, points in net['wires']:
            if wire_layer != layer:
                continue
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if overlaps((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)), pin):
                    return True
        for rect_layer, *rect in net['rects']:
            if rect_layer == layer and overlaps(rect, pin):
                return True
        for x, y, _, lower, upper in net['vias']:
            if layer in (lower, upper) and overlaps((x, y, x, y), pin):
                return True
    return False


def check(rows, fixed, base, macros):
    """Every named cell, net and pin as the change file says, or a list of what is not."""
    faults = []
    components = fixed['components']
    units = fixed['units']
    for instance, pin, present, new in rows:
        if instance not in components:
            faults.append(f'cell {instance} is not placed in {fixed["path"]}')
            continue
        if components[instance]['master'] not in macros:
            faults.append(f'cell {instance} is a {components[instance]["master"]}, which no LEF describes')
            continue
        if new not in fixed['nets']:
            faults.append(f'net {new} is not in {fixed["path"]}')
        else:
            net = fixed['nets'][new]
            if (components[instance]['name'], pin) not in net['connections']:
                faults.append(f'{instance} {pin} is not on net {new} in {fixed["path"]}')
            elif not net['routed']:
                faults.append(f'net {new} has no routing in {fixed["path"]}')
            else:
                try:
                    if not reaches(net, pin_boxes(components[instance], pin, macros, units), PIN_REACH_UM * units):
                        faults.append(f'no wire of net {new} lands on {instance} {pin} in {fixed["path"]}')
                except FixError as error:
                    faults.append(str(error))
        if present is None:
            continue
        if present in fixed['nets']:
            if (components[instance]['name'], pin) in fixed['nets'][present]['connections']:
                faults.append(f'{instance} {pin} is still on net {present} in {fixed["path"]}')
        elif base is None:
            faults.append(f'net {present} is not in {fixed["path"]}')
        if base is not None:
            if present not in base['nets']:
                faults.append(f'net {present} is not in {base["path"]}')
            elif (base['components'].get(instance, {}).get('name'), pin) not in base['nets'][present]['connections']:
                faults.append(f'{instance} {pin} is not on net {present} in {base["path"]}')
    return faults


def net_cells(designs, names):
    cells = set()
    faults = []
    for design in designs:
        for name in names:
            net = design['nets'].get(name)
            if net is None:
                continue
            for instance, _ in net['connections']:
                if instance == 'PIN':
                    continue
                if unescape(instance) not in design['components']:
                    faults.append(f'net {name} joins {unescape(instance)}, which is not placed in {design["path"]}')
                else:
                    cells.add(unescape(instance))
    return cells, faults


def draw_net(axes, net, units, style):
    for layer, points in net['wires']:
        colour = style.get('colour') or LAYER_COLOURS.get(layer, 'black')
        axes.plot([x / units for x, _ in points], [y / units for _, y in points], color=colour,
                  linewidth=style['width'], linestyle=style['line'], solid_capstyle='butt', zorder=style['z'])
    for layer, x1, y1, x2, y2 in net['rects']:
        colour = style.get('colour') or LAYER_COLOURS.get(layer, 'black')
        axes.add_patch(Rectangle((x1 / units, y1 / units), (x2 - x1) / units, (y2 - y1) / units,
                                 color=colour, alpha=0.6 if 'colour' not in style else 0.3, linewidth=0,
                                 zorder=style['z']))
    if net['vias']:
        axes.scatter([x / units for x, *_ in net['vias']], [y / units for _, y, *_ in net['vias']],
                     **style['via'], zorder=style['z'] + 0.5)


def bands(boxes, die, margin, gap):
    """Stretches of y that hold a cell of the fix, joined where they are less than gap apart."""
    spans = sorted((max(box[1] - margin, die[1]), min(box[3] + margin, die[3])) for box in boxes)
    merged = [list(spans[0])]
    for low, high in spans[1:]:
        if low - merged[-1][1] <= gap:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(span) for span in reversed(merged)]


def outline(axes, box, units, **style):
    x1, y1, x2, y2 = (value / units for value in box)
    axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, **style))


def label_changed(axes, names, boxes, units, span):
    """Labels below the rewired cells, staggered in two levels so that neighbours in a row stay apart."""
    rows = {}
    for name in names:
        rows.setdefault(boxes[name][1], []).append(name)
    for row in rows.values():
        for level, name in enumerate(sorted(row, key=lambda cell: boxes[cell][0])):
            x1, y1, x2, y2 = (value / units for value in boxes[name])
            if not span[0] <= (y1 + y2) / 2 <= span[1]:
                continue
            axes.annotate(short_name(name), xy=((x1 + x2) / 2, y1), xytext=((x1 + x2) / 2, y1 - 0.45 - 0.4 * (level % 2)),
                          fontsize=7, weight='bold', ha='center', va='top', zorder=9,
                          bbox={'boxstyle': 'round,pad=0.15', 'facecolor': 'white', 'edgecolor': CHANGED_EDGE,
                                'linewidth': 0.5, 'alpha': 0.9},
                          arrowprops={'arrowstyle': '-', 'color': CHANGED_EDGE, 'linewidth': 0.6})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF with the fix')
    parser.add_argument('--base', help='routed DEF before the fix, drawn dashed')
    parser.add_argument('--changes', required=True, help='rows of instance, pin, present net and new net')
    parser.add_argument('--out', required=True)
    parser.add_argument('--margin', type=float, default=2.0, help='um round the cells of the fix')
    parser.add_argument('--gap', type=float, default=6.0,
                        help='a stretch of y longer than this in um without cells of the fix is cut out')
    parser.add_argument('--lef', action='append', default=[], help="LEF beyond the platform's cells, such as a block abstract")
    parser.add_argument('--title', default='')
    args = parser.parse_args()
    started = time.time()

    try:
        rows = read_changes(args.changes)
        rows = [(unescape(instance), pin, present and unescape(present), unescape(new))
                for instance, pin, present, new in rows]
        changed_nets = sorted({net for row in rows for net in row[2:] if net is not None})
        changed_cells = list(dict.fromkeys(row[0] for row in rows))
        flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
        macros = read_macros([os.path.join(flow_home, path) for path in PLATFORM_LEFS] + args.lef)
        fixed = read_def(args.def_file, set(changed_nets))
        base = read_def(args.base, set(changed_nets)) if args.base else None
        faults = check(rows, fixed, base, macros)
        designs = [fixed] + ([base] if base else [])
        linked, net_faults = net_cells(designs, changed_nets)
        faults += net_faults
    except (FixError, OSError) as error:
        sys.exit(f'fix_picture: {error}')

    # Old wires are drawn over the new placement, so no cell of the fix may have moved
    units = fixed['units']
    components = fixed['components']
    named = set(changed_cells) | linked
    if base is not None:
        if base['units'] != units:
            faults.append(f'{args.base} has {base["units"]} DEF units per um, {args.def_file} has {units}')
        for name in sorted(named):
            old = base['components'].get(name)
            new = components.get(name)
            if old and new and (old['x'], old['y'], old['orient']) != (new['x'], new['y'], new['orient']):
                faults.append(f'{name} moved between {args.base} and {args.def_file}')
    unknown = sorted({components[name]['master'] for name in named
                      if name in components and components[name]['master'] not in macros})
    faults += [f'no LEF gives the size of {master}; add it with --lef' for master in unknown]
    if faults:
        faults = list(dict.fromkeys(faults))
        sys.exit('fix_picture: ' + '\n  '.join(['the fix does not match the change file:'] + faults))

    # Area and its bands
    boxes = {name: cell_box(components[name], macros, units) for name in named}
    margin = round(args.margin * units)
    die = fixed['die']
    left = max(min(box[0] for box in boxes.values()) - margin, die[0])
    right = min(max(box[2] for box in boxes.values()) + margin, die[2])
    spans = bands(boxes.values(), die, margin, round(args.gap * units))
    area = (left, spans[-1][0], right, spans[0][1])
    inside = set()
    unsized = set()
    shown = []
    for name, component in components.items():
        if component['master'] not in macros:
            unsized.add(component['master'])
            if left <= component['x'] <= right and area[1] <= component['y'] <= area[3]:
                inside.add(component['master'])
            continue
        box = cell_box(component, macros, units)
        if overlaps(box, area) and any(overlaps(box, (left, low, right, high)) for low, high in spans):
            shown.append((name, box))
    if inside:
        sys.exit(f'fix_picture: no LEF gives the size of {", ".join(sorted(inside))}; add it with --lef')

    # A block placed outside the area can still reach into it, and without its LEF it is left blank
    if unsized:
        print(f'fix_picture: no size for {", ".join(sorted(unsized))}, so such cells are not drawn '
              f'(add a LEF with --lef)', file=sys.stderr)

    # Page layout in inches, one um the same length on both axes
    width_um = (right - left) / units
    heights_um = [(high - low) / units for low, high in spans]
    page_width, margin_left, margin_right, margin_top, margin_bottom, cut = 8.0, 0.75, 0.2, 0.45, 1.05, 0.4
    scale = (page_width - margin_left - margin_right) / width_um
    page_height = margin_top + margin_bottom + scale * sum(heights_um) + cut * (len(spans) - 1)
    figure = plt.figure(figsize=(page_width, page_height), dpi=150)
    top = page_height - margin_top
    panels = []
    for (low, high), height_um in zip(spans, heights_um):
        top -= scale * height_um
        axes = figure.add_axes((margin_left / page_width, top / page_height,
                                scale * width_um / page_width, scale * height_um / page_height))
        axes.set_xlim(left / units, right / units)
        axes.set_ylim(low / units, high / units)
        panels.append((axes, (low / units, high / units)))
        top -= cut

    # Old wires go on top, so a kept wire shows dashes inside its colour and a removed one shows dashes alone
    old_style = {'colour': '0.15', 'width': 0.6, 'line': (0, (2.5, 2)), 'z': 6,
                 'via': {'s': 7, 'marker': 'x', 'color': '0.15', 'linewidths': 0.5}}
    new_style = {'width': 1.4, 'line': '-', 'z': 5,
                 'via': {'s': 4, 'marker': 's', 'facecolor': 'white', 'edgecolor': 'black', 'linewidths': 0.4}}
    others = sorted(linked - set(changed_cells))
    for axes, span in panels:
        band = (left, span[0] * units, right, span[1] * units)
        placed = [Rectangle((box[0] / units, box[1] / units), (box[2] - box[0]) / units, (box[3] - box[1]) / units)
                  for name, box in shown if name not in named and overlaps(box, band)]
        axes.add_collection(PatchCollection(placed, facecolor='none', edgecolor='0.82', linewidth=0.4, zorder=1))
        for name in others:
            outline(axes, boxes[name], units, fill=False, edgecolor='0.3', linewidth=0.9, zorder=2)
            x1, y1, x2, y2 = (value / units for value in boxes[name])
            axes.text((x1 + x2) / 2, (y1 + y2) / 2, short_name(name), fontsize=4.5, color='0.25', ha='center',
                      va='center', rotation=90, zorder=8, clip_on=True)
        for name in changed_cells:
            outline(axes, boxes[name], units, facecolor=CHANGED_FILL, edgecolor=CHANGED_EDGE, linewidth=1.0, zorder=2)
        label_changed(axes, changed_cells, boxes, units, span)
        for name in changed_nets:
            if base is not None and name in base['nets']:
                draw_net(axes, base['nets'][name], units, old_style)
            if name in fixed['nets']:
                draw_net(axes, fixed['nets'][name], units, new_style)
        axes.set_aspect('equal', adjustable='box')
        axes.tick_params(labelsize=7)

    # Cuts between the bands
    for (upper, span), (lower, _) in zip(panels, panels[1:]):
        upper.tick_params(labelbottom=False)
        for axes, edge in ((upper, 0), (lower, 1)):
            axes.spines['bottom' if edge == 0 else 'top'].set_linestyle((0, (4, 3)))
            axes.plot([0, 1], [edge, edge], transform=axes.transAxes, linestyle='none', marker=(2, 0, -30),
                      markersize=10, color='black', clip_on=False)
        lower_top = lower.get_ylim()[1]
        box = upper.get_position()
        figure.text(box.x0 + box.width / 2, box.y0 - cut / 2 / page_height,
                    f'{span[0] - lower_top:.1f} um of y without cells of the fix left out', fontsize=7,
                    style='italic', ha='center', va='center')

    wires = sum(len(fixed['nets'][name]['wires']) for name in changed_nets if name in fixed['nets'])
    vias = sum(len(fixed['nets'][name]['vias']) for name in changed_nets if name in fixed['nets'])
    layers = sorted({layer for name in changed_nets if name in fixed['nets']
                     for layer, *_ in fixed['nets'][name]['wires'] + fixed['nets'][name]['rects']})
    handles = [Line2D([], [], color=LAYER_COLOURS.get(layer, 'black'), linewidth=1.4, label=layer) for layer in layers]
    handles.append(Line2D([], [], linestyle='none', marker='s', markersize=3, markerfacecolor='white',
                          markeredgecolor='black', label='via'))
    if base is not None:
        handles.append(Line2D([], [], color='0.15', linewidth=0.6, linestyle=(0, (2.5, 2)), marker='x',
                              markersize=3, label='routing before the fix'))
    handles.append(Patch(facecolor=CHANGED_FILL, edgecolor=CHANGED_EDGE, label='rewired cells'))
    handles.append(Patch(fill=False, edgecolor='0.3', label='other cells on changed nets'))
    handles.append(Patch(fill=False, edgecolor='0.82', label='placed cells'))

    bottom = panels[-1][0]
    bottom.set_xlabel('x (um)', fontsize=8)
    ticks = bottom.get_xticks()
    for axes, _ in panels:
        axes.yaxis.set_major_locator(MultipleLocator(ticks[1] - ticks[0]))
    figure.text(0.15 / page_width, 0.5 + (margin_bottom - margin_top) / 2 / page_height, 'y (um)', rotation=90,
                fontsize=8, va='center')
    figure.suptitle(args.title or f'{fixed["name"]}: metal fix of {len(changed_cells)} cells and {len(changed_nets)} nets',
                    y=1 - 0.15 / page_height, fontsize=10)
    figure.legend(handles=handles, loc='lower center', bbox_to_anchor=(0.5, 0.05 / page_height), ncol=6,
                  frameon=False, fontsize=7)
    figure.savefig(args.out)
    print(f'{args.out}: {len(changed_cells)} rewired cells, {len(others)} other cells, '
          f'{len(changed_nets)} nets with {wires} wires and {vias} vias, {width_um:.1f} um wide in '
          f'{len(spans)} bands of {", ".join(f"{height:.1f}" for height in heights_um)} um, '
          f'{time.time() - started:.1f} s')


if __name__ == '__main__':
    main()
