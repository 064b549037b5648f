import sys

import klayout.db as db

# the slice's GDS goes into the top's empty lda_slice cell. The flow's own merge reads it into the top's layout,
# where a via cell of the same name already stands, and adds the two drawings together: the top's VIA45 cell of one
# name carried a larger M4 pad, and the slice then broke three M4 rules about 5,400 times. Here the slice's via cells
# are copied under names of their own, and its library cells are taken from the top's layout

PREFIX = "lda_slice_"


def main():
    top_path, slice_path = sys.argv[1], sys.argv[2]
    top = db.Layout()
    top.read(top_path)
    block = db.Layout()
    block.read(slice_path)
    if top.dbu != block.dbu:
        sys.exit(f"merge_slice: database units differ, {top.dbu} and {block.dbu}")
    target = top.cell("lda_slice")
    source = block.cell("lda_slice")
    if target is None or source is None:
        sys.exit("merge_slice: no lda_slice cell in one of the layouts")
    if not target.is_empty():
        sys.exit("merge_slice: the top's lda_slice cell is not empty")

    layers = {index: top.layer(block.get_info(index)) for index in block.layer_indexes()}

    def copy_shapes(from_cell, to_cell):
        for index, layer in layers.items():
            to_cell.shapes(layer).insert(from_cell.shapes(index))

    cells = {source.cell_index(): target.cell_index()}
    renamed = 0
    taken = 0
    copied = 0
    for index in source.called_cells():
        cell = block.cell(index)
        if cell.child_cells():
            sys.exit(f"merge_slice: {cell.name} below lda_slice has cells of its own")
        if cell.name.startswith("VIA_"):
            name = PREFIX + cell.name
            if top.cell(name) is not None:
                sys.exit(f"merge_slice: {name} already stands in the top")
            new = top.create_cell(name)
            copy_shapes(cell, new)
            cells[index] = new.cell_index()
            renamed += 1
        elif top.cell(cell.name) is not None:
            cells[index] = top.cell(cell.name).cell_index()
            taken += 1
        else:
            new = top.create_cell(cell.name)
            copy_shapes(cell, new)
            cells[index] = new.cell_index()
            copied += 1

    copy_shapes(source, target)
    placed = 0
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cells[array.cell_index]
        target.insert(array)
        placed += 1

    top.write(top_path)
    print(f"merge_slice: lda_slice merged from {slice_path}: {placed} instances, {renamed} via cells renamed, "
          f"{taken} library cells taken from the top, {copied} copied")


if __name__ == "__main__":
    main()
