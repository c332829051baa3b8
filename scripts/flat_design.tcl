# ============================================================================
# flat_design.tcl
# Loads the top with every bank copy for timing
# ============================================================================

# The caller names itself (script) and its check before sourcing this.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode         $::env(MODE)
set corner       $::env(CORNER)
set top_netlist  $::env(TOP_NETLIST)
set bank_netlist $::env(BANK_NETLIST)
set top_spef     $::env(TOP_SPEF)
set bank_spef    $::env(BANK_SPEF)
set clocks       $::env(CLOCKS)
set report_dir   $::env(REPORT_DIR)
set bank_sdc_dir [expr {[info exists ::env(BANK_SDC_DIR)] ? $::env(BANK_SDC_DIR) : "constraints/btb_bank"}]
set label        $check/$mode/$corner
set prefix       $report_dir/${mode}_$corner
file mkdir $report_dir

set copies 8

# Every line of the result goes to the screen and to the summary.
set summary [open ${prefix}_summary.txt w]
puts $summary "# written by $script"
proc result {verdict text} {
  set line [format "%-4s  %-24s %s" $verdict $::label $text]
  puts $line
  puts $::summary $line
}
proc give_up {text} {
  result FAIL $text
  close $::summary
  exit 1
}

if {$corner ni {SS FF}} {
  give_up "corner $corner is neither SS nor FF"
}
if {$clocks ni {propagated ideal}} {
  give_up "clocks must be propagated or ideal, not $clocks"
}
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef \
                constraints/stonefish_btb/$mode.sdc $bank_sdc_dir/$mode.sdc] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach library [concat $::env(LIB_$corner) $::env(SRAM_LIBS)] {
  read_liberty $library
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design stonefish_btb

set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == btb_bank" *] {get_full_name $cell}]]
set wanted {}
for {set index 0} {$index < $copies} {incr index} {
  lappend wanted u_bank$index
}
if {$banks ne $wanted} {
  give_up "bank copies \{$banks\}, expected \{$wanted\}"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# A driver that no SPEF covers would see an ideal wire. Drivers without a
# load (unread port bits, spare tie outputs) are listed but harmless.
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.rpt
set annotation [open ${prefix}_annotation.rpt]
set annotation_text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> listed]} {
  give_up "no count in ${prefix}_annotation.rpt"
}
set unannotated {}
foreach line [split $annotation_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    give_up "unannotated driver $name is neither a pin nor a port"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/stonefish_btb/$mode.sdc

# The bank's own case analysis on its inner pins holds in every copy. Its
# port constraints are the top's business here. An exception of any other
# kind inside the bank could not be carried over, so it stops the run.
set bank_files [list $bank_sdc_dir/$mode.sdc]
set bank_lines {}
while {[llength $bank_files]} {
  set bank_files [lassign $bank_files file]
  if {![file readable $file]} {
    give_up "missing constraint file $file"
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^source\s+\$sdc_dir/(\S+)} $line -> name]} {
      lappend bank_files [file dirname $file]/$name
    } elseif {[regexp {^source\s+([^$\s]+)$} $line -> name] && ![string match /opt/signoff/* $name]} {
      lappend bank_files $name
    }
    lappend bank_lines [list $file $line]
  }
  close $channel
}

set carried 0
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
                create_generated_clock set_clock_groups set_clock_latency}
foreach entry $bank_lines {
  lassign $entry file line
  if {[regexp {^([a-z_]+)} $line -> command] && $command in $exceptions} {
    give_up "$file has $command, which this script does not carry into the copies"
  }
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_pins\s+\{?([^\]\}]+)\}?\]} $line -> value pattern]} {
    foreach bank $banks {
      set pins [get_pins -quiet $bank/$pattern]
      if {![llength $pins]} {
        give_up "$bank/$pattern matches no pin"
      }
      set_case_analysis $value $pins
      incr carried
    }
  }
}

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

