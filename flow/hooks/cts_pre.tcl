# SRAM clock pins off the tree while it is built

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from their registers. Their clock pins are taken off here and hung on
# the register tree in cts_post.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "cts: [$inst getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
