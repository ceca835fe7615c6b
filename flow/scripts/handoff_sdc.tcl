# ==========================================================================
# handoff_sdc.tcl
# Stand-alone SDC of one level and mode
# ==========================================================================

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/scripts/gate_liberty.tcl

set mode       $::env(HANDOFF_MODE)
set mode_sdc   constraints/$design.$mode.sdc
set output     $::env(HANDOFF_SDC)
set work_dir   $::env(HANDOFF_WORK)
set database   $build_dir/final/final.odb
set spef       $build_dir/final/final.spef
set corners    {SS TT FF}

# ==========================================================================
# Final database at every sign-off corner
# ==========================================================================

# The reference pins are chosen with all three corners loaded, so that
# each is the register nearest the mean arrival at every corner
define_corners {*}$corners
suppress_message STA 1111
suppress_message STA 1212
foreach corner $corners {
  read_cell_liberty $corner $work_dir/liberty $corner
  if {$level eq "top"} {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner build/stream/views/bbrx_stream_$corner.lib
  }
}
read_db $database
foreach corner $corners {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $mode_sdc

# ==========================================================================
# Port budgets of every clock
# ==========================================================================

# Each clock's words as at_mean_arrival gives them, the reference pin as the
# text of its query, marked as the writer below marks object queries
set resolved [dict create]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] == 4} {
    set pin_name [get_full_name [lindex $words 3]]
    if {[llength [get_pins -quiet $pin_name]] != 1} {
      error "handoff_sdc: reference pin $pin_name of $name is not found again by its name"
    }
    set words [list -clock $name -reference_pin "\u0001\[get_pins {$pin_name}\]"]
    puts "handoff_sdc: $name counts from $pin_name"
  } elseif {$words eq [list -clock $name]} {
    puts "handoff_sdc: $name counts from its pin (no register on it)"
  } else {
    error "handoff_sdc: at_mean_arrival $name gave $words"
  }
  dict set resolved $name $words
}

# ==========================================================================
# Mode SDC, evaluated with every command written out
# ==========================================================================

# An interpreter of its own runs the mode SDC. Object queries come back as
# their own text, marked, SDC commands append a line with the values of
# their arguments, and at_mean_arrival returns the words resolved above.
# Loops and expressions are thereby written out as plain commands.
set writer [interp create]
$writer eval {
  set ::clock_tree_built 1
  set ::emitted {}
  set ::mark \u0001

  proc word {value} {
    if {[string index $value 0] eq $::mark} {
      return [string range $value 1 end]
    }
    if {[string first $::mark $value] >= 0 && [string is list $value]} {
      set parts [lmap element $value {
        if {[string index $element 0] ne $::mark} {
          error "an object query is part of a longer word: [string map [list $::mark {}] $value]"
        }
        string range $element 1 end
      }]
      if {[llength $parts] == 1} {
        return [lindex $parts 0]
      }
      return "\[concat [join $parts { }]\]"
    }
    if {[string first $::mark $value] >= 0} {
      error "an object query is part of a longer word: [string map [list $::mark {}] $value]"
    }
    if {[regexp {^[-A-Za-z0-9_.*+]+$} $value]} {
      return $value
    }
    if {[regexp {^[^\s{}\\"]+$} $value]} {
      return "{$value}"
    }
    return [list $value]
  }

  proc query {command args} {
    set words [list $command]
    foreach value $args {
      if {[string index $value 0] in [list - $::mark]} {
        lappend words [word $value]
        continue
      }
      set patterns [lmap pattern $value {string trim $pattern}]
      if {[llength $patterns] == 1} {
        lappend words [word [lindex $patterns 0]]
      } elseif {[regexp {^[^\s{}\\"]+$} [join $patterns {}]]} {
        lappend words "{[join $patterns { }]}"
      } else {
        lappend words [list $patterns]
      }
    }
    return [list "$::mark\[[join $words { }]\]"]
  }

  proc emit {command args} {
    lappend ::emitted [join [list $command {*}[lmap value $args {word $value}]] { }]
  }

  foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells all_inputs all_outputs
                   all_clocks all_registers} {
    interp alias {} $command {} query $command
  }
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
                   set_driving_cell set_drive set_load set_input_transition set_input_delay set_output_delay
                   set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
                   set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
    interp alias {} $command {} emit $command
  }
}

# The sign-off command's helpers are replaced. A constraints file of the
# project that the mode SDC sources is run in the writer too: its comments
# are written out, those inside a procedure where the procedure runs, so
# that each exception keeps its reason and the output reads no other file.
proc writer_source {writer mode_sdc file} {
  if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
    return
  }
  set found [file join [file dirname $mode_sdc] [file tail $file]]
  if {[file dirname [file normalize $found]] ne [file normalize [file dirname $mode_sdc]] || ![file readable $found]} {
    error "handoff_sdc: the mode SDC sources $file, which is not a constraints file beside it"
  }
  set channel [open $found r]
  set lines [split [read $channel] \n]
  close $channel
  set script {}
  set depth 0
  foreach line $lines {
    if {[regexp {^\s*#(.*)$} $line -> comment]} {
      if {[regexp {^\s*=+$} $comment] || $depth == 0} {
        continue
      }
      append script "lappend ::emitted [list "#$comment"]\n"
      continue
    }
    append script $line \n
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }
  $writer eval $script
}
$writer alias source writer_source $writer $mode_sdc
proc writer_at_mean_arrival {resolved clock} {
  if {![dict exists $resolved $clock]} {
    error "handoff_sdc: at_mean_arrival of an unknown clock $clock"
  }
  return [dict get $resolved $clock]
}
$writer alias at_mean_arrival writer_at_mean_arrival $resolved

# ==========================================================================
# Text of the mode SDC, command by command
# ==========================================================================

set channel [open $mode_sdc r]
set lines [split [read $channel] \n]
close $channel

# The file's own banner, two ruled lines and what they enclose, is replaced
# by the output's
set first 0
if {[regexp {^# =+$} [lindex $lines 0]]} {
  set first 1
  while {$first < [llength $lines] && ![regexp {^# =+$} [lindex $lines $first]]} {
    incr first
  }
  incr first
}

set text {}
set pending {}
set pending_line 0
for {set index $first} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set line_number [expr {$index + 1}]
  if {$pending eq ""} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      lappend text $line
      continue
    }
    set pending_line $line_number
  }
  append pending $line \n
  if {![info complete $pending]} {
    continue
  }
  if {[regexp -line {^\s*#} $pending]} {
    error "handoff_sdc: $mode_sdc line $pending_line holds a comment inside a command, which would be lost"
  }
  $writer eval {set ::emitted {}}
  if {[catch {$writer eval $pending} message]} {
    error "handoff_sdc: $mode_sdc line $pending_line: $message"
  }
  lappend text {*}[$writer eval {set ::emitted}]
  set pending {}
}
if {$pending ne ""} {
  error "handoff_sdc: $mode_sdc ends inside a command"
}

# Runs of blank lines left by commands that write nothing
set output_lines {}
foreach line $text {
  if {[string trim $line] eq "" && ([llength $output_lines] == 0 || [lindex $output_lines end] eq "")} {
    continue
  }
  lappend output_lines [string trimright $line]
}

set header [list \
  "# [string repeat = 74]" \
  "# [file tail $output]" \
  "# Stand-alone $design constraints, $mode mode" \
  "# [string repeat = 74]" \
  "" \
  "# Generated by flow/scripts/handoff_sdc.tcl from $mode_sdc" \
  "# on $database and its SPEF. Each port budget counts from" \
  "# the clock and reference pin that at_mean_arrival chose there with" \
  "# [join $corners {, }] loaded, and every loop and expression is written out." \
  ""]

file mkdir [file dirname $output]
set channel [open $output.[pid] w]
puts $channel [join [concat $header $output_lines] \n]
close $channel
file rename -force $output.[pid] $output
puts "handoff_sdc: wrote $output ([llength $output_lines] lines)"
