#!/usr/bin/env python3
"""Free M6 and M7 tracks over the prefetch macros of a routed DEF."""
import re
import sys

TECH_LEF = '/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef'
LAYERS = ('M6', 'M7')
PITCH = 64
WIDTH = 32
SPACING = 32
MACRO = (16720, 84000)


def lef_vias(path):
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'VIA':
            name = words[1]
            vias[name] = []
        elif words[0] == 'END' and name and words[1:2] == [name]:
            name = None
        elif name and words[0] == 'LAYER':
            layer = words[1]
        elif name and words[0] == 'RECT' and layer in LAYERS:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            vias[name].append((layer, x1, y1, x2, y2))
    return vias


def def_via(text):
    shapes = []
    for layer, x1, y1, x2, y2 in re.findall(r'RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
        if layer in LAYERS:
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
    rule = re.search(r'CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) .*ENCLOSURE (\d+) (\d+) (\d+) (\d+)', text)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty = rule.groups()
        rows, cols = 1, 1
        rowcol = re.search(r'ROWCOL (\d+) (\d+)', text)
        if rowcol:
            rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
        width = cols * int(cut_x) + (cols - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
            if layer in LAYERS:
                shapes.append((layer, -width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
    return shapes


def main(def_path):
    vias = lef_vias(TECH_LEF)
    macros = []
    shapes = {layer: [] for layer in LAYERS}
    section = None
    via_text = ''
    point = re.compile(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)')
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] in ('VIAS', 'COMPONENTS', 'SPECIALNETS', 'NETS'):
            section = words[0]
            continue
        if words[0] == 'END' and words[1:2] == [section]:
            section = None
            continue
        if section == 'VIAS':
            via_text += line
            if line.rstrip().endswith(';'):
                name = via_text.split()[1]
                vias[name] = def_via(via_text)
                via_text = ''
        elif section == 'COMPONENTS' and re.match(r'\s*- u_prefetch\.g_queue\\\[\d\\\]\.u_lane\.u_sram\.u_macro ', line):
            place = re.search(r'\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)', line)
            if place:
                x, y = map(int, place.groups())
                macros.append((x, y, x + MACRO[0], y + MACRO[1]))
        elif section in ('SPECIALNETS', 'NETS'):
            found = re.search(r'(?:ROUTED|FIXED|COVER|NEW) (\S+)(.*)', line)
            if not found:
                continue
            layer, rest = found.groups()
            width = WIDTH
            special = re.match(r' (\d+)', rest)
            if section == 'SPECIALNETS' and special:
                width = int(special.group(1))
            points = point.findall(rest)
            tail = rest[rest.rfind(')') + 1:].replace(';', '').split()
            coords = []
            for x, y in points:
                x = coords[-1][0] if x == '*' else int(x)
                y = coords[-1][1] if y == '*' else int(y)
                coords.append((x, y))
            if layer in LAYERS and len(coords) >= 2 and width > 0:
                half = width // 2
                for (x1, y1), (x2, y2) in zip(coords, coords[1:]):
                    shapes[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            if tail and tail[0] in vias and coords:
                x, y = coords[-1]
                for via_layer, x1, y1, x2, y2 in vias[tail[0]]:
                    shapes[via_layer].append((x + x1, y + y1, x + x2, y + y2))
            patch = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', rest)
            if patch and layer in LAYERS and coords:
                x, y = coords[-1]
                x1, y1, x2, y2 = map(int, patch.groups())
                shapes[layer].append((x + x1, y + y1, x + x2, y + y2))
    if len(macros) != 8:
        sys.exit(f'band_tracks: {len(macros)} prefetch macros found, 8 expected')
    keep = WIDTH // 2 + SPACING
    print('macro x (um)  M6 tracks free across (of all)  M7 tracks free along (of all)')
    totals = [0, 0, 0, 0]
    for x1, y1, x2, y2 in sorted(macros):
        # M6 runs east-west, so a track is free when nothing lies within reach of it across the macro.
        blocked6 = set()
        for sx1, sy1, sx2, sy2 in shapes['M6']:
            if sx2 <= x1 or sx1 >= x2 or sy2 <= y1 - keep or sy1 >= y2 + keep:
                continue
            for track in range((sy1 - keep) // PITCH, (sy2 + keep) // PITCH + 1):
                if sy1 - keep < track * PITCH + 16 < sy2 + keep:
                    blocked6.add(track)
        tracks6 = [t for t in range(y1 // PITCH + 1, y2 // PITCH) if y1 <= t * PITCH + 16 <= y2]
        free6 = sum(t not in blocked6 for t in tracks6)
        blocked7 = set()
        for sx1, sy1, sx2, sy2 in shapes['M7']:
            if sy2 <= y1 or sy1 >= y2 or sx2 <= x1 - keep or sx1 >= x2 + keep:
                continue
            for track in range((sx1 - keep) // PITCH, (sx2 + keep) // PITCH + 1):
                if sx1 - keep < track * PITCH + 16 < sx2 + keep:
                    blocked7.add(track)
        tracks7 = [t for t in range(x1 // PITCH + 1, x2 // PITCH) if x1 <= t * PITCH + 16 <= x2]
        free7 = sum(t not in blocked7 for t in tracks7)
        totals = [a + b for a, b in zip(totals, (free6, len(tracks6), free7, len(tracks7)))]
        print(f'{x1 / 1000:8.2f}      {free6:5d} of {len(tracks6):5d}                  {free7:5d} of {len(tracks7):5d}')
    print(f'all           {totals[0]:5d} of {totals[1]:5d} ({100 * totals[0] / totals[1]:.1f}%)        '
          f'{totals[2]:5d} of {totals[3]:5d} ({100 * totals[2] / totals[3]:.1f}%)')


if __name__ == '__main__':
    main(sys.argv[1])
