source flow/setup.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
read_libraries $corner
read_db $build/$stage.odb
set sdc_mode func
# the views leave out the input drivers, which the top gives itself
set sdc_views 1
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set views $build/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
