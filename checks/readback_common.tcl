# Hand-off read-back figures and procedures

# Boundary figures of each revision's views for the slow, typical and fast corners: the
# base's and the 150 MHz grade's are those of the lbuf integration notes (Port budgets and
# The 150 MHz grade), the metal fix revision's those of its section there, the ECO
# revision's those of the lbuf ECO revision notes, section Hand-off views, and the
# derivative's those of the lbuf_4k layout notes, section Hand-off views, and the low-power
# revision's those of its section of the integration notes. Setup and hold
# are the worst pin of a group, and clock-to-output the earliest and latest arc, at zero
# input transition and 15 fF of total output capacitance.
set figure_tolerance 0.005
set figure_load 0.015
set figure_corners {slow typ fast}
# The netlist timed with its parasitics gives the outputs whose own capacitance is above
# 15 fF up to 0.01 ns earlier at 15 fF of total capacitance than the tables' extrapolation
# below their first index, so its figures are held to 0.01 ns.
set netlist_tolerance 0.010
set figures {
  {name "ld_cmd inputs" ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start} clock clk_core revision base
   setup {0.727 0.439 0.262} hold {1.390 0.867 0.588}}
  {name "win_ready" ports {win_ready} clock clk_core revision base
   setup {0.183 0.080 0.028} hold {1.276 0.807 0.545}}
  {name "fill inputs" ports {fill_valid fill_data[*] fill_eol} clock clk_fill revision base
   setup {1.284 0.783 0.495} hold {0.349 0.226 0.163}}
  {name "reg inputs" ports {reg_req reg_write reg_addr[*] reg_wdata[*]} clock clk_reg revision base
   setup {2.437 1.474 0.925} hold {-0.218 -0.124 -0.079}}
  {name "ld_cmd_ready" ports {ld_cmd_ready} clock clk_core revision base
   output {{2.933 3.027} {1.793 1.859} {1.180 1.213}}}
  {name "win outputs" ports {win_valid win_data[*]} clock clk_core revision base
   output {{2.392 3.608} {1.506 2.192} {1.003 1.391}}}
  {name "fill_ready" ports {fill_ready} clock clk_fill revision base
   output {{1.548 1.591} {0.956 0.983} {0.626 0.640}}}
  {name "reg outputs" ports {reg_ack reg_rdata[*]} clock clk_reg revision base
   output {{0.756 0.888} {0.477 0.554} {0.323 0.367}}}
  {name "ld_cmd inputs" ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start} clock clk_core revision eco
   setup {0.727 0.439 0.262} hold {1.390 0.867 0.588}}
  {name "win_ready" ports {win_ready} clock clk_core revision eco
   setup {0.183 0.080 0.028} hold {1.276 0.807 0.545}}
  {name "fill inputs" ports {fill_valid fill_data[*] fill_eol} clock clk_fill revision eco
   setup {1.299 0.794 0.504} hold {0.351 0.227 0.164}}
  {name "reg inputs" ports {reg_req reg_write reg_addr[*] reg_wdata[*]} clock clk_reg revision eco
   setup {2.437 1.474 0.925} hold {-0.218 -0.124 -0.079}}
  {name "ld_cmd_ready" ports {ld_cmd_ready} clock clk_core revision eco
   output {{2.933 3.027} {1.793 1.859} {1.180 1.213}}}
  {name "win outputs" ports {win_valid win_data[*]} clock clk_core revision eco
   output {{2.392 3.608} {1.506 2.192} {1.003 1.391}}}
  {name "fill_ready" ports {fill_ready} clock clk_fill revision eco
   output {{1.676 1.738} {1.025 1.066} {0.668 0.689}}}
  {name "reg outputs" ports {reg_ack reg_rdata[*]} clock clk_reg revision eco
   output {{0.756 0.888} {0.477 0.554} {0.323 0.367}}}
  {name "ld_cmd inputs" ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start} clock clk_core revision mfix
   setup {0.727 0.439 0.262} hold {1.390 0.867 0.588}}
  {name "win_ready" ports {win_ready} clock clk_core revision mfix
   setup {0.183 0.080 0.028} hold {1.276 0.807 0.545}}
  {name "fill inputs" ports {fill_valid fill_data[*] fill_eol} clock clk_fill revision mfix
   setup {1.284 0.783 0.495} hold {0.349 0.226 0.163}}
  {name "reg inputs" ports {reg_req reg_write reg_addr[*] reg_wdata[*]} clock clk_reg revision mfix
   setup {2.437 1.474 0.925} hold {-0.218 -0.124 -0.079}}
  {name "ld_cmd_ready" ports {ld_cmd_ready} clock clk_core revision mfix
   output {{2.933 3.027} {1.793 1.859} {1.180 1.213}}}
  {name "win outputs" ports {win_valid win_data[*]} clock clk_core revision mfix
   output {{2.392 3.608} {1.506 2.192} {1.003 1.391}}}
  {name "fill_ready" ports {fill_ready} clock clk_fill revision mfix
   output {{1.548 1.591} {0.956 0.983} {0.626 0.640}}}
  {name "reg outputs" ports {reg_ack reg_rdata[*]} clock clk_reg revision mfix
   output {{0.756 0.888} {0.477 0.554} {0.323 0.367}}}
  {name "ld_cmd inputs" ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start} clock clk_core revision g150
   setup {1.402 0.847 0.525} hold {1.042 0.666 0.459}}
  {name "win_ready" ports {win_ready} clock clk_core revision g150
   setup {0.708 0.393 0.198} hold {0.941 0.615 0.420}}
  {name "fill inputs" ports {fill_valid fill_data[*] fill_eol} clock clk_fill revision g150
   setup {1.900 1.166 0.725} hold {0.289 0.186 0.137}}
  {name "reg inputs" ports {reg_req reg_write reg_addr[*] reg_wdata[*]} clock clk_reg revision g150
   setup {1.934 1.187 0.748} hold {-0.149 -0.079 -0.044}}
  {name "ld_cmd_ready" ports {ld_cmd_ready} clock clk_core revision g150
   output {{3.099 3.246} {1.870 1.976} {1.211 1.264}}}
  {name "win outputs" ports {win_valid win_data[*]} clock clk_core revision g150
   output {{2.129 3.114} {1.349 1.917} {0.898 1.229}}}
  {name "fill_ready" ports {fill_ready} clock clk_fill revision g150
   output {{1.349 1.367} {0.841 0.849} {0.557 0.564}}}
  {name "reg outputs" ports {reg_ack reg_rdata[*]} clock clk_reg revision g150
   output {{0.894 1.505} {0.564 0.895} {0.380 0.558}}}
  {name "ld_cmd inputs" ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start} clock clk_core revision 4k
   setup {0.718 0.403 0.211} hold {1.410 0.905 0.620}}
  {name "win_ready" ports {win_ready} clock clk_core revision 4k
   setup {0.347 0.142 0.031} hold {1.067 0.693 0.490}}
  {name "fill inputs" ports {fill_valid fill_data[*] fill_eol} clock clk_fill revision 4k
   setup {1.525 0.933 0.595} hold {0.338 0.227 0.166}}
  {name "reg inputs" ports {reg_req reg_write reg_addr[*] reg_wdata[*]} clock clk_reg revision 4k
   setup {1.782 1.093 0.697} hold {-0.250 -0.142 -0.082}}
  {name "ld_cmd_ready" ports {ld_cmd_ready} clock clk_core revision 4k
   output {{3.477 3.629} {2.120 2.231} {1.389 1.444}}}
  {name "win outputs" ports {win_valid win_data[*]} clock clk_core revision 4k
   output {{2.635 3.866} {1.664 2.357} {1.111 1.514}}}
  {name "fill_ready" ports {fill_ready} clock clk_fill revision 4k
   output {{1.838 1.926} {1.113 1.177} {0.717 0.749}}}
  {name "reg outputs" ports {reg_ack reg_rdata[*]} clock clk_reg revision 4k
   output {{0.826 1.117} {0.522 0.682} {0.351 0.441}}}
  {name "ld_cmd inputs" ports {ld_cmd_valid ld_cmd_start_px[*] ld_cmd_run_start} clock clk_core revision lp
   setup {1.224 0.729 0.436} hold {1.302 0.821 0.552}}
  {name "win_ready" ports {win_ready} clock clk_core revision lp
   setup {0.722 0.395 0.216} hold {1.242 0.780 0.518}}
  {name "fill inputs" ports {fill_valid fill_data[*] fill_eol} clock clk_fill revision lp
   setup {1.252 0.761 0.482} hold {0.311 0.209 0.155}}
  {name "reg inputs" ports {reg_req reg_write reg_addr[*] reg_wdata[*]} clock clk_reg revision lp
   setup {2.015 1.187 0.731} hold {-0.079 -0.037 -0.019}}
  {name "ld_cmd_ready" ports {ld_cmd_ready} clock clk_core revision lp
   output {{3.242 3.357} {1.957 2.042} {1.260 1.301}}}
  {name "win outputs" ports {win_valid win_data[*]} clock clk_core revision lp
   output {{2.394 3.776} {1.501 2.281} {0.990 1.441}}}
  {name "fill_ready" ports {fill_ready} clock clk_fill revision lp
   output {{1.469 1.518} {0.905 0.939} {0.594 0.612}}}
  {name "reg outputs" ports {reg_ack reg_rdata[*]} clock clk_reg revision lp
   output {{0.938 1.151} {0.586 0.708} {0.392 0.463}}}
}

# Print one comparison
set failures 0
proc verdict {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# Print the closing verdict and exit, with code 2 when the check could not run
proc finish {check {code {}}} {
  if {$code eq ""} {
    set code [expr {$::failures ? 1 : 0}]
  }
  if {$code == 0} {
    puts "$check: PASS, every comparison passed"
  } elseif {$code == 1} {
    puts "$check: FAIL, [expr {$::failures == 1 ? "1 comparison" : "$::failures comparisons"}] failed"
  } else {
    puts "$check: FAIL, the check could not run"
  }
  exit $code
}

# Run a read or link command with its messages captured and print them. The step fails
# on any warning or error, and a command that stops with an error ends the check.
proc read_step {check name label script {allowed {}}} {
  puts "$check: $label"
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$text ne ""} {
    puts -nonewline $text
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}]
  set ::read_step_allowed {}
  foreach pattern $allowed {
    set ::read_step_allowed [concat $::read_step_allowed [lsearch -all -inline -regexp $warnings $pattern]]
    set warnings [lsearch -all -inline -not -regexp $warnings $pattern]
  }
  if {$failed && ![llength $warnings]} {
    lappend warnings $message
  }
  set detail "[llength $warnings] warnings or errors"
  if {[llength $warnings]} {
    append detail ", first: [lindex $warnings 0]"
  }
  verdict [expr {![llength $warnings]}] $name $detail
  if {$failed} {
    finish $check
  }
}

# Split a bit name into bus and index
proc bus_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    return [list $bus $index]
  }
  return [list $name {}]
}

# Read a module's port directions, one bit each
proc netlist_ports {file module} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "module\\s+$module\\s*\\((\[^;\]*)\\);(.*?)\\mendmodule" $text -> header body]} {
    error "no module $module in $file"
  }
  set names [lmap word [split $header ","] { string trim $word }]
  set ports {}
  foreach {declaration direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
    set bits [list $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set bits {}
      for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend bits "$name\[$index\]"
      }
    }
    foreach bit $bits {
      dict set ports $bit $direction
    }
    set names [lsearch -all -inline -not -exact $names $name]
  }
  if {[llength $names]} {
    error "[llength $names] ports of $module have no declaration, first [lindex $names 0]"
  }
  return $ports
}

# Compare two pin sets
proc compare_pins {name first first_label second second_label {fields "name and direction"}} {
  set missing [lsort -dictionary [lmap pin [dict keys $first] {
    expr {[dict exists $second $pin] ? [continue] : $pin}
  }]]
  set extra [lsort -dictionary [lmap pin [dict keys $second] {
    expr {[dict exists $first $pin] ? [continue] : $pin}
  }]]
  set turned [lsort -dictionary [lmap pin [dict keys $first] {
    if {![dict exists $second $pin] || [dict get $first $pin] eq [dict get $second $pin]} continue
    string cat $pin " " [dict get $first $pin] "/" [dict get $second $pin]
  }]]
  set problems {}
  if {[llength $missing]} {
    lappend problems "[llength $missing] missing from the $second_label ([join [lrange $missing 0 4] {, }])"
  }
  if {[llength $extra]} {
    lappend problems "[llength $extra] only in the $second_label ([join [lrange $extra 0 4] {, }])"
  }
  if {[llength $turned]} {
    lappend problems "[llength $turned] with another direction ([join [lrange $turned 0 4] {, }])"
  }
  if {[llength $problems]} {
    verdict 0 $name "[join $problems {, }]"
  } else {
    verdict 1 $name "[dict size $first] pins of the $first_label match the $second_label in $fields"
  }
}

# Time the ports of each group from the ideal edge of its clock at the clock port, with
# the clocks already defined. Each input arrives at 0 ns with no transition and each
# output is timed to 0 ns, so the required times of an input give its setup and hold
# and the arrivals at an output its clock-to-output.
proc set_port_delays {revision} {
  set ::figure_inputs {}
  set ::figure_outputs {}
  set ::figure_clocks {}
  foreach group $::figures {
    if {$revision ni [dict get $group revision]} continue
    set clock [get_clocks [dict get $group clock]]
    set ports [get_ports [dict get $group ports]]
    if {[dict exists $group setup]} {
      quiet_unset unset_input_delay $ports
      set_input_delay 0 -clock $clock $ports
      set_input_transition 0 $ports
      lappend ::figure_inputs {*}$ports
      foreach port $ports {
        dict set ::figure_clocks $port $clock
      }
    } else {
      quiet_unset unset_output_delay $ports
      set_output_delay 0 -clock $clock $ports
      lappend ::figure_outputs {*}$ports
    }
  }
}

# Setup of each input as the period less its latest required time, and hold as its
# earliest required time
proc input_figures {} {
  set values {}
  foreach port $::figure_inputs {
    set name [get_full_name $port]
    set period [get_property [dict get $::figure_clocks $port] period]
    set required [min_value [get_property $port required_max_rise] [get_property $port required_max_fall]]
    dict set values $name setup [expr {$required eq "" ? "" : $period - $required}]
    dict set values $name hold [max_value [get_property $port required_min_rise] \
      [get_property $port required_min_fall]]
  }
  return $values
}

# Earliest and latest clock-to-output of each output at 15 fF of total capacitance. The
# Liberty tables are indexed by an output's total capacitance, its own included, which
# the timer adds to any load, so each output takes 15 fF less its own capacitance. Where
# its own capacitance is above 15 fF, the figure is extrapolated from two loads on the
# first segment of the table, as a lookup at 15 fF does. The latest arc with 15 fF of
# load added, as a chip timer sees it, is kept as the loaded figure.
proc output_figures {} {
  set step 0.001
  set outputs $::figure_outputs

  # Own capacitance of each output's net
  set own {}
  foreach port $outputs {
    set_load 0 $port
  }
  foreach port $outputs {
    dict set own $port [get_property [get_nets -of_objects $port] capacitance]
  }

  # Outputs at 15 fF of total capacitance where they can have it, then one step above
  # their own capacitance for the rest
  foreach port $outputs {
    set_load [expr {max(0.0, $::figure_load - [dict get $own $port])}] $port
  }
  set first {}
  foreach port $outputs {
    dict set first $port [output_arrivals $port]
  }
  set steep [lmap port $outputs {
    expr {[dict get $own $port] > $::figure_load ? $port : [continue]}
  }]
  foreach port $steep {
    set_load $step $port
  }
  set values {}
  foreach port $outputs {
    set name [get_full_name $port]
    lassign [dict get $first $port] early late
    if {$port in $steep} {
      lassign [output_arrivals $port] early_step late_step
      set scale [expr {($::figure_load - [dict get $own $port]) / $step}]
      set early [expr {$early + $scale * ($early_step - $early)}]
      set late [expr {$late + $scale * ($late_step - $late)}]
    }
    dict set values $name early $early
    dict set values $name late $late
    dict set values $name capacitance [dict get $own $port]
  }

  # Outputs with 15 fF of load added
  foreach port $outputs {
    set_load $::figure_load $port
  }
  foreach port $outputs {
    dict set values [get_full_name $port] loaded [lindex [output_arrivals $port] 1]
  }
  return $values
}

# Remove the port delays that the views' constraints set. The timer warns where none was
# set, which is harmless here, so those warnings are dropped and any other is printed.
proc quiet_unset {command ports} {
  sta::redirect_string_begin
  $command $ports
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {$line ne "" && ![string match "*STA-3442*" $line]} {
      puts $line
    }
  }
}

# Earliest and latest arrival at an output
proc output_arrivals {port} {
  list [min_value [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]] \
    [max_value [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
}

# Extremes of values that may be unset
proc min_value {args} {
  set values [lsearch -all -inline -not -regexp $args {^(|INF|-INF|inf|-inf)$}]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}
proc max_value {args} {
  set values [lsearch -all -inline -not -regexp $args {^(|INF|-INF|inf|-inf)$}]
  expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}
}

# Compare each group with the documented figures
proc judge_figures {corner revision values tolerance} {
  set column [lsearch -exact $::figure_corners $corner]
  foreach group $::figures {
    if {$revision ni [dict get $group revision]} continue
    set name [dict get $group name]
    set ports [lmap port [get_ports [dict get $group ports]] { get_full_name $port }]
    set untimed [lmap port $ports {
      expr {[dict exists $values $port] && [lsearch -exact [dict get $values $port] ""] < 0 ? [continue] : $port}
    }]
    if {[llength $untimed] || ![llength $ports]} {
      verdict 0 "$name $corner" "[llength $untimed] of [llength $ports] ports have no timed path, first [lindex $untimed 0]"
      continue
    }
    if {[dict exists $group setup]} {
      foreach figure {setup hold} {
        set worst ""
        foreach port $ports {
          set value [dict get $values $port $figure]
          if {$worst eq "" || $value > $worst} {
            set worst $value
            set worst_port $port
          }
        }
        set documented [lindex [dict get $group $figure] $column]
        verdict [expr {abs($worst - $documented) <= $tolerance}] "$name $figure $corner" \
          [format "%.3f ns at %s, documented %.3f ns, tolerance %.3f ns" $worst $worst_port $documented $tolerance]
      }
    } else {
      set early ""
      set late ""
      set loaded ""
      foreach port $ports {
        set value [dict get $values $port early]
        if {$early eq "" || $value < $early} {
          set early $value
          set early_port $port
        }
        set value [dict get $values $port late]
        if {$late eq "" || $value > $late} {
          set late $value
          set late_port $port
        }
        set loaded [max_value $loaded [dict get $values $port loaded]]
      }
      lassign [lindex [dict get $group output] $column] documented_early documented_late
      set ok [expr {abs($early - $documented_early) <= $tolerance && abs($late - $documented_late) <= $tolerance}]
      verdict $ok "$name clock-to-output $corner" [format \
        "%.3f ns at %s to %.3f ns at %s, documented %.3f to %.3f ns, tolerance %.3f ns" \
        $early $early_port $late $late_port $documented_early $documented_late $tolerance]
      puts [format "%s: %s latest clock-to-output %.3f ns with 15 fF of load added to the pin, not judged" \
        $::check $name $loaded]
    }
  }
}

# Write every port's figures, for comparison across views
proc write_figures {file values} {
  set channel [open $file w]
  puts $channel "# generated by $::check: port, figure, value in ns or for capacitance in pF, - where untimed"
  foreach port [lsort -dictionary [dict keys $values]] {
    dict for {figure value} [dict get $values $port] {
      puts $channel [format "%s %s %s" $port $figure [expr {$value eq "" ? "-" : [format %.5f $value]}]]
    }
  }
  close $channel
}
