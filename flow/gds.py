# Final GDS: the routed DEF with the kit's cell and SRAM layouts merged in

import os

import klayout.db as db

top = os.environ["TOP"]
flow_dir = os.environ["FLOW_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
def_file = os.path.join(flow_dir, "final", top + ".def")
gds_file = os.path.join(flow_dir, "final", top + ".gds")
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
           os.path.join(sram_views, "gds", sram_master + ".gds")]

# DEF reader
# Every cell takes its drawn layout from the kit's GDS, and the kit's stream map puts each pin
# shape on the metal's drawing and pin datatypes, with its label on the text datatype. Outlines,
# blockages and obstructions stay out of the stream.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram_views, "lef", sram_master + ".lef")]
config.read_lef_with_def = False
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds: no cell {top} in {def_file}")

# Every instance must have found its drawn cell; an abstract left from LEF would stream empty.
drawn = set()
for path in layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
placed = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()}
missing = sorted(name for name in placed - drawn if not name.startswith("VIA_"))
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

# pin shapes on drawing metal
# The DRC deck checks metal on its drawing datatype, so every pin shape of the block is also
# drawn there, where the map has not done it already.
for metal in (8, 10, 30, 50, 67, 126):
    pin_layer = layout.find_layer(metal, 2)
    if pin_layer is None:
        continue
    drawing = layout.layer(metal, 0)
    region = db.Region(top_cell.shapes(pin_layer))
    top_cell.shapes(drawing).insert(region - db.Region(top_cell.shapes(drawing)))

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {top_cell.child_instances()} instances")
