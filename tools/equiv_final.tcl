# Equivalence inputs for one level's routed netlist, run by tools/tools.mk

set level $::env(LEVEL)
set equiv $::env(EQUIV_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
file delete -force $equiv
file mkdir $equiv/in

set_thread_count $::env(THREADS)

# Libraries
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach type {256x32 256x48 256x64} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${type}_c2_bm_bist_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# Reference of the RTL
# The RTL ties scan_out low and the layout drives it from the chains, so the
# port leaves the reference here and the netlist copy below.
set defines {}
if {[info exists ::env(HEAD_DEPTH)] && $::env(HEAD_DEPTH) ne ""} {
  lappend defines -define DQM_HEAD_DEPTH=$::env(HEAD_DEPTH)
}
set boxes {}
if {$level eq "dqm_top"} {
  lappend boxes -blackbox dqm_port
}
read_rtl -top $level {*}$defines {*}$boxes {*}$::env(RTL_FILES)
remove_ports scan_out
write_reference -findings $equiv/in/ref.found $equiv/in/ref.v

# Netlist copy with scan_out as an inner wire
set source [open $::env(NETLIST)]
set netlist [read $source]
close $source

set header_end [string first ")" $netlist]
set header [string range $netlist 0 $header_end]
if {![regexp {^(\s*module\s+\S+\s*\()(.*)\)$} $header -> opening port_list]} {
  error "equiv_final: no module header in $::env(NETLIST)"
}
set ports {}
foreach port [split $port_list ,] {
  lappend ports [string trim $port]
}
set scan_index [lsearch -exact $ports scan_out]
if {$scan_index < 0} {
  error "equiv_final: $::env(NETLIST) has no port scan_out"
}
set ports [lreplace $ports $scan_index $scan_index]
set header "$opening[join $ports ",\n    "])"

if {![regexp -indices -line {^ *output +(\[[0-9]+:0\] +)?scan_out;$} $netlist declaration]} {
  error "equiv_final: $::env(NETLIST) does not declare scan_out as an output"
}
set declaration_text [string range $netlist {*}$declaration]
set netlist [string replace $netlist {*}$declaration [string map {output wire} $declaration_text]]
set netlist [string replace $netlist 0 $header_end $header]

set copy [open $equiv/in/final.v w]
puts -nonewline $copy $netlist
close $copy

# Job
# Functional mode holds scan_en low, so every scan flop takes D. Fill cells
# have no pins and the antenna diodes only load their nets, so the checker
# drops both by itself.
set clocks $::env(CLOCKS)
set job [open $equiv/job.yaml w]
puts $job "# Written by tools/equiv_final.tcl"
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/final.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1800"
close $job
