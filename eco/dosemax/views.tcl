# ==============================================================================
# views.tcl : nominal model and derated port timing, one corner
# ==============================================================================

# Run once for each corner, in a session of its own, on the corner's own
# standalone constraints. write_timing_model sets port delays, loads, derates
# and source latencies aside, so its arcs are nominal. The derated figures
# that the early and late views need are measured port by port afterwards,
# together with the nominal ones, so that views_libs.py can check the first
# against the model before it corrects each arc by their difference.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set name   [dict get {slow ss fast ff} $corner]
set work   $::env(PEC_VIEWS_WORK)
file mkdir $work
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# ==============================================================================
# Constraints without port delays, loads and drivers
# ==============================================================================

set source [open $::env(PEC_VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set dropped 0
set derates {}
set drivers {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load)\s} $line]} {
    incr dropped
    if {[regexp {^\s*set_driving_cell\s} $line] && ![regexp {get_ports \{(clk|pclk)\}} $line]} {
      lappend drivers $line
    }
  } else {
    lappend kept $line
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      lappend derates $line
    }
  }
}
if {![llength $drivers] || ![llength $derates]} {
  utl::error FLW 984 "views: $::env(PEC_VIEWS_SDC) has no input drivers or no derates"
}
if {$dropped == 0} {
  utl::error FLW 981 "views: $::env(PEC_VIEWS_SDC) has no port delays to leave out"
}
set sdc $work/pec_engine_func_${name}_model.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ==============================================================================
# Nominal model
# ==============================================================================

write_timing_model -scene $corner -library_name pec_engine_$name $work/pec_engine_${name}_nominal.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PEC_VIEWS)/pec_engine.lef
}

# ==============================================================================
# Port timing, derated and nominal
# ==============================================================================

# Each input is timed against an ideal edge of each clock at the clock pin.
# An input delay of 0 gives the setup and hold slack of the paths from the
# port, from which the model's constraint follows. Each output's latest and
# earliest arrival comes from the paths that the registers of each clock
# launch, read at the port before any input delay is set, as the model does.
# The nominal pass times the block as the model was written, without derates
# and with ideal input edges. The derated pass times it as sign-off does,
# with the derates and with the constraints' driving cell on every input.
# The input's slew then reaches the first cells, as at sign-off, but the
# driver's own delay, which the top counts, is taken out of each slack. The
# difference between the two passes is what the views add to each arc.
proc ui {time} {
  return [format %.5f [sta::time_sta_ui $time]]
}

# The driving cell's delay is the step at the port on the path's report;
# the port's own arrival does not hold it.
proc driver_delay {path_end port} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+ [v^] (\S+) \(in\)$} $text -> delay name] || $name ne $port} {
    utl::error FLW 985 "views: no driver delay at $port in\n$text"
  }
  return [sta::time_ui_sta $delay]
}

set clocks {clk pclk}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} {
    lappend inputs $port
  }
}
set rows [open $work/pec_engine_${name}_ports.tsv w]
set csv  [open $::env(PEC_VIEWS)/pec_engine_clocks_$name.csv w]
puts $rows "pass\tkind\tport\tclock\ttransition\tcheck\tvalue_ps\tpath_delay"

unset_timing_derate
foreach pass {nominal derated} {
  if {$pass eq "derated"} {
    foreach line [concat $derates $drivers] {
      eval $line
    }
  }
  report_worst_slack -max -digits 2

  # Outputs: latest and earliest arrival by launching clock
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach rf {rise fall} {
      foreach delay {min max} {
        set paths [$vertex path_iterator $rf $delay]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock] || $clock ni $clocks} {
            continue
          }
          set key [list $clock $rf $delay]
          set time [$path arrival]
          if {![dict exists $found $key] || ($delay eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
    dict for {key time} $found {
      lassign $key clock rf delay
      set check [expr {$delay eq "max" ? "latest" : "earliest"}]
      puts $rows [join [list $pass output [get_name $port] $clock $rf $check [ui $time] 0] "\t"]
    }
  }

  foreach clock $clocks {
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    puts $rows [join [list $pass period $clock $clock rise period [ui [[sta::find_clock $clock] period]] 0] "\t"]

    # Inputs: slack of setup and hold
    foreach port $inputs {
      foreach rf {rise fall} {
        set worst {}
        foreach path_end [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay min_max \
                            -group_path_count 1 -endpoint_path_count 1] {
          set delay [$path_end min_max]
          if {![dict exists $worst $delay] || [$path_end slack] < [[dict get $worst $delay] slack]} {
            dict set worst $delay $path_end
          }
        }
        dict for {delay path_end} $worst {
          set driver [expr {$pass eq "derated" ? [driver_delay $path_end [get_name $port]] : 0.0}]
          if {$delay eq "max"} {
            set check setup
            set slack [expr {[$path_end slack] + $driver}]
          } else {
            set check hold
            set slack [expr {[$path_end slack] - $driver}]
          }
          puts $rows [join [list $pass input [get_name $port] $clock $rf $check [ui $slack] \
            [$path_end is_path_delay]] "\t"]
        }
      }
    }
    unset_input_delay -clock [get_clocks $clock] $inputs

    # Clock pins of the registers: earliest and latest arrival, and on the
    # derated pass the insertion delays for the integration notes (the mean
    # of the arrivals, each midway between early and late, the earliest early
    # and the latest late, without SRAM clock pins and clock gates)
    set sum 0.0
    set count 0
    foreach rf {rise fall} {
      set edge [[sta::find_clock $clock] time $rf]
      set earliest 1e9
      set latest  -1e9
      foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set early [[sta::vertex_worst_arrival_path_rf $vertex $rf min] arrival]
        set late  [[sta::vertex_worst_arrival_path_rf $vertex $rf max] arrival]
        set earliest [expr {min($earliest, $early)}]
        set latest   [expr {max($latest, $late)}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$rf eq "rise" && ![string match fakeram_* $cell] && ![string match ICG* $cell]} {
          set sum [expr {$sum + ($late + $early) / 2.0}]
          incr count
          set register_earliest [expr {$count == 1 ? $early : min($register_earliest, $early)}]
          set register_latest   [expr {$count == 1 ? $late : max($register_latest, $late)}]
        }
      }
      puts $rows [join [list $pass clock $clock $clock $rf earliest [ui [expr {$earliest - $edge}]] 0] "\t"]
      puts $rows [join [list $pass clock $clock $clock $rf latest [ui [expr {$latest - $edge}]] 0] "\t"]
    }
    if {$count == 0} {
      utl::error FLW 983 "views: no register of $clock"
    }
    if {$pass eq "derated"} {
      puts $csv [format "%s,%s,%.1f,%.1f,%.1f,%d" $name $clock [sta::time_sta_ui [expr {$sum / $count}]] \
        [sta::time_sta_ui $register_earliest] [sta::time_sta_ui $register_latest] $count]
    }
  }
}
close $rows
close $csv
utl::info FLW 982 "views: pec_engine_${name}_nominal.lib and its port timing written to $work"
