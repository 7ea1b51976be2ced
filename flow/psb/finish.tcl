source flow/psb/setup.tcl
source flow/psb/common.tcl
set_thread_count $threads

# one part a session: the layout, its abstract, a timing model for slow or fast, the clock report, or the
# constraints of func or shift
set part $::env(FINISH_PART)
set final_dir $build_dir/final
file mkdir $final_dir
if {$part eq "layout"} {
  read_db $build_dir/eco/$design.odb
} else {
  read_db $final_dir/$design.odb
}

# constraints are read after the parasitics, as sign-off reads them, so that port budgets count from the routed tree
set ::clock_tree_built 1

switch $part {
  layout {
    save_stage final
    set physical_cells [list $tap_cell]
    foreach vt {R L SL} { lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
    write_verilog -remove_cells $physical_cells $final_dir/$design.v
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

    # parasitics for the hand-off, from the kit's one set of extraction rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $final_dir/$design.spef
  }
  slow - fast {
    # one corner alone, since a session with both gives the fast model the slow clock-to-output
    foreach lib $liberty_files {
      read_liberty [expr {$part eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
    }

    # the model's arcs would carry the input driver's delay, so the driving cells stay out
    set source [open $func_sdc]
    set model_sdc $final_dir/model_$part.sdc
    set target [open $model_sdc w]
    foreach line [split [read $source] \n] {
      if {![string match "set_driving_cell *" [string trim $line]]} { puts $target $line }
    }
    close $source
    close $target

    if {[info exists ::env(MODEL_SETUP)] && $::env(MODEL_SETUP) ne ""} {
      source $::env(MODEL_SETUP)
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    read_sdc $model_sdc
    write_timing_model -library_name ${design}_$part -cell_name $design $final_dir/${design}_$part.lib
  }
  clocks {
    # clock latency of the routed tree, and of the port registers by interface, at both corners
    define_corners slow fast
    foreach lib $liberty_files {
      read_liberty -corner slow $lib
      read_liberty -corner fast [string map {_SS_ _FF_} $lib]
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    read_sdc $func_sdc
    set report_dir $final_dir
    source scripts/clock_report.tcl
  }
  func - shift {
    foreach lib $liberty_files { read_liberty $lib }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    read_sdc constraints/${design}_$part.sdc
    write_sdc -digits 2 $final_dir/${design}_$part.sdc
  }
  default {
    error "FINISH_PART is $part, not layout, abstract, slow, fast, clocks, func or shift"
  }
}
