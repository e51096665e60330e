#!/usr/bin/env python3
"""Abstract pins of two releases: the same macro size, pins, directions and shapes."""
import argparse
import re
import sys


def read_pins(path):
    """Size and, for each pin, its direction, use and shapes (layer and rectangle) from a LEF abstract."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'SIZE' and pin is None:
                size = (words[1], words[3])
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = {'direction': None, 'use': None, 'shapes': []}
            elif pin is not None and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif pin is not None and words[0] == 'DIRECTION':
                pins[pin]['direction'] = words[1]
            elif pin is not None and words[0] == 'USE':
                pins[pin]['use'] = words[1]
            elif pin is not None and words[0] == 'PORT':
                in_port = True
            elif pin is not None and in_port and words[0] == 'LAYER':
                layer = words[1]
            elif pin is not None and in_port and words[0] == 'RECT':
                numbers = re.findall(r'-?\d+(?:\.\d+)?', line)
                pins[pin]['shapes'].append((layer, tuple(numbers[-4:])))
    for entry in pins.values():
        entry['shapes'].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--name', default='abstract_pins')
    args = parser.parse_args()

    problems = []
    try:
        reference_size, reference = read_pins(args.reference)
        candidate_size, candidate = read_pins(args.candidate)
    except OSError as error:
        print(f'CHECK {args.name} FAIL {error}')
        return 1
    if not reference:
        problems.append(f'no pins in {args.reference}')
    if reference_size != candidate_size:
        problems.append(f'size {candidate_size} against {reference_size}')
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            problems.append(f'pin {name} missing')
        elif name not in reference:
            problems.append(f'pin {name} added')
        elif reference[name] != candidate[name]:
            problems.append(f'pin {name} differs')
    for problem in problems[:20]:
        print(problem)
    if problems:
        print(f'CHECK {args.name} FAIL {len(problems)} differences in {len(reference)} pins')
        return 1
    shapes = sum(len(entry['shapes']) for entry in reference.values())
    print(f'CHECK {args.name} PASS {len(reference)} pins and {shapes} shapes equal, size {reference_size[0]} x {reference_size[1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
