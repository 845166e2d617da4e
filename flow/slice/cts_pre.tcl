# ============================================================================
# cts_pre.tcl
# Clock wire layer and macro clock pins before CTS
# ============================================================================

# The tree is routed on M5, whose resistance is well under the platform's
# average that the clock estimate takes otherwise.
set_wire_rc -clock -layer M5

source $::env(FLOW_COMMON_DIR)/port_buffers.tcl

# The tree builder gives macros a tree of their own and balances it apart
# from the flip-flops, which costs hold buffers on every macro input. The
# macro clock pins are taken off the net here and joined to the register
# tree once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins held off the tree: [llength $::macro_clock_pins]"
