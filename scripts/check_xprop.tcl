# ============================================================================
# check_xprop.tcl
# Writes the four-state reset harness of one level
# ============================================================================

# Usage: tclsh check_xprop.tcl RTL_FILE MODULE HARNESS [X_INPUT]
lassign $argv rtl_file module_name harness_file x_input

# Minimum reset length and the run after it, from the specification
set reset_ns     40
set core_half_ns 0.34722
set reg_half_ns  2.0
set core_cycles  800

# ----------------------------------------------------------------------------
# Ports of the module's ANSI header
# ----------------------------------------------------------------------------

set channel [open $rtl_file r]
set text [read $channel]
close $channel

set ports {}
set in_header 0
foreach line [split $text \n] {
  if {[regexp "^\\s*module\\s+$module_name\\M" $line]} {
    set in_header 1
    continue
  }
  if {!$in_header} {
    continue
  }
  if {[regexp {^\s*\);} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*([\w\s,]+)} $line -> direction range names]} {
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$name ne ""} {
        lappend ports [list $direction $range $name]
      }
    }
  }
}
if {[llength $ports] == 0} {
  puts "FAIL xprop: no ports of $module_name found in $rtl_file"
  exit 1
}

# Control outputs are checked, data buses and scan outputs are not
proc is_control {name} {
  return [regexp {(valid|ready|ack|err|error|count|awlen|awsize|awburst|wlast)$} $name]
}

proc clock_of {name} {
  return [expr {[string match csr_* $name] ? "reg_clk" : "core_clk"}]
}

# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

set has_reg_clock [expr {[lsearch -index 2 $ports reg_clk] >= 0}]
set out [open $harness_file w]
puts $out "// ============================================================================"
puts $out "// [file tail $harness_file]"
puts $out "// Reset harness of $module_name, written by check_xprop.tcl"
puts $out "// ============================================================================"
puts $out ""
puts $out "`timescale 1ns/1ps"
puts $out ""
puts $out "module check_xprop_tb;"
puts $out ""
puts $out "  logic core_clk = 1'b0;"
puts $out "  logic reg_clk = 1'b0;"
puts $out "  logic core_rst_n = 1'b0;"
puts $out "  logic reg_rst_n = 1'b0;"
puts $out "  logic core_checking = 1'b0;"
puts $out "  logic reg_checking = 1'b0;"
puts $out ""
puts $out "  always #${core_half_ns}ns core_clk = ~core_clk;"
puts $out "  always #${reg_half_ns}ns reg_clk = ~reg_clk;"
puts $out ""

# Idle inputs: valids and requests low, readies high
puts $out "  // Idle inputs"
set x_found 0
foreach port $ports {
  lassign $port direction range name
  if {$direction ne "input" || $name in {core_clk reg_clk core_rst_n reg_rst_n}} {
    continue
  }
  set value [expr {[regexp {ready$} $name] ? "'1" : "'0"}]
  if {$name eq $x_input} {
    set value "'x"
    set x_found 1
  }
  puts $out "  logic $range $name = $value;"
}
if {$x_input ne "" && !$x_found} {
  puts "FAIL xprop: $module_name has no input $x_input"
  exit 1
}
puts $out ""
puts $out "  // Outputs"
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "output"} {
    puts $out "  wire  $range $name;"
  }
}
puts $out ""
puts $out "  $module_name dut (.*);"
puts $out ""

# Resets from time 0, each held for its minimum length
puts $out "  // Resets at their minimum length"
puts $out "  initial begin"
puts $out "    #${reset_ns}ns;"
puts $out "    core_rst_n = 1'b1;"
puts $out "    reg_rst_n = 1'b1;"
puts $out "    core_checking = 1'b1;"
puts $out "    reg_checking = 1'b1;"
puts $out "  end"
puts $out ""

puts $out "  // Unknown samples of each control output"
set checked {}
foreach port $ports {
  lassign $port direction range name
  if {$direction ne "output" || ![is_control $name]} {
    continue
  }
  set clock [clock_of $name]
  set enable [expr {$clock eq "reg_clk" ? "reg_checking" : "core_checking"}]
  lappend checked $name
  puts $out "  int      unknown_$name = 0;"
  puts $out "  realtime first_$name = 0;"
  puts $out "  always @(negedge $clock) begin"
  puts $out "    if ($enable && \$isunknown($name)) begin"
  puts $out "      if (unknown_$name == 0) begin"
  puts $out "        first_$name = \$realtime;"
  puts $out "      end"
  puts $out "      unknown_$name++;"
  puts $out "    end"
  puts $out "  end"
  puts $out ""
}
if {[llength $checked] == 0} {
  puts "FAIL xprop: $module_name has no control outputs"
  exit 1
}

puts $out "  // Report"
puts $out "  initial begin"
puts $out "    int failures;"
puts $out "    failures = 0;"
puts $out "    #${reset_ns}ns;"
puts $out "    repeat ($core_cycles) @(posedge core_clk);"
foreach name $checked {
  puts $out "    if (unknown_$name == 0) begin"
  puts $out "      \$display(\"PASS $name: known in every cycle after reset\");"
  puts $out "    end else begin"
  puts $out "      \$display(\"FAIL $name: unknown in %0d cycles, first at %0.3f ns\", unknown_$name, first_$name);"
  puts $out "      failures++;"
  puts $out "    end"
}
puts $out "    if (failures == 0) begin"
puts $out "      \$display(\"XPROP PASS $module_name: [llength $checked] control outputs over $core_cycles cycles\");"
puts $out "    end else begin"
puts $out "      \$display(\"XPROP FAIL $module_name: %0d of [llength $checked] control outputs unknown\", failures);"
puts $out "    end"
puts $out "    \$finish;"
puts $out "  end"
puts $out ""
puts $out "endmodule"
close $out
puts "harness $harness_file: [llength $checked] control outputs of $module_name"
