# Scan flops for plain flops, and clock gate test enables on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan swap: no scan_en net"
}

source flow/scan_procs.tcl

proc connect_term { inst term net } {
  set iterm [$inst findITerm $term]
  if { $iterm == "NULL" } {
    error "scan swap: [$inst getName] has no pin $term"
  }
  $iterm connect $net
}

# Flop swap. DFFHQN and SDFH both drive QN, so the functional polarity is kept
# as it is. A flop with Q gets an inverter after the scan flop's QN. The
# synchronizer flops stay plain: the scan mux would eat into their resolution
# time, and they belong to no chain.
set swapped 0
set inverted 0
set kept {}
set unexpected {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^(DFFL|DFFASR|DHL|DLL|SDFL)} $master_name] } {
    lappend unexpected "$name ($master_name)"
    continue
  }
  if { ![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> has_qn drive flavour] } {
    continue
  }
  if { [regexp {(^|\.)u_sync_[^.]*\.} [plain_name $name]] } {
    lappend kept $name
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $twin == "NULL" } {
    error "scan swap: no scan twin for $master_name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_term [expr { $has_qn == "N" ? "QN" : "Q" }]
  set output_net [[$inst findITerm $output_term] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  connect_term $scan CLK $clock_net
  connect_term $scan D $data_net
  connect_term $scan SE $scan_enable
  if { $output_net == "NULL" } {
    set output_net [odb::dbNet_create $block "${name}_scan_q"]
  }
  if { $output_term == "QN" } {
    connect_term $scan QN $output_net
  } else {
    set inverse_net [odb::dbNet_create $block "${name}_scan_qn"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] "${name}_scan_inv"]
    connect_term $scan QN $inverse_net
    connect_term $inverter A $inverse_net
    connect_term $inverter Y $output_net
    set output_net $inverse_net
    incr inverted
  }

  # Each flop shifts into itself until the chains are stitched after global placement
  connect_term $scan SI $output_net
  incr swapped
}

if { [llength $unexpected] > 0 } {
  error "scan swap: flops without a rising-edge scan twin: [join $unexpected {, }]"
}

# Clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if { $old_net != $scan_enable } {
    if { $old_net != "NULL" } {
      $test_enable disconnect
      remove_dead_net $old_net
    }
    $test_enable connect $scan_enable
  }
  incr gates
}

set report [open $::env(REPORTS_DIR)/2_scan_swap.txt w]
puts $report "scan flops: $swapped (with output inverter: $inverted)"
puts $report "synchronizer flops kept plain: [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
puts $report "clock gates on scan_en: $gates"
close $report
puts "scan swap: $swapped flops to SDFH, $inverted with an inverter, [llength $kept] synchronizer flops kept, $gates clock gates on scan_en"
