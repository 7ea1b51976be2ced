source flow/psb/setup.tcl
source tools/sources.tcl
lassign $argv step source_list output gate
set_thread_count $threads

foreach lib $liberty_files {
  read_liberty $lib
}

if {$step eq "netlist"} {
  set_design_rules -same_polarity
  set_register_policy keep
  set_keep_registers
  set_reset_inputs rst_n
}

read_sources $source_list $design

# with its enable high and scan_en low the activity gate's cell passes the clock unchanged, so the gate
# is bound to a wire for the proof against release 1.1, which has no gate there
if {$gate eq "open"} {
  set gate_file [file dirname $output]/activity_gate_open.sv
  set file [open $gate_file w]
  puts $file "module psb_clock_gate_open (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

config activity_gate_open;
  design work.$design;
  default liblist work;
  instance $design.activity_gate use work.psb_clock_gate_open;
endconfig"
  close $file
  read_rtl -config activity_gate_open $gate_file
}

if {$step eq "reference"} {
  write_reference -findings $output.findings $output
  exit
}

set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

synthesize -effort low -stages [file dirname $output]/stages
write_netlist $output
