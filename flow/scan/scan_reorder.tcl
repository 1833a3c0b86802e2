# Scan chain order by clock arrival

# A scan hop from a flip-flop to one clocked later than it fails hold once the
# gap passes the launching flip-flop's clock-to-output, and on the top the tree
# spreads the core flip-flops over more than 150 ps. Each chain segment between
# lockup latches is therefore reordered after the tree, latest clock first, in
# steps of SCAN_REORDER_STEP ps (slow corner, test mode) and in the placed order
# within a step, so that no hop runs from an earlier to a clearly later clock.
# The chain description is rewritten to the new order.

package require json

set reorder_step [expr { [info exists ::env(SCAN_REORDER_STEP)] ? $::env(SCAN_REORDER_STEP) : 4.0 }]
set json_file $::env(RESULTS_DIR)/scan_chains.json
set block [ord::get_db_block]

# Read the chain description
set handle [open $json_file]
set json_text [read $handle]
close $handle
set description [json::json2dict $json_text]

# Take each flop's clock arrival in capture mode, where every clock gate passes the scan clock
set_case_analysis 1 [get_ports [dict get $description test_mode]]
set_case_analysis 0 [get_ports [dict get $description scan_enable]]

# Buffers passed between two chain members. The hop from u_link3 into the
# top's region runs some 250 um, and the wire repair puts six or more
# repeaters on it.
set ::reorder_depth 16

# Find the pin that continues a chain from a net: a scan flop's SI, a lockup
# latch's D, or a buffer on the way to one of them. Return it with the flop or
# latch that it leads to.
proc reorder_next { net depth } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { ($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])
      || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) } {
      return [list $iterm $inst]
    }
  }
  if { $depth > 0 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          set found [reorder_next $output [expr { $depth - 1 }]]
          if { $found ne "" } {
            return [list $iterm [lindex $found 1]]
          }
        }
      }
    }
  }
  return ""
}

# Find the net that enters the level's own segment of a chain: the scan input port, or the
# scan output of the last hardened block that the chain runs through ahead of the segment
proc reorder_entry { chain } {
  set block [ord::get_db_block]
  set before [expr { [dict exists $chain before] ? [dict get $chain before] : {} }]
  if { [llength $before] == 0 } {
    set start [dict get $chain scan_in]
    set bterm [$block findBTerm $start]
    set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
  } else {
    set start "[lindex $before end]/[dict get $chain scan_out]"
    set inst [$block findInst [lindex $before end]]
    set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [dict get $chain scan_out]] }]
    set net [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
  }
  if { $net eq "NULL" } {
    utl::error FLW 954 "scan_reorder: $start is missing or not connected"
  }
  return [list $start $net]
}

# Walk a chain from its entry net and return its segments between lockup latches
proc reorder_walk { start net final_lockup } {
  set segments {}
  set segment {}
  while { 1 } {
    set found [reorder_next $net $::reorder_depth]
    if { $found eq "" } {
      utl::error FLW 953 "scan_reorder: chain from $start breaks after [llength $segment] flops"
    }
    set inst [lindex $found 1]
    if { [string match scan_lockup_* [$inst getName]] } {
      lappend segments $segment
      set segment {}
      if { [$inst getName] eq $final_lockup } {
        return $segments
      }
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend segment $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
}

proc reorder_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set moved_hops 0
set new_orders [dict create]
foreach chain [dict get $description chains] {
  set index [dict get $chain index]
  set segments [reorder_walk {*}[reorder_entry $chain] [dict get $chain lockup]]
  set walked [concat {*}$segments]
  if { [llength $walked] != [dict get $chain length] } {
    utl::error FLW 951 "scan_reorder: chain $index walks through [llength $walked] flops, not [dict get $chain length]"
  }

  set new_names {}
  foreach segment $segments {
    # Sort the segment by arrival step, latest first, keeping the placed order within a step
    set keyed {}
    set position 0
    foreach inst $segment {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if { $arrival eq "" || $arrival < -1e6 || $arrival > 1e6 } {
        utl::error FLW 952 "scan_reorder: no clock arrival at [$inst getName]"
      }
      lappend keyed [list [expr { -int(floor($arrival / $reorder_step)) }] $position $inst]
      incr position
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # Find the segment's entry net and the pin after its last flop
    set entry_net [[[lindex $segment 0] findITerm SI] getNet]
    set exit_sink [lindex [reorder_next [[[lindex $segment end] findITerm QN] getNet] $::reorder_depth] 0]

    # Reconnect the scan inputs in the new order
    foreach inst $segment {
      [$inst findITerm SI] disconnect
    }
    $exit_sink disconnect
    set previous $entry_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $exit_sink connect $previous
    foreach old $segment new $order {
      if { $old ne $new } {
        incr moved_hops
      }
      lappend new_names [$new getName]
    }
  }
  dict set new_orders $index $new_names
}
unset_case_analysis [get_ports [dict get $description test_mode]]
unset_case_analysis [get_ports [dict get $description scan_enable]]

# Remove the buffers that drove scan inputs of the old order and now drive nothing
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if { ![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if { $input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0 } {
        odb::dbNet_destroy $input_net
      }
      incr removed
      set again 1
    }
  }
}

# Rewrite each chain's flop list in the description
set lines {}
set current -1
foreach line [split [string trimright $json_text "\n"] "\n"] {
  if { [regexp {^\s*"index": (\d+),} $line -> found] } {
    set current $found
  }
  if { [regexp {^(\s*)"flops": \[} $line -> indent] } {
    set quoted [lmap name [dict get $new_orders $current] { reorder_json_string $name }]
    set line "$indent\"flops\": \[[join $quoted {, }]\]"
  }
  lappend lines $line
}
set handle [open $json_file w]
puts $handle [join $lines "\n"]
close $handle
puts "scan_reorder: $moved_hops flops moved in [dict size $new_orders] chains by clock arrival, $removed buffers removed"
