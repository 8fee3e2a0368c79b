"""Stream the routed top to GDS with the kit's cell layouts and the slice's own GDS, and draw a picture of it."""

import fnmatch
import glob
import os
import sys

import klayout.db as db

# Macros whose layout is a black box: the kit ships no GDS for them
EMPTY_ALLOWED = ["fakeram*", "fakeregfile*"]

PIN_DATATYPE = 251
LABEL_DATATYPE = 2

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(kit, "lef")


def fail(message):
    print(f"top_gds.py: {message}", file=sys.stderr)
    sys.exit(1)


def is_via(name):
    return name.upper().startswith("VIA")


def read_block(layout, block_gds, block_name):
    """Fill the block's cell from its own GDS.

    The block's via cells are renamed first, since the top's DEF makes via
    cells of its own under the same kind of names. Cells that the top
    already holds (the kit's standard cells) keep the top's copy.
    """
    block_layout = db.Layout()
    block_layout.read(block_gds)
    source = block_layout.cell(block_name)
    if source is None:
        fail(f"{block_gds} has no cell {block_name}")
    for cell in block_layout.each_cell():
        if is_via(cell.name):
            cell.name = f"{block_name}_{cell.name}"
        elif cell.cell_index() != source.cell_index() and layout.cell(cell.name) is not None:
            cell.clear()

    if block_layout.dbu != layout.dbu:
        fail(f"{block_gds} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
    target = layout.cell(block_name)
    target.clear()
    mapping = db.CellMapping()
    created = set(mapping.from_names_full(target, source))
    layers = db.LayerMapping()
    layers.create_full(layout, block_layout)
    target.copy_tree_shapes(source, mapping, layers)

    # The copy places only the cells it created, so the block's instances of
    # cells that the top already holds are placed here
    for instance in source.each_inst():
        cell_index = mapping.cell_mapping(instance.cell_index)
        if cell_index not in created:
            array = instance.cell_inst.dup()
            array.cell_index = cell_index
            target.insert(array)
    print(f"Read {block_gds}: {block_name} with {target.child_instances()} instances")


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: top_gds.py DEF BLOCK_LEF BLOCK_GDS GDS [PNG]")
    def_file, block_lef, block_gds, gds_file = sys.argv[1:5]
    png_file = sys.argv[5] if len(sys.argv) == 6 else None
    block_name = os.path.splitext(os.path.basename(block_lef))[0]

    # LEF paths are given in full, because the technology file's are
    # relative to the DEF's folder
    tech = db.Technology()
    tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
    lefs.append(os.path.abspath(block_lef))
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    design = layout.top_cell()
    print(f"Read {def_file}: top cell {design.name}, dbu {layout.dbu}")

    # Cells keep only their name from the LEF and take their layout from
    # the kit's GDS or the block's
    used = {layout.cell(index).name for index in design.each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not is_via(cell.name):
            cell.clear()
    for cell_gds in sorted(glob.glob(os.path.join(kit, "gds", "*.gds"))):
        layout.read(cell_gds)
    if block_name not in used:
        fail(f"the top places no {block_name}")
    read_block(layout, block_gds, block_name)

    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not is_via(name):
            if any(fnmatch.fnmatch(name, pattern) for pattern in EMPTY_ALLOWED):
                print(f"Black box: {name}")
            else:
                missing.append(name)
    if missing:
        fail("no layout for " + ", ".join(missing))

    # Pin names on the pin datatype as well, as in the kit's cells
    top_layout = db.Layout()
    top_layout.dbu = layout.dbu
    top = top_layout.create_cell(design.name)
    top.copy_tree(design)
    copied = 0
    for index in top_layout.layer_indexes():
        info = top_layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        pin_layer = top_layout.layer(info.layer, PIN_DATATYPE)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            top.shapes(pin_layer).insert(shape.text)
            copied += 1
    print(f"Copied {copied} pin labels to datatype {PIN_DATATYPE}")

    top_layout.write(gds_file)
    print(f"Wrote {gds_file}: {top_layout.cells()} cells")

    if png_file:
        import klayout.lay as lay

        view = lay.LayoutView()
        view.load_layout(gds_file)
        view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
        view.max_hier()
        view.zoom_fit()
        box = top.dbbox()
        width = 800
        height = round(width * box.height() / box.width())
        view.save_image(png_file, width, height)
        print(f"Wrote {png_file}: {width} x {height}")


if __name__ == "__main__":
    main()
