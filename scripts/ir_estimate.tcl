# Static IR drop estimated before routing, from a placed or routed DEF, for comparing floorplans and meshes.
# OpenROAD's grid analysis with vectorless power at the typical corner (every net at an activity of 0.1 at the
# functional clock), each macro at the power that the locked limits give it at full access (macro_mw), and supply
# bumps of 2 um every 22 um, the whole microns nearest to the mesh's stripe width and pitch; M8 and M9, which the platform leaves without resistance, get the extraction
# rules' values. The figure is not sign-off's: a floorplan's estimate is read against another's, made the same way.
# Environment: PLATFORM_DIR, IR_DEF, IR_SDC, IR_OUT (a folder), and MACRO and IR_LIMITS (by default
# fakeram_256x64 and signoff/psb.limits.toml)
foreach name {PLATFORM_DIR IR_DEF IR_SDC IR_OUT} {
  if {![info exists ::env($name)]} { puts "FAIL $name is not set"; exit 1 }
}
set macro_master [expr {[info exists ::env(MACRO)] && $::env(MACRO) ne "" ? $::env(MACRO) : "fakeram_256x64"}]
set limits_file [expr {[info exists ::env(IR_LIMITS)] && $::env(IR_LIMITS) ne "" ? $::env(IR_LIMITS) : "signoff/psb.limits.toml"}]

# per-macro power
if {[catch {open $limits_file} channel]} { puts "FAIL cannot read $limits_file"; exit 1 }
set limits [read $channel]
close $channel
if {![regexp -line "^\\s*macro_mw\\.$macro_master\\s*=\\s*(\\d+(?:\\.\\d+)?)\\s*(?:#.*)?$" $limits -> macro_mw]} {
  puts "FAIL $limits_file gives no macro_mw.$macro_master"
  exit 1
}
puts "ir estimate: $macro_master at $macro_mw mW each, from $limits_file"

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/$macro_master.lef
foreach vt {RVT LVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*] { read_liberty $lib }
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_power_activity -global -activity 0.1
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
if {![llength $macros]} { puts "FAIL no $macro_master in $::env(IR_DEF)"; exit 1 }
foreach inst $macros {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$macro_mw * 1e-3}]
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 22 -bump_dy 22 -bump_size 2 -bump_interval 1
file mkdir $::env(IR_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $::env(IR_OUT)/$net.voltage.rpt
}
