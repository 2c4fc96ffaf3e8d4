import sys

import pya


def stop(error):
    print(f"[ERROR] {error}")
    sys.exit(1)


def drawing(cell):
    layout = cell.layout()
    shapes = sorted((str(layout.get_info(layer)), str(shape))
                    for layer in layout.layer_indexes() for shape in cell.shapes(layer).each())
    instances = sorted((instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                        instance.na, instance.nb, str(layout.properties(instance.prop_id)))
                       for instance in cell.each_inst())
    return shapes, instances


layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
added = set()

# BLOCKS
# A cell of a block's GDS keeps its name. The top's cell of that name is shared
# when it draws the same, and filled when it is the block's empty place.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    if block.dbu != layout.dbu:
        stop(f"{path} has a unit of {block.dbu} um, the top {layout.dbu} um")
    targets = {}
    shared = 0
    renamed = []

    for index in block.each_cell_bottom_up():
        source = block.cell(index)
        target = layout.cell(source.name)

        if target is not None and target.is_empty() == source.is_empty() and drawing(target) == drawing(source):
            targets[index] = target.cell_index()
            shared += 1
            continue

        # DEF via names give the cuts but not the enclosures, so the top and a
        # block can each have a via of the same name drawn differently. The
        # top's copy takes a new name, and the block keeps its own.
        if target is not None and not target.is_empty():
            if not target.name.startswith("VIA_") or target.cell_index() in added:
                stop(f"{source.name} of {path} is not drawn as the top's cell of that name")
            renamed.append(target.name)
            layout.rename_cell(target.cell_index(), f"{target.name}_{top.name}")
            target = None

        if target is None:
            target = layout.create_cell(source.name)
        targets[index] = target.cell_index()
        added.add(target.cell_index())

        # COPY
        target.copy_shapes(source)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = targets[instance.cell_index]
            if instance.has_prop_id():
                target.insert(array, layout.properties_id(block.properties(instance.prop_id)))
            else:
                target.insert(array)

    print(f"{path}: {block.cells()} cells, {shared} shared with the top, {block.cells() - shared} added, "
          f"the top's {', '.join(renamed) or 'none'} renamed")

# RESULT
tops = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if tops:
    stop(f"cells outside the top's tree: {', '.join(tops)}")
layout.write(out_gds)
print(f"wrote {out_gds}")
