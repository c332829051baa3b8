# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Shared lookups
# ----------------------------------------------------------------------------

# Net on a port, made if the port drives or reads nothing yet.
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Clock port that feeds a clock pin, found by walking back through buffers,
# inverters and clock gates. The tree is not built yet, so the walk is short.
proc clock_port_of {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set found [$inst findITerm $name]
      if {$found ne "NULL" && $found ne ""} {
        set next $found
        break
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replaces every DFFHQN flop by the SDFH flop of the same drive and Vt. The
# masters differ in pin count, so each flop is rebuilt under its own name
# with its connections and placement band. SE goes to scan_en; SI stays
# open until stitching.
proc scan_swap {exclude} {
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      error "no scan twin for $master"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $scan_master $name]
    if {$group ne "NULL" && $group ne ""} {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      if {$net ne "NULL" && $net ne ""} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  puts "Scan swap: $swapped flops swapped, $kept kept out of the chains"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Chain count of a level, from the RTL package.
proc scan_chain_count {parameter} {
  set file [open $::env(RTL_PACKAGE)]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$parameter\\s*=\\s*(\\d+)" $text -> count]} {
    error "no $parameter in $::env(RTL_PACKAGE)"
  }
  return $count
}

# Orders flops by location. The flops of one chain form a stripe across
# the level (axis x: stripes side by side from west to east; axis y: stacked
# from south to north), walked to and fro in columns so that links are short.
proc order_by_location {flops chains axis} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set points {}
  foreach inst $flops {
    lappend points [list {*}[$inst getLocation] $inst]
  }
  set points [lsort -integer -index $along $points]
  set total [llength $points]
  set groups {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $total) / $chains}]
    set last  [expr {(($chain + 1) * $total) / $chains - 1}]
    set stripe [lrange $points $first $last]
    set columns [expr {max(1, int(ceil([llength $stripe] / 100.0)))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set a [expr {($column * [llength $stripe]) / $columns}]
      set b [expr {(($column + 1) * [llength $stripe]) / $columns - 1}]
      set part [lsort -integer -index $across [lrange $stripe $a $b]]
      if {$column % 2} { set part [lreverse $part] }
      lappend ordered {*}[lmap entry $part {lindex $entry 2}]
    }
    lappend groups $ordered
  }
  return $groups
}

# Stitches the level's own flops into its chains, which are the low bits of
# the scan ports. Each clock domain (the clock port that feeds it) gets its
# own chains, in the order of the plan, a list of port and chain count where
# one count may be "rest". Chain k runs from scan_in[k] to scan_out[k], whose
# tie from the RTL is removed. The SDFH cell has only QN, so every link
# inverts.
proc scan_stitch {chains max_length plan axis} {
  set domains {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port eq ""} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
  }

  set counts {}
  set fixed 0
  set rest ""
  foreach {port count} $plan {
    if {$count eq "rest"} {
      set rest $port
    } else {
      dict set counts $port $count
      incr fixed $count
    }
  }
  if {$rest ne ""} {
    dict set counts $rest [expr {$chains - $fixed}]
  }
  dict for {port flops} $domains {
    if {![dict exists $counts $port]} {
      error "scan flops on clock $port have no chains in the plan"
    }
    set need [expr {int(ceil([llength $flops] / double($max_length)))}]
    if {$need > [dict get $counts $port]} {
      error "[llength $flops] scan flops on $port need $need chains of $max_length, the plan gives [dict get $counts $port]"
    }
  }

  set chain 0
  set report {}
  foreach {port count} $plan {
    if {![dict exists $domains $port]} continue
    set groups [order_by_location [dict get $domains $port] [dict get $counts $port] $axis]
    foreach group $groups {
      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $group {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
      }
      set output [[block] findBTerm "scan_out\[$chain\]"]
      set tie [$output getNet]
      $output disconnect
      $output connect $previous
      remove_dead_tie $tie
      lappend report [list $chain $port [llength $group]]
      incr chain
    }
  }
  if {$chain != $chains} {
    error "stitched $chain chains, the level has $chains"
  }
  foreach entry $report {
    puts [format "Scan chain %3d  %-10s %4d flops" {*}$entry]
  }
  return $report
}

# Net on QN, made if the flop's output is read by nothing.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan output low. Once a chain drives the port, the tie
# cell and any buffer behind it are left without loads and go.
proc remove_dead_tie {net} {
  if {$net eq "NULL" || $net eq ""} return
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq ""} continue
      if {[$iterm isOutputSignal]} { set loaded 1 }
      if {[$iterm isInputSignal]}  { lappend inputs $other }
    }
    if {$loaded} continue
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_dead_tie $other
    }
  }
}
