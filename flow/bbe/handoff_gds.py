import argparse
import collections
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--design", required=True, help="top cell name")
parser.add_argument("--part", action="append", default=[], help="GDS of a block that the top places")
parser.add_argument("--library", action="append", default=[], help="GDS of the standard cells")
parser.add_argument("--out", required=True)
parser.add_argument("--cells", required=True, help="cell list to write")
arguments = parser.parse_args()


def is_empty(cell):
    return cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in cell.layout().layer_indexes())


def summary(cell):
    layout = cell.layout()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        count = cell.shapes(layer).size()
        if count:
            counts[(info.layer, info.datatype)] = count
    children = sorted(layout.cell(index).name for index in cell.each_child_cell())
    return counts, children


layout = db.Layout()
layout.read(arguments.top)
top = layout.cell(arguments.design)
if top is None:
    sys.exit(f"{arguments.top} holds no cell {arguments.design}")

# BLOCK LAYOUTS
# A block cell that the flow left empty takes the block's own GDS. A block
# that the top already holds must match it, or the top was written from an
# older block.
merged = []
for part_file in arguments.part:
    part = db.Layout()
    part.read(part_file)
    name = part.top_cell().name
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{arguments.top} places no cell {name}")
    if is_empty(cell):
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(part_file, options)
        merged.append(name)
    elif summary(cell) != summary(part.top_cell()):
        sys.exit(f"the top's cell {name} differs from {part_file}")

# STANDARD CELLS
# The flow's merge reads a standard cell from the kit and again from every
# block GDS, so each one in the top holds its shapes twice. Each is written
# again from the kit once its geometry is shown to be the same.
rewritten = []
for library_file in arguments.library:
    library = db.Layout()
    library.read(library_file)
    for source in library.each_cell():
        cell = layout.cell(source.name)
        if cell is None or cell.child_cells() or source.child_cells():
            continue
        layers = {}
        for layer in library.layer_indexes():
            info = library.get_info(layer)
            layers[layer] = layout.layer(info.layer, info.datatype)
        if all(cell.shapes(layers[layer]).size() == source.shapes(layer).size() for layer in layers):
            continue
        other_layers = set(layout.layer_indexes()) - set(layers.values())
        if any(not cell.shapes(target).is_empty() for target in other_layers) or any(
                (db.Region(cell.shapes(target)) ^ db.Region(source.shapes(layer))).count()
                for layer, target in layers.items()):
            sys.exit(f"the top's cell {source.name} differs from {library_file}")
        for target in layout.layer_indexes():
            cell.shapes(target).clear()
        for layer, target in layers.items():
            cell.shapes(target).insert(source.shapes(layer))
        rewritten.append(source.name)

# CELL LIST
placed = collections.Counter(instance.cell.name for instance in top.each_inst())
empty = []
with open(arguments.cells, "w") as listing:
    listing.write("cell\tplaced\tshapes\tsource\n")
    for name in sorted(placed):
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if is_empty(cell):
            source = "empty"
            empty.append(name)
        elif name in merged:
            source = "merged"
        elif name in rewritten:
            source = "kit"
        else:
            source = "top"
        listing.write(f"{name}\t{placed[name]}\t{shapes}\t{source}\n")

if merged or rewritten:
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.out, options)
else:
    shutil.copyfile(arguments.top, arguments.out)
print(f"{len(placed)} cells placed in {top.name}, merged: {', '.join(merged) or 'none'}, "
      f"standard cells written again from the kit: {len(rewritten)}, empty: {', '.join(empty) or 'none'}")
