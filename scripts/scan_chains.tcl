set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set macro_master [expr {[info exists ::env(MACRO)] && $::env(MACRO) ne "" ? $::env(MACRO) : "fakeram_256x64"}]
set top [expr {[info exists ::env(MEASURE_TOP)] ? $::env(MEASURE_TOP) : "psb"}]
set netlist $::env(MEASURE_NETLIST)
set order_file $::env(SCAN_CHAIN_FILE)
set table_file $::env(SCAN_TABLE)
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc pin_net {inst port} {
  set term [$inst findITerm $port]
  if {$term eq "NULL"} { fail "[plain_name $inst] has no pin $port" }
  return [$term getNet]
}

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

if {![file readable $netlist]} { fail "cannot read $netlist" }
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# chain order as the flow wrote it
if {![file readable $order_file]} { fail "cannot read $order_file" }
set channel [open $order_file r]
set expected {}
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  if {$line eq "" || $line eq "chain position instance"} continue
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    fail "$order_file:$line_number: unparsed line '$line'"
  }
  if {$chain >= $chains} { fail "$order_file:$line_number: chain $chain, but only $chains scan ports" }
  if {![dict exists $expected $chain]} { dict set expected $chain {} }
  if {$position != [llength [dict get $expected $chain]]} {
    fail "$order_file:$line_number: position $position out of order"
  }
  dict lappend expected $chain $name
}
close $channel

# every flop must be a scan flop, except the spare cells kept for a metal-only change
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [plain_name $inst]]} continue
  if {![string match SDFH* [$master getName]]} {
    fail "[plain_name $inst] is a [$master getName], not a scan flop"
  }
  incr scan_flops
}
if {$scan_flops == 0} { fail "no scan flop in $netlist" }

# each chain traced back from scan_out through buffers, inverters and scan flops to scan_in
set cell_kind {}
set table [open $table_file w]
set traced 0
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { fail "no port scan_out\[$chain\]" }
  set net [$port getNet]
  set invert 0
  set walk {}
  while 1 {
    if {$net eq "NULL"} { fail "chain $chain is open after [llength $walk] flops" }
    set start ""
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { set start [$term getName] }
    }
    if {$start ne ""} {
      if {$start ne "scan_in\[$chain\]"} { fail "chain $chain starts at $start, not scan_in\[$chain\]" }
      break
    }
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend drivers $term }
    }
    if {[llength $drivers] != 1} { fail "chain $chain: net [$net getName] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $cell_kind $master]} {
      set lib_cell [get_lib_cells -quiet */$master]
      if {[string match SDFH* $master]} {
        dict set cell_kind $master flop
      } elseif {[string match AND2* $master]} {
        dict set cell_kind $master hold
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        dict set cell_kind $master buffer
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
        dict set cell_kind $master inverter
      } else {
        dict set cell_kind $master other
      }
    }
    switch [dict get $cell_kind $master] {
      flop {
        # the SDFH output is QN, so every flop inverts what it shifts
        if {[[$driver getMTerm] getName] ne "QN"} { fail "chain $chain leaves [plain_name $inst] on [[$driver getMTerm] getName]" }
        set invert [expr {!$invert}]
        set walk [linsert $walk 0 [plain_name $inst]]
        set net [pin_net $inst SI]
      }
      hold {
        # the output hold gate: the chain comes in on A, and B must come from scan_en through buffers and
        # pairs of inverters, which timing repair may put into the enable's tree
        set enable_net [pin_net $inst B]
        set enable_inverted 0
        while {$enable_net ne "NULL" && [llength [$enable_net getBTerms]] == 0} {
          set enable_driver ""
          foreach term [$enable_net getITerms] {
            if {[$term isOutputSignal]} { set enable_driver [$term getInst] }
          }
          if {$enable_driver eq ""} break
          set enable_cell [get_lib_cells */[[$enable_driver getMaster] getName]]
          if {[get_property $enable_cell is_inverter]} {
            set enable_inverted [expr {!$enable_inverted}]
          } elseif {![get_property $enable_cell is_buffer]} {
            break
          }
          set enable_net [pin_net $enable_driver A]
        }
        if {$enable_net eq "NULL" || [$block findBTerm scan_en] ni [$enable_net getBTerms] || $enable_inverted} {
          fail "chain $chain passes through [plain_name $inst], an AND whose B does not come from scan_en"
        }
        set net [pin_net $inst A]
      }
      buffer -
      inverter {
        if {[dict get $cell_kind $master] eq "inverter"} { set invert [expr {!$invert}] }
        set net [pin_net $inst A]
      }
      default {
        fail "chain $chain passes through [plain_name $inst], a $master"
      }
    }
    if {[llength $walk] > $scan_flops} { fail "chain $chain loops" }
  }

  set length [llength $walk]
  if {$length == 0} { fail "chain $chain has no flop" }
  if {![dict exists $expected $chain]} { fail "chain $chain is not in $order_file" }
  set listed [dict get $expected $chain]
  if {$length != [llength $listed]} {
    fail "chain $chain has $length flops, $order_file lists [llength $listed]"
  }
  for {set position 0} {$position < $length} {incr position} {
    if {[lindex $walk $position] ne [lindex $listed $position]} {
      fail "chain $chain position $position is [lindex $walk $position], $order_file has [lindex $listed $position]"
    }
  }
  puts [format "chain %d: %d flops, output %s" $chain $length [expr {$invert ? "inverted" : "true"}]]
  puts $table [format %x [expr {$length * 2 + $invert}]]
  incr traced $length
  set longest [expr {max($longest, $length)}]
}
close $table

if {[dict size $expected] != $chains} { fail "$order_file lists [dict size $expected] chains, expected $chains" }
if {$traced != $scan_flops} { fail "the chains hold $traced flops of $scan_flops" }
figure scan_chains $chains
figure scan_flops $scan_flops
figure scan_chain_max_length $longest
