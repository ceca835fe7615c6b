# ==========================================================================
# scan_stitch.tcl
# Scan chains by clock domain, ordered by placed location
# ==========================================================================

set stage_input 4_gpl.odb
source flow/scripts/load.tcl

set block [ord::get_db_block]

# Location of an instance's centre along and across the scan pin edge; for
# north pins the chains run in vertical stripes, for east pins horizontal
proc stitch_position {inst} {
  global scan_edge
  set box [$inst getBBox]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  if {$scan_edge eq "north"} {
    return [list $x $y]
  }
  return [list $y $x]
}

# Net on an instance pin, created when the pin is open
proc pin_net {inst pin_name} {
  global block
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Synchronizer first stages must not end a chain, or their output would
# leave the synchronizer for the scan output
proc first_stage {inst} {
  return [string match "*_sync/stage1*" [$inst getName]]
}

set report [open $build_dir/reports/scan_chains.txt w]

foreach {clock chains} $scan_chains {
  # ------------------------------------------------------------------------
  # Flip-flops of the domain, split into equal stripes along the edge
  # ------------------------------------------------------------------------

  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops [list {*}[stitch_position $inst] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set count [llength $chains]

  for {set k 0} {$k < $count} {incr k} {
    set first  [expr {$k * $total / $count}]
    set last   [expr {($k + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]

    # Down the first half of the stripe, back up the second, so that both
    # ends of the chain lie at the scan pins
    set half  [expr {[llength $stripe] / 2}]
    set down  [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up    [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 2]
    }
    if {$scan_edge ne "north"} {
      set order [lreverse $order]
    }

    set end [expr {[llength $order] - 1}]
    while {[first_stage [lindex $order $end]]} {
      incr end -1
    }
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]

    # ----------------------------------------------------------------------
    # Stitch: scan input, QN to SI along the chain, last QN to scan output
    # ----------------------------------------------------------------------

    set chain [lindex $chains $k]
    set scan_in  [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
      $scan_in connect $source
    }
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [pin_net $inst QN]
    }
    # The scan output takes the last QN, through the port buffer if the
    # floorplan put one there
    set port_net [$scan_out getNet]
    set port_buffer ""
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
          set port_buffer [$iterm getInst]
        }
      }
    }
    if {$port_buffer ne ""} {
      [$port_buffer findITerm A] disconnect
      [$port_buffer findITerm A] connect $source
    } else {
      $scan_out disconnect
      $scan_out connect $source
    }

    puts $report "chain $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "scan_stitch: chain $chain on $clock, [llength $order] flip-flops"
  }
}
close $report

# ==========================================================================
# Ties left without a load by the old scan outputs
# ==========================================================================

foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "scan_stitch: removing unused tie [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

write_db $build_dir/4_stitch.odb
