# usage: LEVEL=wdma STAGE=5_dplace PICTURE=doc/wdma_layout.png openroad -exit -no_splash scripts/layout_picture.tcl
# run with QT_QPA_PLATFORM=offscreen; reads the stage's DEF, since OpenROAD cannot read the router's database

set level $::env(LEVEL)
set stage $::env(STAGE)
set picture $::env(PICTURE)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram7_64x256 fakeram_32x46} {
  read_lef $platform/lef/$master.lef
}
if {$level eq "wdma"} {
  read_lef $build/wdma_channel/views/wdma_channel.lef
}
read_def $build/$level/$stage.def

save_image -resolution 1.0 $picture
