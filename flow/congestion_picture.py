#!/usr/bin/env python3
"""Draw placed DEFs' cell density, macros and global-route overflow side by side in one PNG.

usage: congestion_picture.py OUT.png PLACED.def CONGESTION.rpt [PLACED.def CONGESTION.rpt ...]
"""
import re
import struct
import sys
import zlib


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    unit = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / unit for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    start = text.index('\nCOMPONENTS')
    body = text[start:text.index('END COMPONENTS', start)]
    cells = []
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', body):
        cells.append((match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit))
    return die, cells


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            master = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


# CONGESTION REPORT
def read_overflow(path):
    with open(path) as handle:
        text = handle.read()
    pattern = (r'violation type: (\w+) congestion.*?congestion:(\d+)\s+'
               r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
    found = [(kind, int(amount), [float(v) for v in box])
             for kind, amount, *box in re.findall(pattern, text, re.S)]
    if 'violation type' in text and not found:
        raise SystemExit('%s: no congestion entry could be read' % path)
    return found


# PNG
def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


SCALE = 4.0                          # pixels a micrometre
GAP = 12                             # pixels between panels


def render(def_path, report_path, sizes):
    die, cells = read_def(def_path)
    overflow = read_overflow(report_path)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left, right = max(0, int(x0 * SCALE)), min(width - 1, int(x1 * SCALE))
        top, bottom = max(0, int((die[3] - y1) * SCALE)), min(height - 1, int((die[3] - y0) * SCALE))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    # Cell density in 2 um bins, grey
    bins = {}
    for master, x, y in cells:
        if master in sizes or master.startswith(('FILLER', 'DECAP', 'TAPCELL')):
            continue
        key = (int(x // 2), int(y // 2))
        bins[key] = bins.get(key, 0) + 1
    peak = max(bins.values()) if bins else 1
    for (bx, by), count in bins.items():
        level = 40 + int(140 * count / peak)
        fill(bx * 2, by * 2, bx * 2 + 2, by * 2 + 2, (level, level, level))

    # Macros, green
    for master, x, y in cells:
        if master in sizes:
            fill(x, y, x + sizes[master][0], y + sizes[master][1], (60, 140, 60))

    # Overflowing gcell edges, red for horizontal and blue for vertical, brighter for more tracks
    for kind, amount, (x0, y0, x1, y1) in overflow:
        level = min(255, 150 + 35 * amount)
        colour = (level, 30, 30) if kind.startswith('H') else (30, 30, level)
        fill(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5, colour)

    print('%s: %d overflowing gcell edges, %d tracks over' % (def_path, len(overflow), sum(a for _, a, _ in overflow)))
    return width, height, pixels


def main(out_path, *inputs):
    import os
    if not inputs or len(inputs) % 2:
        raise SystemExit(__doc__)
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    sizes = macro_sizes([os.path.join(platform, name + '.lef') for name in
                         ('fakeram_256x64', 'fakeram7_256x32', 'fakeram7_64x28', 'fakeregfile_64x64')])
    panels = [render(inputs[index], inputs[index + 1], sizes) for index in range(0, len(inputs), 2)]

    # Panels left to right, on white
    height = max(panel[1] for panel in panels)
    width = sum(panel[0] for panel in panels) + GAP * (len(panels) - 1)
    pixels = bytearray(b'\xff' * (width * height * 3))
    left = 0
    for panel_width, panel_height, panel in panels:
        for row in range(panel_height):
            start = (row * width + left) * 3
            pixels[start:start + panel_width * 3] = panel[row * panel_width * 3:(row + 1) * panel_width * 3]
        left += panel_width + GAP
    write_png(out_path, width, height, pixels)


if __name__ == '__main__':
    main(*sys.argv[1:])
