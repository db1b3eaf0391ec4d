# GDS of the final layout: the routed DEF with the cells' own layouts, and density fill
import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def fail(message):
    # KLayout ends a script with exit code 0 whatever SystemExit carries.
    sys.stderr.write(f"gds: {message}\n")
    sys.stderr.flush()
    os._exit(1)


def view(folder, name):
    """The platform's view where it has one, else the kit's, as the layout flow reads them."""
    path = os.path.join(platform, folder, name)
    return path if os.path.exists(path) else os.path.join(sram, folder, name)


# Cell layouts
cell_layouts = []
for path in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [view("gds", m + ".gds") for m in macros]:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# The DEF, with the cells taken from their layouts rather than their LEF abstracts
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + [view("lef", m + ".lef") for m in macros]
lefdef.macro_layouts = cell_layouts
lefdef.read_lef_with_def = False
top_layout = pya.Layout()
top_layout.read(os.environ["GDS_DEF"], options)
top = top_layout.top_cell()

# Every cell that the DEF places must have come with a layout.
empty = sorted({top_layout.cell(instance.cell_index).name for instance in top.each_inst()
                if top_layout.cell(instance.cell_index).is_empty()})
if empty:
    fail(f"cells without a layout: {', '.join(empty[:10])}")

# Only layers with a GDS number are written; the reader's own markers (outlines, blockages,
# regions) have names only.
for index in list(top_layout.layer_indexes()):
    info = top_layout.get_info(index)
    if info.layer < 0:
        top_layout.delete_layer(index)

# Density fill. Each layer gets a regular array of boxes on its filler datatype (22), of which
# those that come within a spacing of the layer's own shapes are dropped. Below Metal5 the macros
# keep their own metal and get none. The pitch sets the share of the free space that the boxes
# cover, aimed at the middle of the kit's global bounds (Metal 35 to 60%, TopMetal 25 to 70%).
dbu = top_layout.dbu
die_box = top.bbox()
die = pya.Region(die_box)
die_area = die.area() * dbu * dbu
macro_area = pya.Region()
row_area = pya.Region()
macro_cells = set()
standard_cells = set()
for instance in top.each_inst():
    cell = top_layout.cell(instance.cell_index)
    if cell.name in macros:
        macro_area.insert(instance.bbox())
        macro_cells.add(cell.cell_index())
    elif cell.name.startswith("sg13g2_"):
        row_area.insert(instance.bbox())
        standard_cells.add(cell.cell_index())
row_area.merge()
placements = {}
for instance in top.each_inst():
    placements[instance.cell_index] = placements.get(instance.cell_index, 0) + 1
cell_areas = {}
shape_store = pya.DeepShapeStore()


def cell_area(cell_index, number):
    """Merged area of a cell's shapes on drawing and pin datatypes of one layer, with its subcells."""
    key = (cell_index, number)
    if key not in cell_areas:
        # Hierarchical, since a macro's arrays hold millions of shapes
        region = pya.Region()
        for datatype in (0, 2):
            index = top_layout.find_layer(number, datatype)
            if index is not None:
                region += pya.Region(top_layout.cell(cell_index).begin_shapes_rec(index), shape_store)
        cell_areas[key] = region.merged().area()
    return cell_areas[key]

fills = [
    # name, layer, width, height, spacing to own shapes, gap between boxes, keep off macros, bounds (%)
    ("Metal1", 8, 4.0, 4.0, 0.45, 0.8, True, (35, 60)),
    ("Metal2", 10, 4.0, 4.0, 0.45, 0.8, True, (35, 60)),
    ("Metal3", 30, 4.0, 4.0, 0.45, 0.8, True, (35, 60)),
    ("Metal4", 50, 4.0, 4.0, 0.45, 0.8, True, (35, 60)),
    ("Metal5", 67, 4.0, 4.0, 0.45, 0.8, False, (35, 60)),
    ("TopMetal1", 126, 10.0, 5.0, 3.0, 3.0, False, (25, 70)),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 3.0, False, (25, 70)),
]


# The kit's manufacturing grid, 5 nm; every corner of a fill shape lies on it.
grid = 5


def on_grid(value):
    return int(round(value / grid)) * grid


def box_array(width, height, pitch_x, pitch_y):
    boxes = pya.Region()
    margin = int(2.0 / dbu)
    box_width = on_grid(width / dbu)
    box_height = on_grid(height / dbu)
    y = die_box.bottom + margin
    while y + box_height <= die_box.top - margin:
        x = die_box.left + margin
        while x + box_width <= die_box.right - margin:
            boxes.insert(pya.Box(on_grid(x), on_grid(y), on_grid(x) + box_width, on_grid(y) + box_height))
            x += pitch_x / dbu
        y += pitch_y / dbu
    return boxes


failed = []
for name, number, width, height, spacing, gap, off_macros, (least, most) in fills:
    # The layer's shapes outside the macros. Metal1 fills no row, as the cells' rails leave no room
    # for a box, so the cells' own Metal1 is taken as their outlines, which is quicker.
    own = pya.Region()
    own.merged_semantics = False
    for datatype in (0, 2):
        index = top_layout.find_layer(number, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(macro_cells | (standard_cells if number == 8 else set())))
            own += pya.Region(shapes)
    keepout = own.sized(int(spacing / dbu))
    if number == 8:
        keepout += row_area.sized(int(spacing / dbu))
    if off_macros:
        keepout += macro_area.sized(int(1.0 / dbu))

    # Drawn density: the shapes above, and each cell's own shapes once for every placement of it
    counted = macro_cells | (standard_cells if number == 8 else set())
    drawn = own.merged().area() + sum(placements[cell_index] * cell_area(cell_index, number) for cell_index in counted)
    before = 100.0 * drawn * dbu * dbu / die_area

    # Boxes at the densest pitch show how much room there is; the pitch then grows until the
    # boxes give what the layer lacks of the middle of its bounds. Where the large boxes fall
    # short, smaller ones go into the gaps that are left (Metal1 to Metal5). No box is narrower
    # than the filler's minimum width of 1.0 um, nor nearer another than 0.42 um.
    target = (least + most) / 2.0
    after = before
    placed = pya.Region()
    passes = [(width, height, gap)] + ([(2.0, 2.0, 0.6), (1.0, 1.0, 0.45)] if number < 100 else [])
    boxed = keepout.dup()
    for box_width, box_height, box_gap in passes:
        wanted = target - after
        if wanted <= 0.5:
            break
        # A box that the keep-out clips loses area, which is quicker to find than an interaction.
        whole = on_grid(box_width / dbu) * on_grid(box_height / dbu)
        boxes = (box_array(box_width, box_height, box_width + box_gap, box_height + box_gap) - boxed) \
            .with_area(whole, whole + 1, False)
        dense = 100.0 * boxes.area() * dbu * dbu / die_area
        if dense > wanted:
            stretch = (dense / wanted) ** 0.5
            boxes = (box_array(box_width, box_height, (box_width + box_gap) * stretch,
                               (box_height + box_gap) * stretch) - boxed).with_area(whole, whole + 1, False)
        placed += boxes
        boxed += boxes.sized(int(box_gap / dbu))
        after += 100.0 * boxes.area() * dbu * dbu / die_area

    # A layer that the boxes leave near its minimum (Metal2 between the macros' channels) is filled
    # from its free space instead, boxes dropped: the space is cut every 4.5 um to stay under the
    # filler's 5 um width limit, and opened by 1.0 um so that no part is narrower than the
    # filler's minimum width. Pieces that keep a neck under 1.0 um or a notch under 0.42 um where
    # the keep-out meets a cut are dropped.
    if number < 100 and after < least + 1.0:
        cuts = pya.Region()
        cut = int(0.45 / dbu)
        for x in range(die_box.left, die_box.right, int(4.5 / dbu)):
            cuts.insert(pya.Box(x, die_box.bottom, x + cut, die_box.top))
        for y in range(die_box.bottom, die_box.top, int(4.5 / dbu)):
            cuts.insert(pya.Box(die_box.left, y, die_box.right, y + cut))
        pieces = die.sized(-int(2.0 / dbu)) - keepout - cuts
        pieces = pieces.sized(-int(0.5 / dbu)).sized(int(0.5 / dbu)).with_area(int(1.0 / dbu / dbu), None, False)
        faults = pieces.width_check(int(1.0 / dbu)).polygons() + pieces.space_check(int(0.42 / dbu)).polygons()
        placed = pieces.not_interacting(faults)
        after = before + 100.0 * placed.area() * dbu * dbu / die_area
    top.shapes(top_layout.layer(number, 22)).insert(placed)
    print(f"gds: {name} {before:.1f}% drawn, {after:.1f}% with fill", flush=True)
    if not least <= after <= most:
        failed.append(f"{name} at {after:.1f}%, outside {least} to {most}%")

# Front-end layers are only measured: their fill would have to stay clear of every cell.
for name, number, least, most in [("Activ", 1, 35, 55), ("GatPoly", 5, 15, 100)]:
    area = sum(count * cell_area(cell_index, number) for cell_index, count in placements.items())
    density = 100.0 * area * dbu * dbu / die_area
    print(f"gds: {name} {density:.1f}%")
    if not least <= density <= most:
        failed.append(f"{name} at {density:.1f}%, outside {least} to {most}%")
# The sign-off run's density deck judges these, so the layout is written either way.
for message in failed:
    print(f"gds: density out of the kit's bounds: {message}")

top_layout.write(os.environ["GDS_OUT"])
print(f"gds: wrote {os.environ['GDS_OUT']} with {top_layout.cells()} cells")
