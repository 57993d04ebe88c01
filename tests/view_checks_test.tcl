# The view writer's Liberty patch (flow/view_checks.tcl) on a small model:
# the measured values replace the scalar checks, and a check that no path
# times, a value with no check, or a row short of the slews stops it.
# Usage: tclsh tests/view_checks_test.tcl

source [file join [file dirname [info script]] .. flow view_checks.tcl]

set model {library (probe) {
  time_unit                      : "1ps";
  cell ("probe") {
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
        fall_constraint(scalar) {
          values("11.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("21.0");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("30.0");
        }
      }
    }
  }
}
}

set failures 0
proc expect {label condition} {
  if {[uplevel 1 [list expr $condition]]} { puts "ok: $label" } else { puts "FAIL: $label"; incr ::failures }
}

set dir [file join [pwd] build view_checks_test]
file mkdir $dir
set lib [file join $dir probe.lib]
set slews {0 160 320}
set good [dict create]
foreach key {{a setup.rise} {a setup.fall} {a hold.rise} {a hold.fall}} value {{25 30 35} {26 31 36} {12 8 5} {13 9 6}} {
  dict set good $key $value
}

# measured values in, the model's out
set handle [open $lib w]; puts -nonewline $handle $model; close $handle
set patched [patch_view_checks $lib $good $slews]
set text [exec cat $lib]
expect "four values patched" {$patched == 4}
expect "a table template over the input's transition" {[string match *lu_table_template(rfp_check_slew)*constrained_pin_transition* $text]}
expect "setup rise as measured" {[string match {*setup_rising;*rise_constraint(rfp_check_slew)*values("25.00000, 30.00000, 35.00000")*} $text]}
expect "hold fall as measured" {[string match {*hold_rising;*fall_constraint(rfp_check_slew)*values("13.00000, 9.00000, 6.00000")*} $text]}
expect "no scalar check left" {![string match *_constraint(scalar)* $text]}
expect "output arc kept" {[string match {*cell_rise(scalar)*values("30.0")*} $text]}

# bad inputs stop the patch
proc stops {label values} {
  set handle [open $::lib w]; puts -nonewline $handle $::model; close $handle
  expect "stops: $label" {[catch {patch_view_checks $::lib $values $::slews}] == 1}
}
stops "a check that no path times" [dict remove $good {a hold.fall}]
stops "a timed value with no check" [dict merge $good [dict create {b setup.rise} {1 2 3}]]
stops "a row short of the slews" [dict merge $good [dict create {a setup.rise} {25 30}]]
set handle [open $lib w]; puts -nonewline $handle [string map {"1ps" "1ns"} $model]; close $handle
expect "stops: a library not in ps" {[catch {patch_view_checks $lib $good $slews}] == 1}

puts "view checks test: $failures failed"
exit [expr {$failures > 0}]
