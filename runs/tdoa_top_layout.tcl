# Layout picture of the top

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $::env(PANEL_BUILD)/tdoa_panel.lef
read_def $::env(TOP_BUILD)/final.def

# Show the macros and the routed clock nets alone
set options {}
foreach group {Signal Power Ground} {
  lappend options -display_option [list Nets/$group false]
}
save_image -resolution 0.5 {*}$options $::env(PICTURE)
