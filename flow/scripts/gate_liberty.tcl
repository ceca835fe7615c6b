# ==========================================================================
# gate_liberty.tcl
# Kit cell Liberty of one corner, clock gates made transparent
# ==========================================================================

# The kit's clock gates give the falling arc of an open gate a condition,
# which under case analysis (scan_en at 1 in shift) disables the default
# rising arc, so that no edge reaches the gated registers. The SEQ views are
# read from copies without that condition, as flat timing reads them.
proc read_cell_liberty {corner copy_dir {scene ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  file mkdir $copy_dir
  foreach vt {R L SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
      if {$group eq "SEQ"} {
        set channel [open $liberty r]
        set text [read $channel]
        close $channel
        if {[regsub -all $gate_condition $text {\1} text] == 0} {
          error "read_cell_liberty: no clock gate condition found in $liberty"
        }
        set liberty $copy_dir/[file tail $liberty]
        set channel [open $liberty.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $liberty.[pid] $liberty
      }
      if {$scene eq ""} {
        read_liberty $liberty
      } else {
        read_liberty -corner $scene $liberty
      }
    }
  }
}
