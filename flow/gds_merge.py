import os
import re
import sys

import pya

platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
design = 'corby_ra'

# The SRAM macros have no layout in the kit and stay empty boxes in the stream.
may_be_empty = re.compile(r'^(fakeram.*|fakeregfile.*)$')

# LAYERS AND LEF
# The layer map comes from the platform's technology file. Its LEF paths are relative to the DEF,
# so they are given here in full, or the stream would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
options = technology.load_layout_options
lef_dir = os.path.join(platform, 'lef')
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, 'asap7_tech_1x_201209.lef')]
    + [os.path.join(lef_dir, 'asap7sc7p5t_28_%s_1x_220121a.lef' % vt) for vt in ('R', 'L', 'SL')]
    + [os.path.join(lef_dir, name + '.lef')
       for name in ('fakeram_256x64', 'fakeram7_256x32', 'fakeram7_64x28', 'fakeregfile_64x64')])

# ROUTED DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit('no cell %s in %s' % (design, def_file))

# The cells hold only their LEF abstracts now. Those are cleared, vias excepted, and the kit's
# layouts are read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA'):
        cell.clear()
for vt in ('R', 'L', 'SL'):
    layout.read(os.path.join(platform, 'gds', 'asap7sc7p5t_28_%s_220121a.gds' % vt))

# Every cell under the top must have a layout now, the SRAMs excepted.
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(layout.cell(design))
missing = []
for cell in stream.each_cell():
    if cell.cell_index() == stream_top.cell_index():
        continue
    if cell.is_empty() and not may_be_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit('cells without a layout: %s' % ' '.join(sorted(missing)))

stream.write(gds_file)
print('GDS %s: %d cells under %s' % (gds_file, stream.cells() - 1, design))
