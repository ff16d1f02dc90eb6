# ------------------------------------------------------------
# path_classes.tcl   setup paths sorted into classes by unit
# ------------------------------------------------------------
# The classes of the sample clock study (run 27): a path is named by the
# units at its ends, with resets, scan chains, bounded crossings, port
# paths and paths between partition and top apart. Sourced by
# scripts/sample_clock_study.tcl and scripts/placement_classes.tcl.

proc pair_unit {name} {
  if {[regexp {^u_trk[01]\.u_(fir|interp|gain|timing|viterbi|asperity|packer)\.} $name -> unit]} {
    return rdc_$unit
  }
  foreach {pattern unit} {
    {^u_trk[01]_loader\.} rdc_config_loader
    {^u_station\.}        rdc_ring_station
    {^u_trk[01]_gate\.}   rdc_clock_gate
    {^u_trk[01]\.}        rdc_track
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return rdc_pair
}

proc top_unit {name} {
  foreach {pattern unit} {
    {^u_buffer[0-7]\.u_wr\.}           rdc_buffer_wr
    {^u_buffer[0-7]\.u_ram\..*/A_}     sram_a
    {^u_buffer[0-7]\.u_ram\..*/B_}     sram_b
    {^u_buffer[0-7]\.u_rd\.}           rdc_buffer_rd
    {^u_buffer[0-7]\.}                 rdc_buffer
    {^u_fmt_port\.}                    rdc_fmt_port
    {^u_stop_ctrl\.}                   rdc_stop_ctrl
    {^u_ring_ctrl\.}                   rdc_ring_ctrl
    {^u_reset_ctrl\.}                  rdc_reset_ctrl
    {^u_wbus_rank}                     rdc_wbus_rank
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return holbeach_rdc
}

# {side unit} of a start or end pin: a port of the level, a partition
# (its view's pins at the top) or the top's own logic
proc place {level pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [list port [regsub {\[.*} $name ""]]
  }
  if {$level eq "pair"} {
    return [list pair [pair_unit $name]]
  }
  if {[regexp {^u_pair[0-3]/(.*)$} $name -> inner]} {
    if {$level eq "top"} {
      return [list pair view]
    }
    return [list pair [pair_unit $inner]]
  }
  return [list top [top_unit $name]]
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return -
  }
  return [get_name $clock]
}

proc is_sample_clock {clock} {
  return [regexp {^clk_smp[0-3]?$} [clock_name $clock]]
}

proc path_class {level path} {
  lassign [place $level [get_property $path startpoint]] start_side start_unit
  lassign [place $level [get_property $path endpoint]] end_side end_unit
  set role [$path check_role]
  set capture [clock_name [get_property $path endpoint_clock]]

  set end [get_full_name [get_property $path endpoint]]
  if {$start_unit in {rst_n rst_smp_n rst_ring_n rdc_reset_ctrl} || $end_unit eq "rdc_reset_ctrl" \
        || [string match recovery* $role]} {
    return "resets"
  }
  if {[string match */SCD $end]} {
    return "scan chains"
  }
  if {[$path is_path_delay] || [regexp {_sync\.[^/]*/D$} $end]} {
    return "synchronizers and bounded crossings"
  }
  if {$start_side eq "port"} {
    switch -glob $start_unit {
      afe_sample* {return "sample inputs"}
      scan_in     {return "scan inputs"}
      ring_in     {return "ring inputs"}
      default     {return "formatter and bus inputs"}
    }
  }
  if {$end_side eq "port"} {
    switch -glob $end_unit {
      scan_out            {return "scan outputs"}
      ring_out            {return "ring outputs"}
      trk* - quiesce_done {return "partition outputs"}
      default             {return "formatter and bus outputs"}
    }
  }
  if {$start_side eq "pair" && $end_side eq "top"} {
    return "partition to top"
  }
  if {$start_side eq "top" && $end_side eq "pair"} {
    return "top to partition"
  }
  if {$start_unit eq "view" && $end_unit eq "view"} {
    return "partition to partition"
  }
  if {$start_side eq "pair"} {
    if {$start_unit eq $end_unit} {
      return $start_unit
    }
    return "$start_unit to $end_unit"
  }
  if {$end_unit in {rdc_buffer_wr sram_a}} {
    return "top write side"
  }
  switch -glob $capture {
    clk_fmt  {return "top clk_fmt"}
    clk_ring {return "top clk_ring"}
    default  {return "top $capture"}
  }
}

