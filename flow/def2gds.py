# ============================================================================
# def2gds.py - stream a routed DEF with its cells' layouts
# ============================================================================
#
# Run by KLayout in batch mode, with these variables:
#   tech      the platform's KLayout technology (.lyt)
#   def_file  the routed DEF
#   lefs      technology LEF first, then cell and macro LEFs
#   gds       GDS files of the standard cells and of any hardened block
#   empty     regular expression of macros that may stay without layout
#   out       the GDS to write

import re
import sys

import klayout.db as db

lefs = lefs.split()
layouts = gds.split()
may_be_empty = re.compile(empty) if empty else None

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given whole: the technology's own are relative to where the
# DEF lies, and a stream from elsewhere would lose its vias
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# Cells and macros come in as empty cells, to be filled from their GDS
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells. The DEF reader leaves each cell with its LEF pins, so the GDS must
# replace that content, not add to it or be skipped. A block's GDS holds the
# standard cells again, as drawn in their own files.
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in layouts:
    layout.read(path, cells)

# Keep only the design's own hierarchy
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.is_leaf() and not (may_be_empty and may_be_empty.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    sys.exit(f"def2gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")

# A hardened block whose layout comes from its GDS is placed before that
# layout is known, so a mirrored one lands as if it had no height. Such an
# instance is moved until its outline's lower left corner lies where the
# DEF places it.
blocks = set()
for path in lefs:
    with open(path) as lef:
        blocks |= set(re.findall(r"^MACRO\s+(\S+)\s*\n(?:(?!^END).*\n)*?\s*CLASS\s+BLOCK\b", lef.read(), re.M))
placed = {}
with open(def_file) as design:
    text = design.read()
def_units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
for name, master, x, y in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
    if master in blocks:
        placed.setdefault(master, set()).add((int(x), int(y)))
for inst in list(top.each_inst()):
    cell = inst.cell
    if cell.name not in blocks or cell.is_empty():
        continue
    trans = inst.dcplx_trans
    outline = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), 0, 0) * cell.dbbox()
    corner = (round((trans.disp.x + outline.left) * def_units), round((trans.disp.y + outline.bottom) * def_units))
    if corner in placed.get(cell.name, set()):
        continue
    origin = (round(trans.disp.x * def_units), round(trans.disp.y * def_units))
    if origin not in placed.get(cell.name, set()):
        sys.exit(f"def2gds: no DEF placement of {cell.name} at {trans.disp}")
    inst.dcplx_trans = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(),
                                     trans.disp.x - outline.left, trans.disp.y - outline.bottom)

# The DEF's pins come in on the pin datatype alone. They are copied to the
# drawn metal, so that a parent's wires and the rule deck meet them.
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, drawn_datatype)
        top.shapes(drawn).insert(top.shapes(index))

# No dates in the file, so that the same DEF streams to the same bytes and a
# rebuilt level keeps the GDS that its sign-off judged
save = db.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"def2gds: wrote {out} with {len(list(top.called_cells()))} cells")
