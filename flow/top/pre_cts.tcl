# ============================================================================
# pre_cts.tcl : clock wire estimate and engine clock pins
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] common pre_cts.tcl]

# The tree builder puts the engines on a macro tree of its own and delays
# the register tree to match their insertion, which gave the top's
# registers 960 ps of latency. The engine clock pins are taken off the
# clock net here and given a branch of their own once the tree is built.
set ::detached_engine_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mctf_engine"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::detached_engine_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}

utl::info FLW 953 "[llength $::detached_engine_pins] engine clock pins taken off the clock net before the tree"
