# Picture of a placed tile from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PROJECT_DIR)/views/thermal_sensor.lef
read_def $::env(PICTURE_DEF)
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} else {
  save_image -resolution 0.05 $::env(PICTURE_PNG)
}
