# Layout picture of a routed level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_lef $platform_dir/lef/$master.lef
}
if {$::env(LEVEL) eq "tdoa_top"} {
  read_lef [file dirname $::env(BUILD)]/tdoa_panel/tdoa_panel.lef
}
read_def $::env(BUILD)/final.def

# Hide cell internals, fill and supplies, which keeps the picture small
save_image -width 380 \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
