proc read_views {} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::liberty_files { read_liberty $lib }
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# instance names keep the netlist's escapes; patterns take brackets literally
proc find_insts {pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# every endpoint that misses setup at the slow corner, worst first, one a line
proc write_failing_endpoints {file} {
  set listing [open $file w]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $listing [format "%.2f\t%s\t%s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $listing
}

# hold repair with the block's own margin on paths between registers and a smaller one on port paths
# the ports' minimum delays are raised by the difference for the repair alone, so port paths are padded to
# their budget and no further, then the constraints are read again
proc repair_timing_by_class {register_margin port_margin} {
  set outside [at_mean_arrival clk]
  set offset [expr {$register_margin - $port_margin}]
  set_input_delay {*}$outside -min $offset [all_inputs -no_clocks]
  set_output_delay {*}$outside -min $offset [all_outputs]
  repair_timing -hold_margin $register_margin
  read_sdc $::func_sdc
}
