# Streams a routed DEF to GDS with the cells' own layouts, for klayout -zz -r.
# Variables (-rd): def_file, gds_file, tech_file, lef_files and cell_gds (lists with spaces).
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths of the technology file count from the DEF's folder, so they are given whole here.
config.lef_files = lef_files.split()
config.macro_resolution_mode = 2
config.macro_layout_files = cell_gds.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"merge_gds: {len(top)} top cells after reading {def_file}")
top = top[0]

missing = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
if missing:
    # KLayout ends a script with exit status 0 on sys.exit, so a fault has to be raised.
    raise RuntimeError(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

layout.write(gds_file)
print(f"merge_gds: {top.name} with {len(list(top.called_cells()))} cells written to {gds_file}")
