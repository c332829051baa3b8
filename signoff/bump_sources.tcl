# ============================================================================
# bump_sources.tcl
# Bump feed points of the top's grid for IR analysis
# ============================================================================

# Run from the project root on a top DEF that holds the grid:
#   tclsh signoff/bump_sources.tcl build/stonefish_btb/floorplan.def
# It prints the [power] table of signoff/stonefish_btb.toml.

set bump_pitch 50.0
set pad_size   16.0
set points     5

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh signoff/bump_sources.tcl TOP.def"
  exit 2
}
set file [open [lindex $argv 0]]
set text [read $file]
close $file

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> unit
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set die_height [expr {double($die_y1 - $die_y0) / $unit}]

# ----------------------------------------------------------------------------
# M9 straps of each supply net
# ----------------------------------------------------------------------------

set section [lindex [regexp -inline {SPECIALNETS.*?END SPECIALNETS} $text] 0]
set straps [dict create VDD {} VSS {}]
set net ""
foreach line [split $section "\n"] {
  regexp {^\s*- (\S+)} $line -> net
  if {[regexp {(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+|\*) } $line -> width x0 x1]} {
    if {($x1 eq "*" || $x1 == $x0) && [dict exists $straps $net]} {
      dict lappend straps $net [expr {double($x0) / $unit}]
    }
  }
}
dict for {net xs} $straps {
  if {![llength $xs]} {
    puts stderr "no vertical M9 straps of $net in the DEF"
    exit 1
  }
  dict set straps $net [lsort -real $xs]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each rail has its bumps on a 50 um grid, the two grids offset by about
# half a pitch in x and y. A bump stands over the strap of its own net that
# is nearest to its grid column, and its pad covers that strap over 16 um,
# where the feed points stand.
proc nearest {xs target} {
  set best [lindex $xs 0]
  foreach x $xs {
    if {abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}

proc bumps {xs first_column first_y} {
  global bump_pitch pad_size points die_height
  set found {}
  set step [expr {$pad_size / $points}]
  set last [lindex $xs end]
  for {set column $first_column} {$column <= $last + 1e-6} {set column [expr {$column + $bump_pitch}]} {
    set x [nearest $xs $column]
    for {set y $first_y} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      for {set point 0} {$point < $points} {incr point} {
        lappend found [list $x [expr {$y - $pad_size / 2 + ($point + 0.5) * $step}]]
      }
    }
  }
  return $found
}

# The VDD grid starts on its first strap, the VSS grid half a pitch east.
set vdd_first [lindex [dict get $straps VDD] 0]
set vss_first [expr {$vdd_first + $bump_pitch / 2}]

puts "\[power\]"
foreach {net first_column first_y} [list VDD $vdd_first 25.0 VSS $vss_first 50.0] {
  set rows [bumps [dict get $straps $net] $first_column $first_y]
  puts "sources.$net = \["
  foreach point $rows {
    puts [format "  \[\"M9\", %8.3f, %8.3f\]," {*}$point]
  }
  puts "\]"
}
