diff -ruN a/tests/scan/chains.tcl b/tests/scan/chains.tcl
--- a/tests/scan/chains.tcl
+++ b/tests/scan/chains.tcl
@@ -16,11 +16,33 @@
   return "$pin\[[expr {[llength $bits] - 1 - $i}]\]"
 }
 
+# Tell whether a flip-flop is a spare: every input pin on a tie net and every output pin open
+proc spare_flop {cell pins tie_nets} {
+  foreach pin [cell_pins $cell input] {
+    if {![dict exists $pins $pin] || [llength [dict get $pins $pin]] == 0} {
+      return 0
+    }
+    foreach bit [dict get $pins $pin] {
+      if {![dict exists $tie_nets [net_root $bit]]} {
+        return 0
+      }
+    }
+  }
+  foreach pin [cell_pins $cell output] {
+    if {[dict exists $pins $pin] && [llength [dict get $pins $pin]] > 0} {
+      return 0
+    }
+  }
+  return 1
+}
+
 # Follow every scan chain of a netlist from its scan_in bit to its scan_out bit
 # The blocks argument holds the chains already traced in each hard block, by master and scan_in bit. The result
 # is a list of chains with their in, out, length and parity, and any break, fork, loop or unscanned flop is an error.
-proc trace_chains {netlist cells blocks limit} {
+# Spare flip-flops, which stay off the chains, are listed in the variable that spares_variable names.
+proc trace_chains {netlist cells blocks limit spares_variable} {
   global chain_alias
+  upvar $spares_variable spares
   array unset chain_alias
   foreach pair [dict get $netlist assigns] {
     lassign $pair left right
@@ -34,6 +56,7 @@
   # Sort the cell masters by their part in a chain
   set flop_parity {}
   set buffer_parity {}
+  set tie_cells {}
   dict for {name cell} $cells {
     if {[set found [scan_flop_parity $cell]] ne ""} {
       dict set flop_parity $name $found
@@ -41,6 +64,19 @@
       dict set buffer_parity $name $found
     } elseif {[dict size [dict get $cell storage]] > 0} {
       dict set flop_parity $name {}
+    } elseif {[tie_cell $cell]} {
+      dict set tie_cells $name 1
+    }
+  }
+
+  # Find the nets that tie cells hold
+  set tie_nets {}
+  dict for {instance record} [dict get $netlist instances] {
+    if {![dict exists $tie_cells [dict get $record master]]} continue
+    dict for {pin bits} [dict get $record pins] {
+      foreach bit $bits {
+        dict set tie_nets [net_root $bit] 1
+      }
     }
   }
 
@@ -48,10 +84,15 @@
   set sinks {}
   set flops {}
   set unscanned {}
+  set spares {}
   dict for {instance record} [dict get $netlist instances] {
     set master [dict get $record master]
     set pins [dict get $record pins]
     if {[dict exists $flop_parity $master]} {
+      if {[spare_flop [dict get $cells $master] $pins $tie_nets]} {
+        lappend spares $instance
+        continue
+      }
       if {[dict get $flop_parity $master] eq ""} {
         lappend unscanned $instance
         continue
diff -ruN a/tests/scan/liberty.tcl b/tests/scan/liberty.tcl
--- a/tests/scan/liberty.tcl
+++ b/tests/scan/liberty.tcl
@@ -151,6 +151,20 @@
   return [list $input $output $low]
 }
 
+# Tell whether a cell has no inputs and drives only constants, as TIELO and TIEHI do
+proc tie_cell {cell} {
+  set outputs [cell_pins $cell output]
+  if {[dict size [dict get $cell storage]] > 0 || [llength [cell_pins $cell input]] > 0 || [llength $outputs] == 0} {
+    return 0
+  }
+  foreach pin $outputs {
+    if {![dict exists $cell pins $pin function] || [string trim [dict get $cell pins $pin function]] ni {0 1}} {
+      return 0
+    }
+  }
+  return 1
+}
+
 # Write a Verilog model of one cell
 proc write_cell_model {channel name cell} {
   set inputs [cell_pins $cell input]
diff -ruN a/tests/scan/run.tcl b/tests/scan/run.tcl
--- a/tests/scan/run.tcl
+++ b/tests/scan/run.tcl
@@ -134,9 +134,10 @@
 set blocks {}
 foreach block {cfa_slice cfa} {
   puts "scan: tracing the chains of $block"
-  if {[catch {trace_chains [dict get $netlists $block] $cells $blocks $chain_limit} chains]} {
+  if {[catch {trace_chains [dict get $netlists $block] $cells $blocks $chain_limit spares} chains]} {
     finish FAIL "$block: $chains"
   }
+  puts "  [llength $spares] spare flip-flops off the chains, every input tied and output open"
   foreach chain $chains {
     puts [format "  %-12s -> %-13s %4d flip-flops, %s" [dict get $chain in] [dict get $chain out] \
       [dict get $chain length] [expr {[dict get $chain parity] ? "inverting" : "not inverting"}]]
