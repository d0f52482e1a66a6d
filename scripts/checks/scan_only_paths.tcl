# Structural proof for the func-mode false path from the top's scan lockup
# latches (Quassia-DCN specification, timing constraints).
#
# In func mode scan_enable is held low. The path is false when
#   1. every load of a top lockup latch's output, through buffers, is the SI
#      pin of a scan flop or a partition's scan_in pin;
#   2. every load of the partition's scan_in ports, through buffers, is the SI
#      pin of a scan flop;
#   3. the SE pin of every scan flop at both levels, and each partition copy's
#      scan_enable pin, is driven through buffers only from the scan_enable port.
# A scan flop with SE low takes D, so nothing that the latches launch reaches a
# register's state. Inverters are not followed: an inverted enable would leave
# SI selected in func mode.
#
# One session a level: SCAN_ONLY_DB names the database, and SCAN_ONLY_PARTITION
# the partition's cell name when the database is the top. Prints one
# 'scan_only_paths:' result line and exits non-zero on a miss.

proc stop {message} {
  puts "scan_only_paths: $message: FAIL"
  exit 1
}

if {![info exists ::env(SCAN_ONLY_DB)] || ![file isfile $::env(SCAN_ONLY_DB)]} {
  stop "database missing: [expr {[info exists ::env(SCAN_ONLY_DB)] ? $::env(SCAN_ONLY_DB) : {SCAN_ONLY_DB unset}}]"
}
set partition_master ""
if {[info exists ::env(SCAN_ONLY_PARTITION)]} {
  set partition_master $::env(SCAN_ONLY_PARTITION)
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Sinks of a net, through buffers: a list of {instance pin} pairs and port names
proc sinks {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list PORT [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend todo $out
        }
        continue
      }
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The port that drives a pin through buffers, or a description of what does
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    if {![is_buffer $driver]} {
      return "[[$driver getMaster] getName] [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "a buffer chain over 64 deep"
}

# Condition 3 in one block: the enables of its scan flops and of the partition copies
proc check_enables {block label partition_master} {
  set flops 0
  set misses 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set pin [$inst findITerm SE]
    } elseif {$partition_master ne "" && [[$inst getMaster] getName] eq $partition_master} {
      set pin [$inst findITerm scan_enable]
    } else {
      continue
    }
    incr flops
    set source [source_port $pin]
    if {$source ne "scan_enable"} {
      puts "scan_only_paths: $label: [$inst getName] enable comes from $source"
      incr misses
    }
  }
  if {$flops == 0} {
    stop "$label: no scan flop"
  }
  return [list $flops $misses]
}

# Level
read_db $::env(SCAN_ONLY_DB)
set block [ord::get_db_block]
set level [$block getName]
set misses 0
set starts 0
if {$partition_master eq ""} {
  # Partition: condition 2 from its scan_in ports
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      continue
    }
    incr starts
    foreach sink [sinks [$bterm getNet]] {
      lassign $sink inst pin
      if {$inst eq "PORT" || ![is_scan_flop $inst] || $pin ne "SI"} {
        set what [expr {$inst eq "PORT" ? "port $pin" : "[$inst getName]/$pin"}]
        puts "scan_only_paths: $level: [$bterm getName] reaches $what"
        incr misses
      }
    }
  }
  set what "scan_in ports"
} else {
  # Top: condition 1 from each lockup latch
  foreach inst [$block getInsts] {
    if {![string match scan_lockup* [$inst getName]]} {
      continue
    }
    if {![string match DLL* [[$inst getMaster] getName]]} {
      stop "$level: [$inst getName] is a [[$inst getMaster] getName], not a lockup latch"
    }
    incr starts
    foreach sink [sinks [[$inst findITerm Q] getNet]] {
      lassign $sink load pin
      if {$load eq "PORT"} {
        set good 0
      } elseif {[is_scan_flop $load]} {
        set good [expr {$pin eq "SI"}]
      } else {
        set good [expr {[[$load getMaster] getName] eq $partition_master && [regexp {^scan_in\[\d+\]$} $pin]}]
      }
      if {!$good} {
        set what [expr {$load eq "PORT" ? "port $pin" : "[$load getName]/$pin"}]
        puts "scan_only_paths: $level: [$inst getName] reaches $what"
        incr misses
      }
    }
  }
  set what "lockup latches"
}
if {$starts == 0} {
  stop "$level: no [expr {$partition_master eq {} ? {scan_in port} : {lockup latch}}]"
}
# Condition 3
lassign [check_enables $block $level $partition_master] flops enable_misses
incr misses $enable_misses
set verdict [expr {$misses ? "FAIL" : "PASS"}]
puts "scan_only_paths: $level: $starts $what, $flops scan enables, $misses misses: $verdict"
exit [expr {$misses ? 1 : 0}]
