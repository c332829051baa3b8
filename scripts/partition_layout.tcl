# ============================================================================
# partition_layout.tcl
# SRAM channels and SLVT share of both levels
# ============================================================================

set bank_def   $::env(BANK_DEF)
set top_def    $::env(TOP_DEF)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set max_channel 10.0
set max_slvt    35.0
set copies      8

set summary [open $report_dir/layout_summary.txt w]
puts $summary "# written by scripts/partition_layout.tcl"
set failures 0
proc result {passed name text} {
  set line [format "%-4s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  puts $line
  puts $::summary $line
  if {!$passed} {
    incr ::failures
  }
}
proc give_up {name text} {
  result 0 $name $text
  close $::summary
  exit 1
}

foreach file [list $bank_def $top_def] {
  if {![file readable $file]} {
    give_up layout/inputs "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Threshold flavors
# ----------------------------------------------------------------------------

# Cells of each flavor in the COMPONENTS section of a DEF. Taps, fill and
# decaps carry no logic and are left out, as are macros and partitions.
proc flavor_count {file} {
  set counts [dict create SL 0 L 0 R 0 other 0]
  set channel [open $file]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  close $channel
  if {!$inside} {
    give_up layout/inputs "no COMPONENTS section in $file"
  }
  return $counts
}

proc cells_of {counts} {
  return [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
}

proc slvt_line {name counts} {
  set cells [cells_of $counts]
  set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  result [expr {$cells > 0 && $share <= $::max_slvt}] $name \
    [format "%.1f%% SLVT, %d of %d cells (LVT %d, RVT %d; %.0f%% at most)" \
      $share [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] $::max_slvt]
}

set bank_cells [flavor_count $bank_def]
set top_cells  [flavor_count $top_def]
slvt_line slvt/btb_bank $bank_cells
slvt_line slvt/stonefish_btb $top_cells

# Each copy of the bank counts once in the assembled design.
set assembled {}
foreach flavor {SL L R other} {
  dict set assembled $flavor [expr {[dict get $top_cells $flavor] + $copies * [dict get $bank_cells $flavor]}]
}
slvt_line slvt/assembled $assembled

# ----------------------------------------------------------------------------
# Channels between the SRAMs of the bank
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $bank_def
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend srams [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}] [$inst getName]]
  }
}
if {[llength $srams] != 5} {
  give_up channels/srams "[llength $srams] SRAMs in $bank_def, expected 5"
}

# Neighbours in the row face each other across x wherever they overlap in y.
set srams [lsort -real -index 0 $srams]
set widths {}
set wide {}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  lassign $left  lx0 ly0 lx1 ly1 left_name
  lassign $right rx0 ry0 rx1 ry1 right_name
  if {$ly1 <= $ry0 || $ry1 <= $ly0} {
    give_up channels/srams "$left_name and $right_name are not side by side"
  }
  set width [expr {$rx0 - $lx1}]
  lappend widths [format %.2f $width]
  if {$width > $max_channel} {
    lappend wide [format "%s to %s %.2f um" $left_name $right_name $width]
  }
}
result [expr {![llength $wide]}] channels/srams \
  [expr {[llength $wide] ? "over $max_channel um: [join $wide {, }]" : "west to east [join $widths {, }] um ($max_channel um at most)"}]

close $summary
exit [expr {$failures > 0}]
