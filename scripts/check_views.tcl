# ==========================================================================
# check_views.tcl
# Hand-off SDC and timing model against the flow's timing
# ==========================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "check_views: $name is not set"
    exit 1
  }
  return $default
}

# One session is one of: an SDC at one corner (sdc), the flat port figures
# (flat), the top's timing model in a wrapper (model), or the verdict over
# all of them (compare)
set check      [setting VIEW_CHECK]
set handoff    [setting HANDOFF_DIR build/handoff]
set check_dir  $handoff/check
set period     868
set bound      [expr {0.02 * $period}]
file mkdir $check_dir

# The one-line result of a session, also when it stops early
proc view_result {name verdict details} {
  global check_dir
  set line [format "%-34s %-4s %s" $name $verdict $details]
  set channel [open $check_dir/$name.txt w]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc file_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc require {name files} {
  foreach file $files {
    if {![file readable $file]} {
      view_result $name FAIL "missing $file"
    }
  }
}

# Ports of the PHY, AXI4-Stream and APB interfaces, grouped as the mode SDC
# gives them their budgets
set port_groups {
  phy0_sample    input  {phy0_sample*}
  phy0_phase_req output {phy0_phase_req*}
  phy1_sample    input  {phy1_sample*}
  phy1_phase_req output {phy1_phase_req*}
  phy2_sample    input  {phy2_sample*}
  phy2_phase_req output {phy2_phase_req*}
  phy3_sample    input  {phy3_sample*}
  phy3_phase_req output {phy3_phase_req*}
  m_axis_in      input  {m_axis_tready}
  m_axis_out     output {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}
  apb_in         input  {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}
  apb_out        output {apb_prdata* apb_pready apb_pslverr apb_irq}
}

# Every level's port groups, for the SDC comparison
set sdc_port_groups [dict create top [concat $port_groups {
  scan_in        input  {scan_in*}
  scan_out       output {scan_out*}
  resets         input  {core_rst_n rx_rst*_n apb_rst_n}
}] stream {
  cfg            input  {cfg_*}
  sig            output {sig_*}
  dec            output {dec_*}
  sts            output {sts_*}
  phy_sample     input  {phy_sample*}
  phy_phase_req  output {phy_phase_req*}
  scan_in        input  {scan_in*}
  scan_out       output {scan_out*}
  resets         input  {core_rst_n rx_rst_n}
}]

# Worst setup (max) or hold (min) path of a group; empty when none is timed
proc worst_port_path {direction patterns {side max}} {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# ==========================================================================
# Verdict over every session
# ==========================================================================

# The figure of one session's result, or a failure when it has none
proc session_figure {name failures_name} {
  upvar $failures_name failures
  global check_dir
  set file $check_dir/$name.txt
  if {![file readable $file]} {
    lappend failures "$name: no result"
    return {}
  }
  set channel [open $file r]
  set line [string trim [read $channel]]
  close $channel
  if {[lindex $line 1] ne "PASS" || ![regexp {worst \S+ (-?[0-9.]+) ps} $line -> figure]} {
    lappend failures "$name: $line"
    return {}
  }
  return $figure
}

if {$check eq "compare"} {
  set failures {}
  set rows {}

  # Each delivered SDC against its mode SDC
  foreach level {stream top} {
    foreach mode {func shift} {
      foreach corner {SS FF} {
        set stem sdc_${level}_${mode}_$corner
        set mode_figure    [session_figure ${stem}_mode failures]
        set handoff_figure [session_figure ${stem}_handoff failures]
        if {$mode_figure eq "" || $handoff_figure eq ""} {
          lappend rows [format "%-22s %10s %10s %8s  %2s %8s %-16s FAIL" $stem - - - - - -]
          continue
        }
        set difference [expr {$handoff_figure - $mode_figure}]
        set verdict [expr {abs($difference) <= $bound ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
          lappend failures "$stem differs by [format %.1f $difference] ps"
        }

        # Port groups, each timed alike or untimed alike under both SDCs
        set largest {0.0 -}
        foreach kind {mode handoff} {
          set file $check_dir/${stem}_$kind.groups
          set group_lines($kind) {}
          if {[file readable $file]} {
            set group_lines($kind) [split [string trim [file_text $file]] \n]
          }
        }
        set group_count [llength $group_lines(mode)]
        if {!$group_count || $group_count != [llength $group_lines(handoff)]} {
          set verdict FAIL
          lappend failures "$stem: port groups missing"
        }
        foreach mode_line $group_lines(mode) handoff_line $group_lines(handoff) {
          lassign $mode_line group mode_slack
          lassign $handoff_line other handoff_slack
          if {$group ne $other || ($mode_slack eq "untimed") != ($handoff_slack eq "untimed")} {
            set verdict FAIL
            lappend failures "$stem: $group $mode_slack against $other $handoff_slack"
            continue
          }
          if {$mode_slack eq "untimed"} {
            continue
          }
          set group_difference [expr {$handoff_slack - $mode_slack}]
          if {abs($group_difference) > abs([lindex $largest 0])} {
            set largest [list $group_difference $group]
          }
          if {abs($group_difference) > $bound} {
            set verdict FAIL
            lappend failures "$stem: $group differs by [format %.1f $group_difference] ps"
          }
        }
        lappend rows [format "%-22s %10.1f %10.1f %8.1f  %2d %8.1f %-16s %s" $stem $mode_figure $handoff_figure \
          $difference $group_count [lindex $largest 0] [lindex $largest 1] $verdict]
      }
    }
  }

  # The model against flat timing, and the views' own structure
  set others {}
  foreach name {port_model files_bbrx_stream files_bbrx_top} {
    set file $check_dir/$name.txt
    if {![file readable $file]} {
      lappend failures "$name: no result"
      lappend others [format "%-34s FAIL no result" $name]
      continue
    }
    set channel [open $file r]
    set line [string trim [read $channel]]
    close $channel
    lappend others $line
    if {[lindex $line 1] ne "PASS"} {
      lappend failures $name
    }
  }

  set summary [open $check_dir/summary.txt w]
  puts $summary "View check, bound [format %.1f $bound] ps (2% of the $period ps core_clk period)"
  puts $summary ""
  puts $summary "Worst setup (SS) and hold (FF) slack, mode SDC against the delivered SDC (ps),"
  puts $summary "over the design and over each port group (the largest group difference shown)"
  puts $summary [format "%-22s %10s %10s %8s  %2s %8s %-16s" session mode handoff diff \# group_diff group]
  puts $summary [join $rows \n]
  puts $summary ""
  if {[file readable $check_dir/port_model.rpt]} {
    set channel [open $check_dir/port_model.rpt r]
    puts $summary [string trim [read $channel]]
    close $channel
    puts $summary ""
  }
  puts $summary [join $others \n]
  close $summary
  puts [join $rows \n]
  puts [join $others \n]
  if {[llength $failures]} {
    view_result views FAIL "[llength $failures] failed: [join $failures {; }]"
  }
  view_result views PASS "8 SDC pairs, 12 port groups and the views' structure within [format %.1f $bound] ps"
}

# ==========================================================================
# Structure of one level's views
# ==========================================================================

# Port bits of a netlist's top module, by direction
proc netlist_ports {netlist} {
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set module [string range $text 0 [expr {[string first "endmodule" $text] - 1}]]
  set ports [dict create input {} output {}]
  foreach {- direction range name} [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $module] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict lappend ports $direction "$name\[$bit\]"
      }
    } else {
      dict lappend ports $direction $name
    }
  }
  return $ports
}

if {$check eq "files"} {
  set level  [setting VIEW_LEVEL]
  set design [dict get {stream bbrx_stream top bbrx_top} $level]
  set name   files_$design
  set dir    $handoff/$design
  set views  [list $design.gds $design.lef $design.v ${design}_physical.v $design.func.sdc $design.shift.sdc]
  foreach corner {SS TT FF} {
    lappend views ${design}_$corner.lib ${design}_$corner.spef
  }
  set problems {}
  foreach view $views {
    if {![file readable $dir/$view] || [file size $dir/$view] == 0} {
      lappend problems "missing $view"
    }
  }
  if {[llength $problems]} {
    view_result $name FAIL [join $problems {, }]
  }

  # Level's layers and clocks, and the inputs that nothing reads
  if {$level eq "top"} {
    set signal_layers {M6 M7}
    set power_layers  {M9}
    set obstructed    {M1 M2 M3 M4 M5 M6 M7 M8}
    set clocks        {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk}
    set toml  [file_text signoff/bbrx_top.toml]
    set start [string first {"unread_input"} $toml]
    set names [string range $toml [expr {$start + 14}] [string first reason $toml $start]]
    set unread {}
    foreach {- port} [regexp -all -inline {"([^"]+)"} $names] {
      lappend unread $port
    }
    if {[llength $unread] == 0} {
      lappend problems "no unread inputs listed in signoff/bbrx_top.toml"
    }
  } else {
    set signal_layers {M5}
    set power_layers  {M5}
    set obstructed    {M1 M2 M3 M4 M5}
    set clocks        {core_clk rx_clk}
    set unread        {}
  }
  set ports  [netlist_ports $dir/$design.v]
  set inputs [dict get $ports input]
  set outputs [dict get $ports output]

  # Netlists: the physical cells only in the one that keeps them
  set logical  [file_text $dir/$design.v]
  set physical [file_text $dir/${design}_physical.v]
  if {[regexp {(FILLER|TAPCELL|DECAP)\w*_ASAP7} $logical]} {
    lappend problems "$design.v holds physical cells"
  }
  if {![regexp {TAPCELL_ASAP7} $physical] || ![regexp {FILLER\w*_ASAP7} $physical]} {
    lappend problems "${design}_physical.v holds no taps or fillers"
  }

  # Abstract: one pin for each port, on the level's layers; obstructions on
  # the level's layers and none above
  set lef [file_text $dir/$design.lef]
  set pins [dict create]
  set pin {}
  foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set pins $pin {}
    } elseif {[regexp {^  END (\S+)$} $line -> ended] && $ended eq $pin} {
      set pin {}
    } elseif {$pin ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
      dict set pins $pin [lsort -unique [concat [dict get $pins $pin] $layer]]
    }
  }
  foreach port [concat $inputs $outputs] {
    if {![dict exists $pins $port]} {
      lappend problems "no LEF pin $port"
    } elseif {[dict get $pins $port] ni $signal_layers} {
      lappend problems "LEF pin $port on [dict get $pins $port]"
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $pins $supply] || [dict get $pins $supply] ne $power_layers} {
      lappend problems "LEF pin $supply not on $power_layers alone"
    }
  }
  if {[dict size $pins] != [llength $inputs] + [llength $outputs] + 2} {
    lappend problems "[dict size $pins] LEF pins for [expr {[llength $inputs] + [llength $outputs]}] ports and two supplies"
  }
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef -> obstruction]} {
    lappend problems "no obstruction in $design.lef"
    set obstruction {}
  }
  set metals [lmap layer [regexp -all -inline {LAYER M\d+} $obstruction] {lindex $layer 1}]
  if {$metals ne $obstructed} {
    lappend problems "obstructions on $metals, not $obstructed"
  }

  # Timing models: an arc from every input but the clocks and the unread
  # ones, one to every output, and each clock used
  foreach corner {SS TT FF} {
    set lib [file_text $dir/${design}_$corner.lib]
    if {![regexp "cell\\s*\\(\"?$design\"?\\)" $lib] || ![regexp {time_unit\s*:\s*"1ps"} $lib]} {
      lappend problems "${design}_$corner.lib is not a ps model of $design"
      continue
    }
    set arcs [dict create]
    set used {}
    set pin {}
    foreach line [split $lib \n] {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        dict set arcs $pin {}
      } elseif {$pin ne "" && [regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        dict set arcs $pin [lsort -unique [concat [dict get $arcs $pin] $clock]]
        lappend used $clock
      }
    }
    foreach port [concat $inputs $outputs] {
      if {$port in $clocks || $port in $unread} {
        continue
      }
      if {![dict exists $arcs $port] || ![llength [dict get $arcs $port]]} {
        lappend problems "${design}_$corner.lib: no arc at $port"
      }
    }
    foreach port $unread {
      if {[dict exists $arcs $port] && [llength [dict get $arcs $port]]} {
        lappend problems "${design}_$corner.lib: unread input $port has an arc"
      }
    }
    foreach clock $clocks {
      if {$clock ni $used} {
        lappend problems "${design}_$corner.lib: no arc on $clock"
      }
    }
  }

  # Delivered SDC: plain commands, every clock, and every comment of the
  # mode SDC in its order
  foreach mode {func shift} {
    set sdc [file_text $dir/$design.$mode.sdc]
    set commands {}
    set delivered {}
    foreach line [split $sdc \n] {
      if {[string match "#*" $line]} {
        lappend delivered $line
      } else {
        lappend commands $line
      }
    }
    foreach word {source at_mean_arrival expr foreach {{*}}} {
      if {[string first $word [join $commands \n]] >= 0} {
        lappend problems "$design.$mode.sdc holds '$word'"
      }
    }
    if {[regexp {(^|[\s\[\{])\$[A-Za-z_:]} [join $commands \n]]} {
      lappend problems "$design.$mode.sdc reads a variable"
    }
    foreach clock $clocks {
      if {![regexp "create_clock -name $clock " $sdc]} {
        lappend problems "$design.$mode.sdc creates no $clock"
      }
    }
    set position 0
    set source_lines [split [file_text constraints/$design.$mode.sdc] \n]
    set first [lsearch -start 1 -regexp $source_lines {^# =+$}]
    foreach line [lrange $source_lines [expr {$first + 1}] end] {
      if {![string match "#*" $line]} {
        continue
      }
      set found [lsearch -exact -start $position $delivered $line]
      if {$found < 0} {
        lappend problems "$design.$mode.sdc lost the comment '$line'"
        break
      }
      set position [expr {$found + 1}]
    }
  }

  if {[llength $problems]} {
    view_result $name FAIL "[llength $problems] problems: [join [lrange $problems 0 9] {; }]"
  }
  view_result $name PASS [format "%d inputs, %d outputs, %d LEF pins, %d clocks, unread inputs %d" \
    [llength $inputs] [llength $outputs] [dict size $pins] [llength $clocks] [llength $unread]]
}

# ==========================================================================
# One SDC at one corner: worst setup at SS, worst hold at FF
# ==========================================================================

if {$check eq "sdc"} {
  set level  [setting VIEW_LEVEL]
  set mode   [setting VIEW_MODE]
  set corner [setting VIEW_CORNER]
  set kind   [setting VIEW_SDC]
  set design [dict get {stream bbrx_stream top bbrx_top} $level]
  set name   sdc_${level}_${mode}_${corner}_$kind
  set side   [dict get {SS max FF min} $corner]

  # The level's settings first, since they name a netlist of their own
  source flow/$level/settings.tcl
  set sdc     [dict get [list mode constraints/$design.$mode.sdc handoff $handoff/$design/$design.$mode.sdc] $kind]
  set netlist $handoff/$design/$design.v
  set spef    $handoff/$design/${design}_$corner.spef
  set inputs  [list $sdc $netlist $spef]
  if {$level eq "top"} {
    set partition_lib $handoff/bbrx_stream/bbrx_stream_$corner.lib
    lappend inputs $partition_lib $sram_lib
  }
  require $name $inputs

  source flow/scripts/gate_liberty.tcl
  suppress_msg 1111 1212
  read_cell_liberty $corner $check_dir/liberty
  if {$level eq "top"} {
    read_liberty $sram_lib
    read_liberty $partition_lib
  }
  read_verilog $netlist
  link_design $design
  read_spef $spef

  # Sign-off reads the top with each partition as a macro, which
  # at_mean_arrival leaves out in OpenROAD. OpenSTA would take a partition's
  # clock pin as a register, so those pins are held while the mode SDC is
  # read, as flat timing does.
  set held {}
  if {$level eq "top" && $kind eq "mode"} {
    set held [get_pins -quiet [concat {*}[lmap partition $partitions {list $partition/core_clk $partition/rx_clk}]]]
    if {[llength $held] != 2 * [llength $partitions]} {
      view_result $name FAIL "the partitions' clock pins are not all found"
    }
    set_case_analysis 0 $held
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    view_result $name FAIL "read_sdc: $message"
  }
  if {[llength $held]} {
    unset_case_analysis $held
  }
  set worst [sta::worst_slack -$side]
  if {abs($worst) > 1e6} {
    view_result $name FAIL "no [dict get {max setup min hold} $side] path"
  }

  # The worst path of each port group too, since a budget changed on a
  # port with room would not move the design's worst slack
  set groups {}
  foreach {group direction patterns} [dict get $sdc_port_groups $level] {
    set path [worst_port_path $direction $patterns $side]
    set slack [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
    lappend groups [format "%-16s %s" $group $slack]
  }
  set channel [open $check_dir/$name.groups w]
  puts $channel [join $groups \n]
  close $channel
  view_result $name PASS [format "worst %s %.1f ps" [dict get {max setup min hold} $side] $worst]
}

# ==========================================================================
# Flat port figures, from the flat timing of the mode SDC at SS
# ==========================================================================

# Each group's worst setup slack, with the reference arrival that its
# budget counted from: the late arrival at the register clock pin that
# at_mean_arrival chose for its clock, or 0 for a clock counted from its
# pin. The model is then given the same budgets from the ideal clock edge.
if {$check eq "flat"} {
  set ::env(FLAT_MODE)   func
  set ::env(FLAT_CORNER) SS
  set ::env(FLAT_REPORT_DIR) $check_dir/flat
  set session port_figures
  source scripts/flat_timing.tcl

  set references [dict create]
  dict for {clock pins} $::budget_references {
    set arrival [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      view_result port_flat FAIL "no arrival at the reference pin of $clock"
    }
    dict set references $clock $arrival
  }

  set figures {}
  foreach {group direction patterns} $port_groups {
    set path [worst_port_path $direction $patterns]
    if {$path eq ""} {
      view_result port_flat FAIL "no timed path at $group"
    }
    set clock [get_name [$path target_clk]]
    set reference [expr {[dict exists $references $clock] ? [dict get $references $clock] : 0.0}]

    # An output's path shows the reference as its capture clock latency
    if {$direction eq "output"} {
      set shown [sta::time_sta_ui [$path target_clk_delay]]
      if {abs($shown - $reference) > 0.05} {
        view_result port_flat FAIL "$group counts from $shown ps, not the reference's $reference ps"
      }
    }
    lappend figures [format "%-16s %-6s %-9s %10.2f %10.2f %s" $group $direction $clock \
      [get_property $path slack] $reference [get_full_name [$path pin]]]
  }
  set channel [open $check_dir/flat_ports.txt w]
  puts $channel [join $figures \n]
  close $channel
  view_result port_flat PASS "[expr {[llength $port_groups] / 3}] port groups"
}

# ==========================================================================
# Timing model of the top at SS, in a wrapper, with the same budgets
# ==========================================================================

if {$check eq "model"} {
  set name    port_model
  set liberty $handoff/bbrx_top/bbrx_top_SS.lib
  set netlist $handoff/bbrx_top/bbrx_top.v
  set sdc     $handoff/bbrx_top/bbrx_top.func.sdc
  set flat    $check_dir/flat_ports.txt
  require $name [list $liberty $netlist $sdc $flat]

  # Wrapper: the top's port declarations, each port wired straight to the
  # model's pin of the same name
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set module [string range $text 0 [expr {[string first "endmodule" $text] - 1}]]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\S+\s*;} $module]
  set ports [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
  if {![llength $ports]} {
    view_result $name FAIL "no port declaration read from $netlist"
  }
  set wrapper $check_dir/bbrx_top_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module bbrx_top_wrapper ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
  }
  puts $channel "  bbrx_top u_top ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
  puts $channel "endmodule"
  close $channel

  suppress_msg 1111 1212
  source flow/scripts/gate_liberty.tcl
  read_cell_liberty SS $check_dir/liberty
  read_liberty $liberty
  read_verilog $wrapper
  link_design bbrx_top_wrapper

  # Clocks, case analysis, drive, load and the global derates of the
  # delivered SDC, which name ports and clocks only. The model's check arcs
  # carry their paths' variation, and its delay arcs are nominal, so that
  # the derate scales them as it scales any cell (model_ocv.tcl). The
  # derates on the register file's cells name cells that the model hides.
  set channel [open $sdc r]
  set lines [split [read $channel] \n]
  close $channel
  set budgets {}
  foreach line $lines {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load) } $line]
        || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]
        || [regexp {^set_case_analysis .*\[get_ports [^\]]*\]$} $line]} {
      eval $line
    } elseif {[regexp {^set_(input|output)_delay -clock (\S+)(?: -reference_pin \[get_pins \{[^\}]*\}\])? -max (\S+) \[get_ports (.*)\]$} \
                 $line -> direction clock budget patterns]} {
      lappend budgets [list ${direction} $clock $budget [lindex $patterns 0]]
    }
  }

  # Each group's budget from the ideal edge, moved by the reference arrival
  # of the flat session
  set channel [open $flat r]
  set flat_lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $flat_lines] != [llength $port_groups] / 3} {
    view_result $name FAIL "$flat holds [llength $flat_lines] groups"
  }
  foreach {group direction patterns} $port_groups {
    set found {}
    foreach budget $budgets {
      if {[lindex $budget 0] eq $direction && [join [lindex $budget 3]] eq [join $patterns]} {
        set found $budget
      }
    }
    set flat_line [lsearch -inline -index 0 $flat_lines $group]
    if {$found eq "" || $flat_line eq ""} {
      view_result $name FAIL "no budget or flat figure for $group"
    }
    lassign $found - clock budget
    set reference [lindex $flat_line 4]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $reference}] [get_ports $patterns]
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $reference}] [get_ports $patterns]
    }
  }

  # Flat and model figures side by side
  set failures {}
  set rows {}
  foreach {group direction patterns} $port_groups {
    set flat_line  [lsearch -inline -index 0 $flat_lines $group]
    set flat_slack [lindex $flat_line 3]
    set path [worst_port_path $direction $patterns]
    if {$path eq ""} {
      lappend failures "$group untimed"
      lappend rows [format "%-16s %10.1f %10s %8s  FAIL" $group $flat_slack - -]
      continue
    }
    set model_slack [get_property $path slack]
    set difference  [expr {$model_slack - $flat_slack}]
    set verdict [expr {abs($difference) <= $bound ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      lappend failures $group
    }
    lappend rows [format "%-16s %10.1f %10.1f %8.1f  %s" $group $flat_slack $model_slack $difference $verdict]
  }
  set channel [open $check_dir/port_model.rpt w]
  puts $channel "Worst setup slack at SS by port group, flat timing against the top's model (ps)"
  puts $channel [format "%-16s %10s %10s %8s" group flat model diff]
  puts $channel [join $rows \n]
  close $channel
  puts [join $rows \n]
  if {[llength $failures]} {
    view_result $name FAIL "over [format %.1f $bound] ps or untimed: [join $failures {, }]"
  }
  view_result $name PASS "[llength $rows] port groups within [format %.1f $bound] ps"
}

view_result $check FAIL "unknown VIEW_CHECK $check"
