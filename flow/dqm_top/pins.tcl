# Clocks, resets, TAP, scan and APB on the west edge, ingress, drops and time
# on the south edge of the west region, egress of port p above partition p

lassign [instance_box $bucket] bucket_llx bucket_lly bucket_urx bucket_ury
lassign [instance_box $cfg] cfg_llx cfg_lly cfg_urx cfg_ury

# From south to north: the chains, which run on along the corridor, then the
# clocks and resets, the TAP and the APB, below the upright bucket SRAM
set west_pins {}
foreach scan_input [port_names {scan_in*}] {
  lappend west_pins $scan_input [string map {scan_in scan_out} $scan_input]
}
set west_pins [concat $west_pins \
  [port_names {scan_en test_clk clk rst_n}] \
  [port_names {tck trst_n tms tdi tdo}] \
  [port_names {pclk presetn}] [port_names {apb_*}]]
spread_pins $west_pins Metal3 west [expr {$core_lly + $sram_halo}] [expr {$bucket_lly - $sram_halo}]

# Ingress enters the region from the south below the upright SRAMs, where
# the dispatcher's input stage sits. Drops and time enter below the
# configuration SRAM, nearer partition 0, whose hop pins the drop merger and
# the time register serve.
spread_pins [port_names {in_*}] Metal2 south \
  [expr {$bucket_urx + $sram_halo}] [expr {$cfg_llx - $sram_halo}]
spread_pins [port_names {drop_* tod_*}] Metal2 south \
  $cfg_llx [expr {$cfg_urx + $sram_halo}]

# Egress pins sit above the partition's own egress pins, across the north strip
foreach partition $partitions {
  regexp {(\d+)$} [$partition getName] all port
  set names [list "deq_valid\[$port\]" "deq_ready\[$port\]" "eg_valid\[$port\]" "eg_ready\[$port\]"]
  for {set bit [expr {32 * $port}]} {$bit < 32 * $port + 32} {incr bit} {
    lappend names "eg_data\[$bit\]"
  }
  set centre 0.0
  set count 0
  foreach iterm [$partition getITerms] {
    set mterm [$iterm getMTerm]
    if {[string match {deq_*} [$mterm getName]] || [string match {eg_*} [$mterm getName]]} {
      set box [$iterm getBBox]
      set centre [expr {$centre + [microns [$box xMin]]}]
      incr count
    }
  }
  set centre [expr {$centre / $count}]
  spread_pins $names Metal2 north [expr {$centre - 70.0}] [expr {$centre + 70.0}]
}
