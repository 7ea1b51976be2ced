# every failing setup endpoint at SS of a placed layout, from its DEF, with placement parasitics and ideal
# clocks, as the placement stage times it: openroad -exit scripts/stage_failing.tcl (STAGE_DEF, STAGE_RESULT)
source flow/psb/setup.tcl
source flow/psb/common.tcl
set_thread_count $threads

foreach lef $lef_files { read_lef $lef }
define_corners slow
foreach lib $liberty_files { read_liberty -corner slow $lib }
if {![file readable $::env(STAGE_DEF)]} { error "cannot read $::env(STAGE_DEF)" }
read_def $::env(STAGE_DEF)
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_failing_endpoints $::env(STAGE_RESULT)
puts [format "setup_wns_ps %.1f" [worst_slack -max]]
