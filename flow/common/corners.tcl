# ------------------------------------------------------------
# corners.tcl   parasitic corners from the nominal extraction
# ------------------------------------------------------------

# The flow's extraction rules hold one nominal model. The slow corner
# takes its capacitance times 1.12 and the fast corner times 0.88, as
# sign-off does, with resistance as extracted.
array set corner_capacitance {
  slow 1.12
  typ  1.00
  fast 0.88
}

proc scale_spef_capacitance {source target factor} {
  set input  [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
      if {$section eq "*D_NET"} {
        lassign $line key net total
        set line "*D_NET $net [format %.6g [expr {$total * $factor}]]"
      }
    } elseif {$section eq "*CAP" && $line ne ""} {
      set fields [split $line]
      set value [expr {[lindex $fields end] * $factor}]
      set line [join [lreplace $fields end end [format %.6g $value]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

# Extracts the loaded design and writes STEM_slow.spef, STEM_typ.spef
# and STEM_fast.spef. Extraction drops the router's patches from the
# database, so it must follow the last write_db and write_def.
proc write_corner_spefs {stem} {
  global corner_capacitance
  set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set_extraction_rules_file $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef ${stem}_nominal.spef
  foreach corner {slow typ fast} {
    scale_spef_capacitance ${stem}_nominal.spef ${stem}_$corner.spef $corner_capacitance($corner)
    puts [format "parasitics: %-5s capacitance x %.2f  %s" $corner $corner_capacitance($corner) ${stem}_$corner.spef]
  }
  file delete ${stem}_nominal.spef
}
