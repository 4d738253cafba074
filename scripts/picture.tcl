# Layout picture of a routed level for the documents.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_128x64} { read_lef $platform/lef/$sram.lef }
foreach lef [split $::env(PICTURE_LEFS)] { if {$lef ne ""} { read_lef $lef } }
read_def $::env(PICTURE_DEF)

save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_PNG)
exit
