set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef $kit/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# banks, pins and the wiring on M7, over the rows of cells
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_PNG)
