# Macro positions on the routing grid
#
# Every memory pin is a 24 nm square on M4 whose centre stands 12 nm above a
# multiple of 48 nm in the master. With the macro's origin off the M4 track
# grid (offset 0.012, pitch 0.048) the centres fall between tracks, and the
# detailed router found no path to the pins of the east bank stack (run
# sampler-route-2). These return the nearest coordinate (DBU) at or above the
# given one that puts the pins on the tracks, and the partition's M5 pins on
# the top's M5 tracks.
proc memory_y {y} {
  set pitch 48
  return [expr {$y + ((-$y) % $pitch + $pitch) % $pitch}]
}

# Sites keep their place too, so the partition moves east in whole sites
proc partition_x {x site_width} {
  set pitch 48
  for {set step 0} {$step < $pitch} {incr step} {
    if {$x % $pitch == 0} {
      return $x
    }
    incr x $site_width
  }
  error "no x on both the site grid and the M5 tracks near $x"
}
