source $::env(TXD_ROOT)/flow/recover.tcl

# SRAM CLOCK PINS
# The tree builder would put the six SRAMs on a macro tree of their own and
# clock them well before the registers that read and write them. Their clock
# pins come off the tree here and are hung on its nearest register leaf after.
set ::txd_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::txd_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Took [llength $::txd_sram_clock_pins] SRAM clock pins off the tree."

source $::env(TXD_ROOT)/flow/clock_gate_clone.tcl
