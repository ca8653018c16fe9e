# Clock pin to the root
# The tree builder runs clk from the west-edge pin to the root mux through a
# chain of inverters with one load each, and sized one of them at inv_1 on
# 0.07 pF of wire, which put 0.5 ns on every register's insertion and took
# the flat insertion over its 5.1 ns limit. The chain is common to every
# register, so each of its inverters takes a strong size.
set strong_inverter [[ord::get_db] findMaster $clock_chain_inverter]
set net [[[ord::get_db_block] findBTerm clk] getNet]
set resized 0
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    break
  }
  if {[[$inst getMaster] getName] ne [$strong_inverter getName]} {
    $inst swapMaster $strong_inverter
    incr resized
  }
  set net [[$inst findITerm Y] getNet]
}
set root [[lindex $loads 0] getInst]
if {![string match *u_root_mux* [$root getName]]} {
  error "cts: the chain from clk ends at [$root getName], not at the root mux"
}
puts "cts: $resized inverters between clk and the root mux resized to [$strong_inverter getName]"
