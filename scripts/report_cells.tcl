set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set macro_master [expr {[info exists ::env(MACRO)] && $::env(MACRO) ne "" ? $::env(MACRO) : "fakeram_256x64"}]
set top [expr {[info exists ::env(MEASURE_TOP)] ? $::env(MEASURE_TOP) : "psb"}]
set gated_min_pct 90.0
set slvt_max_pct 25.0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

# libraries
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group [list INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $lib_dir/$macro_master.lib

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef

# design
if {[info exists ::env(MEASURE_DEF)] && $::env(MEASURE_DEF) ne ""} {
  set source $::env(MEASURE_DEF)
  if {![file readable $source]} { fail "cannot read $source" }
  read_def $source
  set from_def 1
} elseif {[info exists ::env(MEASURE_NETLIST)] && $::env(MEASURE_NETLIST) ne ""} {
  set source $::env(MEASURE_NETLIST)
  if {![file readable $source]} { fail "cannot read $source" }
  read_verilog $source
  link_design $top
  set from_def 0
} else {
  fail "neither MEASURE_DEF nor MEASURE_NETLIST is set"
}
puts "cells of $source"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# buffers by liberty function
set buffer_masters {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer]} {
    dict set buffer_masters [get_name $lib_cell] 1
  }
}
if {[dict size $buffer_masters] == 0} { fail "no buffer found in the libraries" }

# instances by class
set count_all 0
set count_macro 0
set count_tap 0
set count_fill 0
set count_buffer 0
set count_cell 0
set count_slvt 0
set count_lvt 0
set vt_counts {}
set count_gate 0
set count_spare 0
set spare_area 0.0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
  incr count_all
  switch -glob -- [$master getType] {
    BLOCK* {
      incr count_macro
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    CORE_WELLTAP {
      incr count_tap
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    CORE_SPACER {
      incr count_fill
      continue
    }
  }
  incr count_cell
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr count_spare
    set spare_area [expr {$spare_area + $area}]
  }
  if {[dict exists $buffer_masters $name]} { incr count_buffer }
  if {[string match *_SL $name]} {
    incr count_slvt
    set vt slvt
  } elseif {[string match *_L $name]} {
    incr count_lvt
    set vt lvt
  } else {
    set vt rvt
  }
  if {[string match ICG* $name]} {
    incr count_gate
    dict incr vt_counts "clock_gates $vt"
  } elseif {[$master isSequential]} {
    dict incr vt_counts "registers $vt"
  } else {
    dict incr vt_counts "logic $vt"
  }
}
if {$count_cell == 0} { fail "no standard cell in $source" }

figure instances $count_all
figure cells $count_cell
figure cells_without_buffers [expr {$count_cell - $count_buffer}]
figure buffers $count_buffer
figure taps $count_tap
figure fill_cells $count_fill
figure macros $count_macro
figure clock_gates $count_gate
figure spare_cells $count_spare
figure spare_area_um2 [format %.2f $spare_area]
figure cell_area_um2 [format %.2f $cell_area]
figure tap_area_um2 [format %.2f $tap_area]
figure macro_area_um2 [format %.2f $macro_area]

# clock gating of flops
# a flop counts as gated when its clock net, followed back through buffers alone, starts at an ICG output
set flop_count 0
set gated 0
set ungated {}
# spare flops have their clock tied low and count as neither
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {[[[$term getInst] getMaster] isBlock]} continue
  if {[string match spare_* [[$term getInst] getName]]} {
    incr spare_flops
    continue
  }
  incr flop_count
  set net [$term getNet]
  set source_kind none
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      set source_kind [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      set source_kind gate
      break
    }
    if {![dict exists $buffer_masters $master_name]} {
      set source_kind $master_name
      break
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  if {$source_kind eq "gate"} {
    incr gated
  } else {
    dict incr ungated $source_kind
  }
}
if {$flop_count == 0} { fail "no flop found in $source" }
set gated_pct [expr {100.0 * $gated / $flop_count}]
figure flops $flop_count
figure gated_flops $gated
figure gated_flop_pct [format %.2f $gated_pct]
figure spare_flops $spare_flops
dict for {kind count} $ungated {
  puts "ungated flops clocked from $kind: $count"
}

# cells by threshold voltage
foreach kind {registers clock_gates logic} {
  puts [format "VT %-12s %6d RVT %6d LVT %6d SLVT" $kind [expr {[dict exists $vt_counts "$kind rvt"] ? [dict get $vt_counts "$kind rvt"] : 0}] \
    [expr {[dict exists $vt_counts "$kind lvt"] ? [dict get $vt_counts "$kind lvt"] : 0}] \
    [expr {[dict exists $vt_counts "$kind slvt"] ? [dict get $vt_counts "$kind slvt"] : 0}]]
}
figure rvt_cells [expr {$count_cell - $count_lvt - $count_slvt}]
figure lvt_cells $count_lvt
set slvt_pct [expr {100.0 * $count_slvt / $count_cell}]
figure lvt_cell_pct [format %.2f [expr {100.0 * $count_lvt / $count_cell}]]
figure slvt_cells $count_slvt
figure slvt_cell_pct [format %.2f $slvt_pct]

# utilisation, placed designs only
if {$from_def} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
  if {$core_area <= 0.0} { fail "no core area in $source (no rows)" }
  figure core_area_um2 [format %.2f $core_area]
  figure utilisation_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
} else {
  puts "utilisation: not measured on a netlist"
}

# targets
set misses 0
if {$gated_pct < $gated_min_pct} {
  puts [format "FAIL gated_flop_pct %.2f is below %.0f" $gated_pct $gated_min_pct]
  incr misses
}
if {$slvt_pct > $slvt_max_pct} {
  puts [format "FAIL slvt_cell_pct %.2f is above %.0f" $slvt_pct $slvt_max_pct]
  incr misses
}
if {$misses} { exit 1 }
puts "CELLS PASS"
