# ASAP7 views and design load

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set build $::env(BUILD)
if {![info exists corner]} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set panel_build [expr {[info exists ::env(PANEL_BUILD)] ? $::env(PANEL_BUILD) : "[file dirname $build]/tdoa_panel"}]
set memory_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

# Read technology and cell layouts, and the partition's abstract at the top
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}
if {$level eq "tdoa_top"} {
  lappend lef_files $panel_build/tdoa_panel.lef
}
foreach lef $lef_files {
  read_lef $lef
}

# Read timing views of the corner
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# The memories have a typical view only, used at every corner
foreach master $memory_masters {
  read_liberty $lib_dir/$master.lib
}

# Read the partition's timing view at the top
if {$level eq "tdoa_top"} {
  read_liberty $panel_build/tdoa_panel_$corner.lib
}

# Parasitic estimates and cells kept out of repair
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}

source flow/odb.tcl

proc load_stage {previous} {
  global build level
  read_db $build/$previous.odb
  read_sdc [flow_sdc]
}

proc flow_sdc {} {
  global level
  if {[info exists ::env(FLOW_SDC)]} {
    return $::env(FLOW_SDC)
  }
  return constraints/$level.func.sdc
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}
