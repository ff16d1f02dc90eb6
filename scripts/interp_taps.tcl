#!/usr/bin/env tclsh
# ------------------------------------------------------------
# interp_taps.tcl   interpolator coefficient table generator
# ------------------------------------------------------------
#
# Usage: tclsh scripts/interp_taps.tcl rtl OUT.sv
#        tclsh scripts/interp_taps.tcl table
#        tclsh scripts/interp_taps.tcl errors [least_squares|cubic]
#
# The taps at -1, 0, 1 and 2 samples minimise the mean square error of
# the point at p/32 for the PR4 read signal, random bits through 1 - D^2
# band-limited at half the bit rate.

set pi 3.14159265358979323846

proc sinc {x} {
  global pi
  if {abs($x) < 1e-12} {
    return 1.0
  }
  return [expr {sin($pi * $x) / ($pi * $x)}]
}

# autocorrelation of the PR4 signal, in squared unit levels
proc correlation {tau} {
  return [expr {0.5 * [sinc $tau] - 0.25 * [sinc [expr {$tau - 2.0}]] - 0.25 * [sinc [expr {$tau + 2.0}]]}]
}

# ------------------------------------------------------------
# Least squares taps of one phase
# ------------------------------------------------------------

set positions {-1.0 0.0 1.0 2.0}

proc solve {matrix vector} {
  set n [llength $vector]
  for {set i 0} {$i < $n} {incr i} {
    lappend matrix_rows [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set col 0} {$col < $n} {incr col} {
    set pivot $col
    for {set row [expr {$col + 1}]} {$row < $n} {incr row} {
      if {abs([lindex $matrix_rows $row $col]) > abs([lindex $matrix_rows $pivot $col])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix_rows $col]
    lset matrix_rows $col [lindex $matrix_rows $pivot]
    lset matrix_rows $pivot $swap
    for {set row 0} {$row < $n} {incr row} {
      if {$row == $col} {
        continue
      }
      set factor [expr {[lindex $matrix_rows $row $col] / [lindex $matrix_rows $col $col]}]
      for {set k $col} {$k <= $n} {incr k} {
        lset matrix_rows $row $k [expr {[lindex $matrix_rows $row $k] - $factor * [lindex $matrix_rows $col $k]}]
      }
    }
  }
  for {set i 0} {$i < $n} {incr i} {
    lappend result [expr {[lindex $matrix_rows $i $n] / [lindex $matrix_rows $i $i]}]
  }
  return $result
}

proc least_squares {p} {
  global positions
  set mu [expr {$p / 32.0}]
  foreach i $positions {
    set row {}
    foreach j $positions {
      lappend row [correlation [expr {$i - $j}]]
    }
    lappend matrix $row
    lappend vector [correlation [expr {$mu - $i}]]
  }
  return [solve $matrix $vector]
}

# Scale 64, rounded to the nearest integer. A value within 1e-6 of a
# half would round differently in other arithmetic, so it stops the run.
proc quantized {p} {
  set result {}
  foreach h [least_squares $p] {
    set scaled [expr {64.0 * $h}]
    if {abs(abs($scaled - floor($scaled)) - 0.5) < 1e-6} {
      error "phase $p: tap $scaled lies on a half"
    }
    lappend result [expr {int(round($scaled))}]
  }
  return $result
}

# the former Catmull-Rom table, for comparison only
proc cubic {m} {
  set rdiv {{v} {expr {($v + 512) >> 10}}}
  return [list \
    [apply $rdiv [expr {-$m*$m*$m + 64*$m*$m - 1024*$m}]] \
    [apply $rdiv [expr {3*$m*$m*$m - 160*$m*$m + 65536}]] \
    [apply $rdiv [expr {-3*$m*$m*$m + 128*$m*$m + 1024*$m}]] \
    [apply $rdiv [expr {$m*$m*$m - 32*$m*$m}]]]
}

# ------------------------------------------------------------
# Error of a table on the noiseless signal
# ------------------------------------------------------------

# rms from the autocorrelation, in unit levels
proc rms_error {taps p} {
  global positions
  set mu [expr {$p / 32.0}]
  set total [correlation 0.0]
  foreach hi $taps i $positions {
    set total [expr {$total - 2.0 * $hi / 64.0 * [correlation [expr {$mu - $i}]]}]
    foreach hj $taps j $positions {
      set total [expr {$total + $hi * $hj / 4096.0 * [correlation [expr {$i - $j}]]}]
    }
  }
  return [expr {sqrt($total)}]
}

# peak over random bits, from a fixed seed, in unit levels
proc peak_error {taps p bits} {
  set mu [expr {$p / 32.0}]
  expr {srand(20261220)}
  set levels {}
  for {set k 0} {$k < $bits + 2} {incr k} {
    lappend written [expr {int(2.0 * rand())}]
  }
  for {set k 2} {$k < $bits + 2} {incr k} {
    lappend levels [expr {[lindex $written $k] - [lindex $written [expr {$k - 2}]]}]
  }
  set span 40
  set worst 0.0
  for {set n $span} {$n < $bits - $span} {incr n} {
    set exact 0.0
    set samples {0.0 0.0 0.0 0.0}
    for {set k [expr {$n - $span}]} {$k <= $n + $span} {incr k} {
      set level [lindex $levels $k]
      if {$level == 0} {
        continue
      }
      set exact [expr {$exact + $level * [sinc [expr {$n + $mu - $k}]]}]
      foreach offset {-1 0 1 2} index {0 1 2 3} {
        if {$n + $offset == $k} {
          lset samples $index [expr {[lindex $samples $index] + $level}]
        }
      }
    }
    set estimate 0.0
    foreach h $taps sample $samples {
      set estimate [expr {$estimate + $h / 64.0 * $sample}]
    }
    set worst [expr {max($worst, abs($estimate - $exact))}]
  }
  return $worst
}

# ------------------------------------------------------------
# Outputs
# ------------------------------------------------------------

proc write_rtl {path} {
  set out [open $path w]
  puts $out "// ------------------------------------------------------------"
  puts $out "// [file tail $path]   interpolator coefficient table"
  puts $out "// ------------------------------------------------------------"
  puts $out "// Generated by scripts/interp_taps.tcl. Do not edit."
  puts $out ""
  puts $out "module rdc_interp_taps ("
  puts $out "  input  logic \[4:0\]  phase,"
  puts $out "  output logic \[31:0\] row"
  puts $out ");"
  puts $out ""
  puts $out "  // {h3, h2, h1, h0}, 8-bit two's complement at scale 64"
  puts $out "  always_comb begin"
  puts $out "    case (phase)"
  for {set p 0} {$p < 32} {incr p} {
    set taps [quantized $p]
    set fields {}
    foreach h [lreverse $taps] {
      lappend fields [format "8'h%02X" [expr {$h & 0xff}]]
    }
    puts $out [format "      5'd%-2d: row = {%s};   // %s" $p [join $fields ", "] [join [lreverse $taps] " "]]
  }
  puts $out "      default: row = 32'h0000_4000;"
  puts $out "    endcase"
  puts $out "  end"
  puts $out ""
  puts $out "endmodule"
  close $out
}

proc print_table {} {
  set rule "=====  =====  =====  =====  =====  ========="
  puts $rule
  puts "p      h0     h1     h2     h3     rms error"
  puts $rule
  for {set p 0} {$p < 32} {incr p} {
    set taps [quantized $p]
    puts [format "%-5d  %5d  %5d  %5d  %5d  %9.3f" $p {*}$taps [rms_error $taps $p]]
  }
  puts $rule
}

proc print_errors {kind} {
  puts "table $kind, noiseless PR4 signal, unit levels"
  puts "p      rms     peak"
  foreach p {0 8 16} {
    set taps [expr {$kind eq "cubic" ? [cubic $p] : [quantized $p]}]
    puts [format "%-5d  %5.3f  %5.3f" $p [rms_error $taps $p] [peak_error $taps $p 20000]]
  }
}

switch -- [lindex $argv 0] {
  rtl {
    write_rtl [lindex $argv 1]
  }
  table {
    print_table
  }
  errors {
    print_errors [expr {[llength $argv] > 1 ? [lindex $argv 1] : "least_squares"}]
  }
  default {
    puts stderr "usage: interp_taps.tcl rtl OUT.sv | table | errors \[least_squares|cubic\]"
    exit 1
  }
}
