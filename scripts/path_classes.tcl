set design_dir $::env(CLASS_DIR)
set spef_file $::env(CLASS_SPEF)
set mode $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)
set result_file $::env(CLASS_RESULT)
set class_threads [expr {[info exists ::env(CLASS_THREADS)] ? $::env(CLASS_THREADS) : 1}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {$mode ni {func shift}} { fail "CLASS_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { fail "CLASS_CORNER is $corner, not SS or FF" }
set check [expr {[info exists ::env(CLASS_CHECK)] && $::env(CLASS_CHECK) ne "" ? $::env(CLASS_CHECK) :
  ($corner eq "SS" ? "setup" : "hold")}]
if {$check ni {setup hold}} { fail "CLASS_CHECK is $check, not setup or hold" }
set side [expr {$check eq "setup" ? "max" : "min"}]

source flow/psb/setup.tcl
set_thread_count $class_threads

# with scan_en at 1 the clock gate's fall arc condition ENA + !ENA * SE is true, and the timer then disables the
# gate's unconditional arcs, which carry the rising clock, so every gated flop would lose its clock in shift mode.
# the sequential libraries are therefore read from a copy without that condition on the gate's timing arcs.
proc unconditioned_copy {source target} {
  set input [open $source]
  set output [open $target w]
  set pin ""
  set group ""
  set removed 0
  while {[gets $input line] >= 0} {
    regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line -> pin
    regexp {^\s*(\w+)\s*\(} $line -> group
    if {$pin eq "GCLK" && $group eq "timing" && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr removed
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $removed
}

# libraries of this corner alone
set library_copies [file rootname $result_file]_liberty
file mkdir $library_copies
foreach lib $liberty_files {
  set file [expr {$corner eq "FF" ? [string map {_SS_ _FF_} $lib] : $lib}]
  if {![file readable $file]} { fail "cannot read $file" }
  if {[string match *_SEQ_* [file tail $file]]} {
    set source [open $file]
    set gate_cells [regexp -all {cell\s*\(\s*ICG} [read $source]]
    close $source
    set copy $library_copies/[file tail $file]
    set removed [unconditioned_copy $file $copy]
    if {$gate_cells == 0 || $removed != $gate_cells} { fail "$removed gate arc conditions removed from $file, which has $gate_cells clock gates" }
    set file $copy
  }
  read_liberty $file
}

# routed netlist
foreach lef $lef_files { read_lef $lef }
set netlist $design_dir/$design.v
if {![file readable $netlist]} { fail "cannot read $netlist" }
read_verilog $netlist
link_design $design

# parasitics
if {![file readable $spef_file]} { fail "cannot read $spef_file" }
read_spef $spef_file

# a driver may go unannotated only where its net has no load, as on an unused carry output
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
if {$partial > 0} { fail "$partial drivers are partly annotated from $spef_file" }
set listed 0
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $name]} break
  if {$name eq ""} continue
  incr listed
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} { fail "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $object]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} { fail "the annotation report lists $listed of $unannotated unannotated drivers" }
if {[llength $loaded]} {
  fail "[llength $loaded] loaded nets have no parasitics in $spef_file, such as [lindex $loaded 0]"
}
puts "parasitics: $unannotated unannotated drivers, none with a load"

# constraints after the parasitics, so that the port budgets count from the routed tree
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# the SDC's clock arrival queries keep each net's reduced model, so the parasitics are read again
read_spef $spef_file

# analysis as the sign-off command runs it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc ports_named {args} {
  set found {}
  foreach pattern $args {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { fail "no port matches $pattern" }
    lappend found {*}$ports
  }
  return $found
}

proc flops_named {args} {
  set found {}
  foreach pattern $args {
    set cells [lmap {name cell} $::flops { if {![string match $pattern $name]} continue; set cell }]
    if {![llength $cells]} { fail "no register matches $pattern" }
    lappend found {*}$cells
  }
  return $found
}

proc pins_named {cells args} {
  set found {}
  foreach pattern $args {
    set pins [get_pins -quiet -of_objects $cells -filter "name =~ $pattern"]
    if {![llength $pins]} { fail "no pin $pattern on [llength $cells] cells from [get_full_name [lindex $cells 0]]" }
    lappend found {*}$pins
  }
  return $found
}

# registers, clock gates and macros by cell type
set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
if {![llength $macros]} { fail "no fakeram macro in $netlist" }
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {![llength $gates]} { fail "no integrated clock gate in $netlist" }
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  dict set flops [get_full_name $cell] $cell
}
if {![dict size $flops]} { fail "no register in $netlist" }
set registers [dict values $flops]
set register_clocks [pins_named $registers CLK]
set register_data [pins_named $registers D]
set gate_enables [pins_named $gates ENA]

# classes: key, label and the queries whose worst path is the class's
set classes {}

# register to register, scan included: flops, clock gates and macros at both ends, no port
set internal_starts [concat $register_clocks [pins_named $macros clk]]
set internal_ends [concat $register_data [pins_named $registers SI] $gate_enables \
  [pins_named $macros addr_in* wd_in* ce_in we_in]]
if {$mode eq "func"} {
  set xbar_inputs [ports_named xbar_in_valid xbar_in_tag* xbar_in_data*]
  lappend classes xbar_registers "Crossbar inputs to registers" [list [list -from $xbar_inputs -to $register_data]]
  lappend classes xbar_gates "Crossbar inputs to clock-gate enables" [list [list -from $xbar_inputs -to $gate_enables]]
  lappend classes xbar_ready "``xbar_in_ready`` output" [list [list -to [ports_named xbar_in_ready]]]
  lappend classes epi_ready "``epi_out_ready`` input" [list [list -from [ports_named epi_out_ready]]]
  lappend classes egress "Egress outputs" [list [list -to [ports_named epi_out_valid epi_out_tag* epi_out_data*]]]
  lappend classes bcast_in "Broadcast inputs" [list [list -from [ports_named bcast_in_valid bcast_in_data*]]]
  lappend classes bcast_out "Broadcast outputs" [list [list -to [ports_named bcast_out_valid bcast_out_data*]]]
  lappend classes errors "Error report outputs" [list [list -to [ports_named err_valid err_code*]]]

  # the decision reads the skid and ordering-buffer state and writes it back
  set control [flops_named u_ctrl.* u_ob.head* u_ob.holds_* u_ob.landing* u_ob.older* \
    u_ingress.valid* u_ingress.read_pointer* u_ingress.write_pointer* u_ingress.in_ready*]
  lappend classes control "Controller, register to register" \
    [list [list -from $register_clocks -to [pins_named $control D]]]
  lappend classes gates "Clock-gate enables from registers" [list [list -from $register_clocks -to $gate_enables]]
  set activity_gate [get_cells -quiet -filter "ref_name =~ ICG*" activity_gate*]
  if {[llength $activity_gate] != 1} { fail "[llength $activity_gate] activity gates in $netlist" }
  lappend classes activity "Activity gate enable" [list [list -to [pins_named $activity_gate ENA]]]
  lappend classes macro_in "Macro inputs" [list [list -to [pins_named $macros addr_in* wd_in* ce_in we_in]]]
  lappend classes macro_out "Macro outputs to read registers" \
    [list [list -through [pins_named $macros rd_out*] -to $register_data]]
  set results [flops_named u_adder.u_lane*.sum*]
  set write_data [flops_named u_bank?.channel*.stored_data*]
  lappend classes result_write "Result registers to B0 write-data registers" \
    [list [list -from [pins_named $results CLK] -to [pins_named $write_data D]]]
  set lanes [flops_named u_adder.*]
  lappend classes adder "Adder lanes" [list [list -from [pins_named $lanes CLK] -to [pins_named $lanes D]]]
  lappend classes internal_func "Register to register, func" [list [list -from $internal_starts -to $internal_ends]]
  lappend classes design_func "Whole design, func" [list {}]
} else {
  lappend classes scan "Scan shift" [list \
    [list -to [pins_named $registers SI]] \
    [list -from [ports_named scan_in*]] \
    [list -to [ports_named scan_out*]]]
  lappend classes internal_shift "Register to register, shift" [list [list -from $internal_starts -to $internal_ends]]
  lappend classes design_shift "Whole design, shift" [list {}]
}

proc describe {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_cell [expr {[$start is_top_level_port] ? "" : [$start instance]}]
  set logic 0
  set cells 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    if {[$pin instance] eq $start_cell} continue
    incr cells
    set view [[$pin instance] liberty_cell]
    if {![$view is_buffer] && ![$view is_inverter]} { incr logic }
  }
  list [expr {[$end slack] * 1e12}] \
    [expr {$start_cell eq "" ? [get_full_name $start] : [get_full_name $start_cell]}] \
    [get_full_name $finish] $logic $cells
}

# clock lead of the macros: the registers' mean clock arrival less each macro's clock-pin arrival, early
# arrivals for hold and late ones for setup
# with_output_to_variable runs its body in a frame of its own, so the pin and the text are global
proc clock_arrival_ps {pin side} {
  set ::arrival_pin $pin
  with_output_to_variable ::arrival_text { report_arrival -digits 3 $::arrival_pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $::arrival_text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin]: [string trim $::arrival_text]"
  }
  expr {($side eq "min" ? $early : $late) * [sta::time_ui_sta 1.0] * 1e12}
}

# spare flops have their clock tied low
set register_sum 0.0
set clocked 0
foreach pin $register_clocks {
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} continue
  set register_sum [expr {$register_sum + [clock_arrival_ps $pin $side]}]
  incr clocked
}
if {!$clocked} { fail "no clocked flop for the clock lead" }
set register_mean [expr {$register_sum / $clocked}]
set leads [lmap pin [pins_named $macros clk] { expr {$register_mean - [clock_arrival_ps $pin $side]} }]
set lead_line [format "%-40s %s %s %+9.1f to %+.1f ps  mean clock arrival %.1f ps at %d flops, %d macro clock pins" \
  "SRAM clock lead" $mode $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $register_mean \
  $clocked [llength $leads]]

# worst path of each class
set lines [list [join [list session $mode $corner $check] \t]]
set report [open [file rootname $result_file].rpt w]
foreach {key label queries} $classes {
  set worst {}
  foreach query $queries {
    # each search frees the paths of the one before, so a path is read at once
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$query]
    foreach end $ends {
      set facts [describe $end]
      if {![llength $worst] || [lindex $facts 0] < [lindex $worst 0]} {
        set worst $facts
        set chosen $query
      }
    }
  }
  if {![llength $worst]} { fail "no constrained $check path in class $label" }
  lassign $worst slack start finish logic cells
  puts [format "%-40s %s %s %+9.1f ps  %s to %s, %d logic levels of %d cells" $label $mode $corner $slack \
    $start $finish $logic $cells]
  lappend lines [join [list class $key $label [format %.3f $slack] $start $finish $logic $cells] \t]
  if {$key in {macro_out internal_shift}} { puts $lead_line }
  with_output_to_variable text [list report_checks -path_delay $side -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 {*}$chosen]
  if {![string match "*slack*" $text]} { fail "no path report for class $label" }
  puts $report "$label, $check at $corner, mode $mode\n$text"
}
close $report

lappend lines [join [list lead [format %.3f $register_mean] [format %.3f [tcl::mathfunc::min {*}$leads]] \
  [format %.3f [tcl::mathfunc::max {*}$leads]] [llength $leads]] \t]
lappend lines end
set result [open $result_file w]
puts $result [join $lines \n]
close $result
