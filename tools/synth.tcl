# ==============================================================================
# synth.tcl  gatesyn script for one level at the SS corner
# ==============================================================================

# Words: top, out, sdc, libs, files, resets, and optionally blackbox, threads.
set words [dict merge {blackbox {} threads 4} $argv]
set top   [dict get $words top]
set out   [dict get $words out]

set_thread_count [dict get $words threads]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# In the order given: RVT first, so it gives the units and is the default
# threshold, and the SRAM views, which are in ns, last.
foreach library [dict get $words libs] {
  read_liberty $library
}

# Stock bars of the platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flip-flops without a scan twin of the same drive, latches and scan cells.
# DFFHQNx1 becomes SDFHx1 after the floorplan, and DFFASRHQNx1 serves the reset
# synchronizers, which stay off the chains. No clock gate is inferred, so the
# gates are those that the RTL instantiates.
set_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL* SDF*}

# ------------------------------------------------------------------------------
# Registers and rules
# ------------------------------------------------------------------------------

# Registers keep their names and are neither merged nor dropped as constant,
# so that every register of the RTL has its flip-flop in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $words resets]

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

foreach box [dict get $words blackbox] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[dict get $words files]
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff [dict get $words sdc]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $out
synthesize -stages $out/stages -removed $out/removed.txt

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results
report_cell_usage

# Cells by unit, the first two levels of kept modules, and by threshold
set units {}
set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  set unit [join [lrange $path 0 1] /]
  if {$unit eq ""} {
    set unit $top
  }
  dict incr units $unit
  if {[llength $path] > 1} {
    dict incr units [lindex $path 0]
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
  }
}
set table [open $out/units.txt w]
puts $table [format "%-40s %8d" total [llength [get_cells *]]]
foreach unit [lsort [dict keys $units]] {
  puts $table [format "%-40s %8d" $unit [dict get $units $unit]]
}
set standard [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
dict for {flavour count} $flavours {
  puts $table [format "%-40s %8d %5.1f%%" "threshold $flavour" $count [expr {100.0 * $count / $standard}]]
}
close $table
report_checks -path_count 20 -format end
report_checks -path_count 3
write_hints $out/hints
write_netlist -flat -paths $out/$top.v
