# ------------------------------------------------------------------------------
# finish.tcl  final database, netlist and GDS
# ------------------------------------------------------------------------------

source flow/config.tcl

set final_dir $build_dir/final
set source_database [setting FRP_FINAL_SOURCE $build_dir/eco/frp_eco.odb]
file mkdir $final_dir

read_db $source_database

# ---- Final views -------------------------------------------------------------

set fillers        [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [concat $tap_master $fillers]
write_db      $final_dir/frp.odb
write_def     $final_dir/frp.def
write_verilog -remove_cells $physical_cells $final_dir/frp.v

# ---- GDS ---------------------------------------------------------------------

# The DEF is streamed with the platform's layer map, and each cell instance
# takes its layout from the kit's GDS by name. The register-file macro has
# no layout in the kit, so its cell alone may stay empty. Regions and
# placement blockages are left out, since the layer map has no layer for
# them.
set cell_gds    [lmap vt $vt_list {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
set cell_lefs   [lmap vt $vt_list {file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set layer_file  $platform_dir/KLayout/asap7.lyt
set allow_empty {^fakeregfile_}
set python      [setting PYTHON_EXE python3]

set merge {
import re
import sys
import klayout.db as db

def_file, gds_file, layer_file, allow_empty = sys.argv[1:5]
lef_files, cell_gds = sys.argv[5].split(), sys.argv[6].split()

technology = db.Technology()
technology.load(layer_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in cell_gds:
    layout.read(path)

used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty())
blocked = [name for name in empty if not re.search(allow_empty, name)]
if blocked:
    sys.exit("cells without layout: " + " ".join(blocked))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No timestamps, so that a rebuild of the same layout gives the same bytes
save = db.SaveLayoutOptions()
save.set_format_from_filename(gds_file)
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"{gds_file}: top {top.name}, {len(used)} cells, empty: {' '.join(empty) or 'none'}")
}

puts [exec $python - $final_dir/frp.def $final_dir/frp.gds $layer_file $allow_empty \
          [join [concat $tech_lef $cell_lefs $macro_lef]] [join $cell_gds] << $merge 2>@1]
