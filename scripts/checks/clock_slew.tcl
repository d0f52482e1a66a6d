# Slew at every clock tree pin of the final layout, where an SDC limits it with -clock_path

set constraints [expr {[info exists ::env(SLEW_CONSTRAINTS)] ? $::env(SLEW_CONSTRAINTS) : "constraints"}]
set signoff [expr {[info exists ::env(SLEW_SIGNOFF)] ? $::env(SLEW_SIGNOFF) : "build/signoff"}]
set corners {SS TT FF}

proc finish {verdict message} {
  puts "clock_slew: $message: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# SDC lines that limit the clock network's slew, comments aside
proc clock_path_limits {path} {
  set handle [open $path]
  set found {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend found [string trim $line]
    }
  }
  close $handle
  return $found
}

# One session for each constraint file and corner, started from here
if {![info exists ::env(SLEW_SDC)]} {
  set limited {}
  foreach sdc [lsort [glob -nocomplain $constraints/*.sdc]] {
    if {[llength [clock_path_limits $sdc]]} {
      lappend limited $sdc
    }
  }
  if {![llength [glob -nocomplain $constraints/*.sdc]]} {
    finish FAIL "no SDC in $constraints"
  }
  if {![llength $limited]} {
    finish PASS "does not apply, because no SDC in $constraints sets set_max_transition -clock_path;\
      the clock pins' slew is held by the sign-off clocks check alone"
  }

  set failed 0
  foreach sdc $limited {
    foreach corner $corners {
      set ::env(SLEW_SDC) $sdc
      set ::env(SLEW_CORNER) $corner
      if {[catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} output]} {
        set failed 1
      }
      foreach line [split $output \n] {
        if {[string match "clock_slew:*" $line]} {
          puts $line
        }
      }
      if {![regexp {clock_slew: .*: (PASS|FAIL)} $output]} {
        puts "clock_slew: [file tail $sdc] $corner: the session ended without a result"
        set failed 1
      }
    }
  }
  finish [expr {$failed ? "FAIL" : "PASS"}] "[llength $limited] constraint files at [llength $corners] corners"
}

# One constraint file at one corner: design and mode from the file's name
set sdc $::env(SLEW_SDC)
set corner $::env(SLEW_CORNER)
lassign [split [file tail $sdc] .] design mode
set label "$design $mode $corner"
set layout $signoff/$design/layout/final.odb
set spef $signoff/$design/parasitics/$corner.spef
if {![file isfile $layout]} {
  finish FAIL "$label: the final layout is missing ($layout)"
}
set estimate [expr {[info exists ::env(SLEW_ESTIMATE)] && $::env(SLEW_ESTIMATE)}]
if {!$estimate && ![file isfile $spef]} {
  finish FAIL "$label: the extracted parasitics are missing ($spef)"
}

# Cell, macro and partition views of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$design eq "dcn_top"} {
  set view build/dcn_sampler/views/dcn_sampler_$corner.lib
  if {![file isfile $view]} {
    finish FAIL "$label: the partition's timing view is missing ($view)"
  }
  read_liberty $view
}
read_db $layout

# The SDC's clock path limits, as it sets them
set ::slew_limits {}
rename set_max_transition set_max_transition_kept
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lsearch -inline -regexp [lrange $args 0 end-1] {^[0-9.]+$}]
    foreach clock [lindex $args end] {
      lappend ::slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list set_max_transition_kept {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
if {![llength $::slew_limits]} {
  finish FAIL "$label: the SDC's set_max_transition -clock_path names no clock in this session"
}

# Every pin that a clock reaches: buffer, gate and mux pins and the sinks' clock pins
set checked 0
set over {}
set worst 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set limit {}
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    foreach {limited value} $::slew_limits {
      if {$limited eq $name && ($limit eq "" || $value < $limit)} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    continue
  }
  incr checked
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
  }
  if {$slew > $limit} {
    lappend over [list $slew $limit [get_full_name $pin]]
  }
}
if {!$checked} {
  finish FAIL "$label: no clock tree pin falls under a limit"
}
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
  lassign $item slew limit name
  puts "clock_slew: $label: $name [format %.1f $slew] over $limit"
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
finish $verdict "$label: worst clock slew [format %.1f $worst] at $checked pins, [llength $over] over the limit"
