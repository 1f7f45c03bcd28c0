set clock_tree_built 1
source flow/setup.tcl
load_stage 8_eco $repair_corners
set reports $build/reports

# The strips before the register files' pins are kept half free for placement only. The filler skips
# such a blockage, and rows left open there would cut the n-wells off from their taps.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# fill every row; the fillers' supply pins join the rails
filler_placement $fill_cells
global_connect
check_placement

# Routed nets need no guard against repair any more, and analyses that cut a partition's pins loose
# refuse a net under dont_touch.
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage 9_final
save_stage 9_final
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] $build/final.v
write_sdc $build/final.sdc
write_spef $build/final.spef
