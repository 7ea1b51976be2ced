# Static IR drop estimated before routing, from a placed or routed DEF, for comparing floorplans and meshes.
# OpenROAD's grid analysis with vectorless power at the typical corner (every net at an activity of 0.1 at the
# functional clock), the eight macros at 3 mW each as the specification assumes, and supply bumps of 2 um every
# 22 um, the whole microns nearest to the mesh's stripe width and pitch; M8 and M9, which the platform leaves without resistance, get the extraction
# rules' values. The figure is not sign-off's: a floorplan's estimate is read against another's, made the same way.
# Environment: PLATFORM_DIR, IR_DEF, IR_SDC, IR_OUT (a folder)
foreach name {PLATFORM_DIR IR_DEF IR_SDC IR_OUT} {
  if {![info exists ::env($name)]} { puts "FAIL $name is not set"; exit 1 }
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*] { read_liberty $lib }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_power_activity -global -activity 0.1
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 3e-3
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 22 -bump_dy 22 -bump_size 2 -bump_interval 1
file mkdir $::env(IR_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $::env(IR_OUT)/$net.voltage.rpt
}
