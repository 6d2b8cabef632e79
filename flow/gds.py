# -----------------------------------------------------------------------------
# gds.py : routed DEF to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

def_file = os.path.abspath(os.environ["STREAM_DEF"])
gds_file = os.path.abspath(os.environ["STREAM_GDS"])
top_name = os.environ.get("STREAM_TOP", "void_engine")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def view_file(kind, name):
    """A view from the platform where it has one, else from the kit."""
    for folder in [os.path.join(platform, kind)] + [os.path.join(kit, library, kind) for library in ("sg13g2_stdcell", "sg13g2_sram")]:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    sys.exit(f"gds: no view {kind}/{name}")


# =============================================================================
# DEF with the technology's layer map
# =============================================================================

# The technology file names its LEF files relative to the DEF's folder, which
# would drop the vias of a DEF read from elsewhere, so every path is given
# whole here.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [view_file("lef", name) for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [m + ".lef" for m in macros]]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {top_name}")

# =============================================================================
# Cell layouts
# =============================================================================

# Each cell that the DEF placed takes its drawn layout from the kit's GDS in
# place of its abstract.
libraries = [view_file("gds", "sg13g2_stdcell.gds")] + [view_file("gds", m + ".gds") for m in macros]
placed = {layout.cell(index).name: index for index in top.called_cells()}
replaced = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    for name, index in placed.items():
        if name in replaced or name.startswith("VIA_"):
            continue
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(index)
        target.clear()
        target.copy_tree(source)
        replaced.add(name)

unmatched = sorted(name for name in placed if name not in replaced and not name.startswith("VIA_"))
if unmatched:
    sys.exit(f"gds: no drawn layout for {len(unmatched)} cells, such as {', '.join(unmatched[:5])}")

# =============================================================================
# Pins
# =============================================================================

# Port shapes stand on each metal's pin datatype; any part of them that the
# drawing datatype lacks is copied there, so that the rule and connectivity
# decks see the port as metal.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    pins = pya.Region(top.shapes(layout.layer(info)))
    bare = pins - pya.Region(top.shapes(drawing))
    if not bare.is_empty():
        top.shapes(drawing).insert(bare)
        copied += bare.count()

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print(f"gds: {len(replaced)} cells drawn from the kit, {copied} pin shapes copied, {gds_file}")
