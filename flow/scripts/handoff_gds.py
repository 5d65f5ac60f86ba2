import sys

import klayout.db as kdb


# Geometry of a cell and of each cell below it, every cell once: per layer the merged polygons, their area and
# the distinct labels, and the raw shape count
def hierarchy(layout, cell):
    geometry = {}
    shapes = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        shapes[child.name] = 0
        for layer in layout.layer_indexes():
            count = child.shapes(layer).size()
            if not count:
                continue
            shapes[child.name] += count
            merged = kdb.Region(child.shapes(layer)).merged()
            labels = {(text.string, text.x, text.y) for text in kdb.Texts(child.shapes(layer)).each()}
            geometry[(child.name, str(layout.get_info(layer)))] = (merged.count(), merged.area(), len(labels))
    return geometry, shapes


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_gds.py TOP_GDS TOP_CELL TILE_GDS TILE_CELL")
    top_file, top_name, tile_file, tile_name = sys.argv[1:]
    top = kdb.Layout()
    top.read(top_file)
    tile = kdb.Layout()
    tile.read(tile_file)

    failed = []
    top_cell = top.cell(top_name)
    if top_cell is None:
        sys.exit(f"FAIL gds: no cell {top_name} in {top_file}")
    merged = top.cell(tile_name)
    own = tile.cell(tile_name)
    if merged is None or own is None:
        sys.exit(f"FAIL gds: no cell {tile_name} in {top_file if merged is None else tile_file}")

    placed = sum(1 for inst in top_cell.each_inst() if inst.cell_index == merged.cell_index())
    if placed != 8:
        failed.append(f"{placed} instances of {tile_name} in {top_name}, not 8")

    merged_geometry, merged_shapes = hierarchy(top, merged)
    own_geometry, own_shapes = hierarchy(tile, own)
    if not sum(own_shapes.values()):
        failed.append(f"{tile_name} has no shapes in {tile_file}")
    if set(merged_shapes) != set(own_shapes):
        failed.append(f"{tile_name} calls {len(merged_shapes)} cells in {top_file} and {len(own_shapes)} in {tile_file}")
    differing = sorted({cell for cell, layer in set(merged_geometry) | set(own_geometry)
                        if merged_geometry.get((cell, layer)) != own_geometry.get((cell, layer))})
    if differing:
        failed.append(f"{len(differing)} cells under {tile_name} differ from its own GDS, first {', '.join(differing[:5])}")

    # A cell that both the kit's GDS and the tile's bring in is read twice by the merge, which repeats its shapes
    # over the same geometry.
    repeated = sorted(name for name in merged_shapes if merged_shapes[name] != own_shapes.get(name))
    empty = sorted(name for name, count in merged_shapes.items() if count == 0)
    print(f"gds: {top_name} places {placed} x {tile_name}; {tile_name} calls {len(merged_shapes)} cells, with the "
          f"same geometry on every layer as in its own GDS: {'yes' if not differing else 'no'}")
    print(f"gds: {sum(merged_shapes.values())} shapes under {tile_name} in {top_file}, {sum(own_shapes.values())} in "
          f"{tile_file}; {len(repeated)} cells hold their shapes more than once"
          f"{' (' + ', '.join(repeated[:3]) + ', ...)' if repeated else ''}")
    print(f"gds: cells without shapes: {', '.join(empty) if empty else 'none'}")
    for reason in failed:
        print(f"FAIL gds: {reason}")
    if failed:
        sys.exit(1)
    print("PASS gds")


if __name__ == "__main__":
    main()
