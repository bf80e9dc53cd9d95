#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The DEF reader of the GDS merge puts the placement blockage over the outline's notch on the
# first free number, 31/0, which neither of the kit's maps names. It is a marker, not a mask.
MERGE_LAYERS = {(31, 0): 'PLACEMENT_BLK'}

# V0 joins the cells' local interconnect to M1 and is drawn inside the cells alone, so it counts
# with the base layers as their contact.
METAL_STACK = ['M1', 'V1', 'M2', 'V2', 'M3', 'V3', 'M4', 'V4', 'M5', 'V5', 'M6', 'V6', 'M7', 'V7',
               'M8', 'V8', 'M9', 'V9']
TILE_UM = 20.0


class CompareError(Exception):
    pass


# LAYER NAMES
# The platform's layer properties name every kit layer, and its technology file's layer map adds
# the few that the DEF reader writes (DIEAREA, COMP).
def read_layer_names(platform):
    folder = os.path.join(platform, 'KLayout')
    names = {}
    try:
        tree = ElementTree.parse(os.path.join(folder, 'asap7.lyp'))
        for entry in tree.iter('properties'):
            source = entry.findtext('source') or ''
            match = re.match(r'(\d+)/(\d+)@', source)
            name = ' '.join(re.sub(r'\d+\s*/\s*\d+|\s-\s*$', '', entry.findtext('name') or '').split())
            if match and name:
                names[(int(match.group(1)), int(match.group(2)))] = name
        technology = ElementTree.parse(os.path.join(folder, 'asap7.lyt'))
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError('layer map: %s' % error)
    for mapping in technology.iter('layer-map'):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ''):
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise CompareError('no layer names in %s' % folder)
    names.update(MERGE_LAYERS)
    return names


def level(name):
    word = name.split('.')[0].split()[0]
    return METAL_STACK.index(word) + 1 if word in METAL_STACK else 0


# LAYOUTS
def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError('%s is missing' % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError('%s: %s' % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError('%s has %d top cells' % (path, len(tops)))
    return layout


def layer_keys(layout):
    return set((info.layer, info.datatype) for info in layout.layer_infos())


# Layers that each cell draws, its children included.
def drawn_layers(layout):
    drawn = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        keys = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            keys |= drawn[child]
        drawn[cell_index] = keys
    return drawn


def placements(layout):
    top = layout.top_cell()
    found = {}
    for inst in top.each_inst():
        trans = inst.trans
        array = (inst.na, inst.nb, inst.a.x, inst.a.y, inst.b.x, inst.b.y) if inst.is_regular_array() else None
        key = (inst.cell.name, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror(), inst.cplx_trans.mag, array)
        found[key] = found.get(key, 0) + 1
    return found


# XOR
# Flat regions cut in tiles on a few threads. Deep regions ran on one thread alone here and took
# twice as long, because the top cell's 600,000 via instances leave little hierarchy to reuse.
class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area += obj.area()
        self.box += obj.bbox()


def xor_layer(old, new, key, threads):
    processor = db.TilingProcessor()
    for name, layout in (('old', old), ('new', new)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, layout.top_cell().begin_shapes_rec(index))
    # The frame keeps the tiles, and with them _tile, on a layer that holds texts alone.
    processor.dbu = old.dbu
    processor.frame = old.top_cell().dbbox() + new.top_cell().dbbox()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    difference = Difference()
    processor.output('difference', difference)
    processor.queue('_output(difference, (old ^ new) & _tile, false)')
    processor.execute('xor %d/%d' % key)
    return difference


# COMPARISON
def compare(arguments):
    started = time.time()
    names = read_layer_names(os.path.join(arguments.flow_home, 'platforms', 'asap7'))
    if level(arguments.lowest) == 0:
        raise CompareError('--lowest %s is not a metal or via layer' % arguments.lowest)
    old = read_gds(arguments.old)
    new = read_gds(arguments.new)
    if old.dbu != new.dbu:
        raise CompareError('database units differ: %g and %g um' % (old.dbu, new.dbu))
    if old.top_cell().name != new.top_cell().name:
        raise CompareError('top cells differ: %s and %s' % (old.top_cell().name, new.top_cell().name))
    keys = sorted(layer_keys(old) | layer_keys(new))
    unknown = ['%d/%d' % key for key in keys if key not in names]
    if unknown:
        raise CompareError('layers not in the kit map: %s' % ' '.join(unknown))

    # Placements
    # A placement that changed counts on every layer its cell draws, so a swap between cells of
    # the same shapes still shows. Cells that draw metal and vias alone are the router's vias,
    # whose pads on a pin change no mask, so they are left to the XOR.
    moved = {key: 0 for key in keys}
    via_changes = 0
    empty_cells = []
    old_places = placements(old)
    new_places = placements(new)
    drawn = {}
    for layout in (old, new):
        for index, layers in drawn_layers(layout).items():
            drawn.setdefault(layout.cell(index).name, set()).update(layers)
    for place in set(old_places) | set(new_places):
        changes = abs(old_places.get(place, 0) - new_places.get(place, 0))
        if not changes:
            continue
        layers = drawn.get(place[0], set())
        if not layers:
            empty_cells.append(place[0])
        elif all(level(names[key]) for key in layers):
            via_changes += changes
        else:
            for key in layers:
                moved[key] += changes

    print('%-8s %-18s %14s %11s  %s' % ('layer', 'name', 'xor (um2)', 'placements', 'result'))
    differing = []
    for key in keys:
        difference = xor_layer(old, new, key, arguments.threads)
        area = difference.area * old.dbu * old.dbu
        differs = difference.area > 0 or moved[key] > 0
        where = ''
        if difference.area > 0:
            where = '  at %s um' % difference.box.to_dtype(old.dbu)
        print('%-8s %-18s %14.4f %11d  %s%s' % (
            '%d/%d' % key, names[key], area, moved[key], 'differs' if differs else 'same', where), flush=True)
        if differs:
            differing.append(key)

    print('placements changed: %d of via cells (left to the XOR), %d of cells without layout' % (
        via_changes, len(empty_cells)))
    print('layers that differ: %s' % (' '.join(names[key] for key in differing) or 'none'))
    metals = [key for key in differing if level(names[key])]
    lowest = min(metals, key=lambda key: level(names[key])) if metals else None
    print('lowest changed metal: %s' % (METAL_STACK[level(names[lowest]) - 1] if lowest else 'none'))

    problems = ['%s (%d/%d) differs below %s' % (names[key], key[0], key[1], arguments.lowest)
                for key in differing if level(names[key]) < level(arguments.lowest)]
    lowest_layer = min(differing, key=lambda key: level(names[key])) if differing else None
    if lowest_layer and level(names[lowest_layer]) == 0:
        problems.insert(0, 'the lowest changed layer is not a metal or via layer')
    problems += ['%s, which has no layout in the stream, is placed differently' % name
                 for name in sorted(set(empty_cells))]
    verdict = '%d of %d layers differ, lowest changed %s, %.0f s' % (
        len(differing), len(keys), names[lowest_layer] if lowest_layer else 'none', time.time() - started)
    if problems:
        for problem in problems:
            print('      %s' % problem)
        print('MASKS FAIL %s' % verdict)
        return 1
    print('MASKS PASS %s' % verdict)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old', metavar='OLD_GDS')
    parser.add_argument('new', metavar='NEW_GDS')
    parser.add_argument('--lowest', default='M1', help='lowest metal or via layer that may change (default M1)')
    parser.add_argument('--threads', type=int, default=3)
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME'), help='flow folder with the kit platform')
    arguments = parser.parse_args()
    if not arguments.flow_home:
        print('MASKS FAIL no --flow-home and no FLOW_HOME to find the layer map')
        return 1
    try:
        return compare(arguments)
    except (CompareError, OSError, RuntimeError) as error:
        print('MASKS FAIL %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
