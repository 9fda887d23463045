From e93aa4bdf9caa96505ad0f42c62feb23406d571e Mon Sep 17 00:00:00 2001
From: Brezice-GDR maintainers <maintainers@users.noreply.brezice-gdr.example>
Date: Fri, 25 Dec 2026 07:18:17 +0000
Subject: [PATCH] ECO round: route again, from a new global route, each net
 that the ECO route leaves with a router violation, and stop the ECO route
 after 24 iterations

compact-r4 (e459490) ended its ECO route with one M3 spacing miss between
net9750, a long net through the channel under the bank block, and the
bottom edge of bank 4; the router had kept it through all 64 iterations
(3 at iteration 24, 1 from iteration 58), about 70 minutes. The ECO route
now stops after 24 iterations, and a repair of up to three rounds reads
the router's report, blocks each spot on its layer, marks the nets there
for the incremental global route and routes them again in the same
session. A route that ends without violations skips the repair, so a
layout whose ECO route converges within 24 iterations is unchanged.
---
 flow/hooks/drt_post.tcl | 100 ++++++++++++++++++++++++++++++++++++++++
 1 file changed, 100 insertions(+)

diff --git a/flow/hooks/drt_post.tcl b/flow/hooks/drt_post.tcl
index ab12c27..9d4f442 100644
--- a/flow/hooks/drt_post.tcl
+++ b/flow/hooks/drt_post.tcl
@@ -122,8 +122,108 @@ puts $out "changes: $added cells added, $changed resized or moved, [dict size $t
 close $out
 
 global_route -end_incremental
+# The ECO route stops after 24 iterations, where the flow's own stops after
+# 64: a spot that the router has not cleared by then is left to the repair
+# below, which is quicker than 40 more rounds of stubborn tiles (compact-r4)
+set end_iter [lsearch -exact $::all_args -droute_end_iter]
+if { $end_iter < 0 } {
+  lappend ::all_args -droute_end_iter 24
+} else {
+  set ::all_args [lreplace $::all_args [expr { $end_iter + 1 }] [expr { $end_iter + 1 }] 24]
+}
 detailed_route {*}$::all_args
 
+# Violations that the ECO route leaves behind. In compact-r4 the router kept
+# one M3 spacing miss against a bank's edge through all 64 iterations, on a
+# long net through the channel under the banks. Each such net is routed again
+# from a new global route, with its spot blocked on the violation's layer
+# while it routes. A route without violations skips this.
+proc router_violations { file } {
+  set found {}
+  set layer ""
+  set fh [open $file]
+  foreach line [split [read $fh] "\n"] {
+    if { [regexp {^violation type: } $line] } {
+      if { $layer ne "" } {
+        lappend found [list $layer $box $nets]
+      }
+      set layer ""
+      set box {}
+      set nets {}
+    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
+      foreach source [split [string trim $sources] " "] {
+        if { [string match net:* $source] } {
+          lappend nets [string map {\\ {}} [string range $source 4 end]]
+        }
+      }
+    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer] } {
+      set box [list $x1 $y1 $x2 $y2]
+    } elseif { [string trim $line] ne "" } {
+      close $fh
+      error "drt_post: unparsed line in $file: $line"
+    }
+  }
+  close $fh
+  if { $layer ne "" } {
+    lappend found [list $layer $box $nets]
+  }
+  return $found
+}
+
+set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
+set dbu [$block getDbUnitsPerMicron]
+for { set round 1 } { $round <= 3 } { incr round } {
+  set violations [router_violations $drc_file]
+  if { [llength $violations] == 0 } {
+    break
+  }
+  set blocks {}
+  set nets [dict create]
+  foreach violation $violations {
+    lassign $violation layer box names
+    lassign $box x1 y1 x2 y2
+    set margin 0.2
+    lappend blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
+      [expr { round(($x1 - $margin) * $dbu) }] [expr { round(($y1 - $margin) * $dbu) }] \
+      [expr { round(($x2 + $margin) * $dbu) }] [expr { round(($y2 + $margin) * $dbu) }]]
+    foreach name $names {
+      set net [$block findNet $name]
+      if { $net != "NULL" && ![$net isSpecial] } {
+        dict set nets $name $net
+      }
+    }
+  }
+  if { [dict size $nets] == 0 } {
+    error "drt_post: router violations in $drc_file name no signal net"
+  }
+  set out [open $::eco_report a]
+  puts $out "repair round $round: [llength $violations] router violations, nets routed again: [dict keys $nets]"
+  close $out
+
+  # A pin moved off and back marks the net for the incremental global route
+  global_route -start_incremental
+  dict for { name net } $nets {
+    set wire [$net getWire]
+    if { $wire != "NULL" } {
+      odb::dbWire_destroy $wire
+    }
+    set iterm [lindex [$net getITerms] 0]
+    $iterm disconnect
+    $iterm connect $net
+  }
+  global_route -end_incremental
+  set drc_file $::env(REPORTS_DIR)/5_2_repair_drc_$round.rpt
+  set repair_args [lreplace $::all_args 1 1 $drc_file]
+  detailed_route {*}$repair_args
+  foreach obstruction $blocks {
+    odb::dbObstruction_destroy $obstruction
+  }
+}
+set remaining [llength [router_violations $drc_file]]
+set out [open $::eco_report a]
+puts $out "router violations after the ECO route: $remaining"
+close $out
+
 eco_extract 5_2_eco_after
 eco_figures after
 report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_2_eco_after_hold.rpt
-- 
2.47.3

