# Hop chains at equal heights on the west and east edges, egress on the north
# edge, clock, reset and test on the south edge facing the corridor

lassign [instance_box $skip] skip_llx skip_lly skip_urx skip_ury
lassign [instance_box $link] link_llx link_lly link_urx link_ury
lassign [instance_box $payload] payload_llx payload_lly payload_urx payload_ury

# A chain's upstream pins (named _in) face west for the chains that run east,
# and east for those that run west. Every west pin has its partner at the same
# height on the east edge, so the top joins neighbours with straight wires.
set eastward_chains {enq time bist_cmd}
set westward_chains {credit drop bist_stat}
set west_pins {}
foreach chain [concat $eastward_chains $westward_chains] {
  foreach name [port_names [list ${chain}_*]] {
    set upstream [regexp {_in[_\[]} $name]
    if {($chain in $eastward_chains) == $upstream} {
      lappend west_pins $name
    }
  }
}
set east_pins {}
foreach name $west_pins {
  set partner [string map {_in_ _out_ _in[ _out[ _out_ _in_ _out[ _in[} $name]
  if {[[ord::get_db_block] findBTerm $partner] eq "NULL"} {
    error "pins: $name has no partner $partner"
  }
  lappend east_pins $partner
}
set hop_count [llength [port_names {enq_* credit_* time_* drop_* bist_*}]]
if {2 * [llength $west_pins] != $hop_count} {
  error "pins: [llength $west_pins] hop pairs for $hop_count hop pins"
}

set band_low  [expr {$link_ury + $sram_halo}]
set band_high [expr {$skip_lly - $sram_halo}]
spread_pins $west_pins Metal3 west $band_low $band_high
spread_pins $east_pins Metal3 east $band_low $band_high

spread_pins [port_names {deq_* eg_*}] Metal2 north [expr {$skip_urx + 2.0}] [expr {$payload_llx - 2.0}]

set south_pins [concat [port_names {port_id*}] [port_names {rst_n test_mode scan_en clk}]]
foreach scan_input [port_names {scan_in*}] {
  lappend south_pins $scan_input [string map {scan_in scan_out} $scan_input]
}
spread_pins $south_pins Metal2 south [expr {$link_urx + $sram_halo}] [expr {$core_urx - $sram_halo}]
