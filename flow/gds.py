# ----------------------------------------------------------------------------
# gds.py
# Stream of the routed chip with cells and seal ring
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

design   = "fujisawa_hub"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
final    = os.path.join(build, "final")  # noqa: F821, set by -rd

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
]
gds_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]
for sram in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"):
    lef_files.append(os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"))
    gds_files.append(os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"))

# ----------------------------------------------------------------------------
# DEF with its LEFs
# ----------------------------------------------------------------------------

# The LEFs are named with absolute paths, since the technology file's paths count from
# the DEF's folder and a miss drops every signal via with a warning only
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(final, design + ".def"), options)
top_index = layout.cell(design).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The LEF abstracts are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in chip.each_cell():
    if cell.is_empty() and not re.match(r"RM_IHPSG13_1P_BITKIT", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# The kit's seal ring cell spans the die less its own edge box on each side. Its length l
# runs along x and its width w along y, the other way round from the kit's own script.
with open(os.path.join(final, "die.txt")) as die_file:
    die_width, die_height = (float(value) for value in die_file.read().split())

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("gds: the SG13_dev cell library is not loaded, run klayout with -n sg13g2")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
variant = chip.add_pcell_variant(library, declaration.id(), {
    "l": f"{die_width - 2 * edge_box}u",
    "w": f"{die_height - 2 * edge_box}u",
})
top.insert(pya.CellInstArray(variant, pya.Trans()))

save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(os.path.join(final, design + "_unfilled.gds"), save)
print(f"gds: {errors} errors")
sys.exit(1 if errors else 0)
