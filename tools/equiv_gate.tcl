source flow/psb/setup.tcl
source tools/sources.tcl
lassign $argv step source_list output
set_thread_count 1

foreach lib $liberty_files {
  read_liberty $lib
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# one flop on the clock, or behind the release's clock gate with its enable tied high
set check_file [file rootname $output].sv
set file [open $check_file w]
if {$step eq "reference"} {
  puts $file "module gate_pass (
  input  logic clk,
  input  logic scan_en,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule"
} else {
  puts $file "module gate_pass (
  input  logic clk,
  input  logic scan_en,
  input  logic d,
  output logic q
);

  logic gated_clk;

  psb_clock_gate gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule"
}
close $file

read_sources $source_list gate_pass
read_rtl $check_file

if {$step eq "reference"} {
  write_reference -findings $output.findings $output
  exit
}

set_dont_touch [get_cells -hierarchical gate*]
synthesize -effort low

# the proof says nothing unless the clock gate's cell is still there
set clock_gates 0
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    incr clock_gates
  }
}
if {$clock_gates != 1} {
  error "$clock_gates clock gates in the netlist, 1 expected"
}
write_netlist $output
