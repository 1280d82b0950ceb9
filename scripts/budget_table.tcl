# Slice budget table from the flat timing contexts
#
# tclsh scripts/budget_table.tcl CONTEXTS_DIR SLICE_NETLIST TABLE [-runs TEXT] [-propose MARGIN PROPOSAL [-apply]]

set looseness_limit 85.0
set modes {func shift}
set corners {slow fast}
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

set arguments $argv
set runs "the flat timing reports"
set named [lsearch -exact $arguments -runs]
if {$named >= 0} {
  set runs [lindex $arguments $named+1]
  set arguments [lreplace $arguments $named $named+1]
}
set apply [expr {"-apply" in $arguments}]
set arguments [lsearch -all -inline -not -exact $arguments -apply]
set propose [lsearch -exact $arguments -propose]
if {$propose >= 0} {
  lassign [lrange $arguments $propose+1 $propose+2] margin proposal_path
  set arguments [lreplace $arguments $propose $propose+2]
}
if {[llength $arguments] != 3 || ($propose >= 0 && ![string is double -strict $margin]) || ($apply && $propose < 0)} {
  puts stderr "usage: tclsh scripts/budget_table.tcl CONTEXTS_DIR SLICE_NETLIST TABLE \[-runs TEXT\] \[-propose MARGIN PROPOSAL \[-apply\]\]"
  exit 2
}
lassign $arguments contexts_dir netlist_path table_path

# Faults by kind: outside, loose, latency, slack and input (a report, netlist
# or SDC that can't be read in full)
set faults {}
set kinds [dict create outside 0 loose 0 latency 0 slack 0 input 0]
proc fault {text {kind input}} {
  lappend ::faults $text
  dict incr ::kinds $kind
}

proc format_time {value} {
  return [format %.1f $value]
}

# Slice constraints
# Each mode's SDC runs in an interpreter of its own, in which the commands that
# the slice constraints use only record what they set. Any other command stops
# the table, so a new kind of constraint is never skipped. Every budget keeps
# the SDC line that set it, for the proposal.
proc read_constraints {mode} {
  set reader [interp create]
  $reader eval {
    set budgets {}
    set exempt {}
    set latency {}
    set period {}
    set uncertainty {}
    set clock_port {}

    proc statement {} {
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
          break
        }
      }
      return [dict create file [regsub "^[pwd]/" [dict get $frame file] ""] line [dict get $frame line] \
        command [dict get $frame cmd]]
    }

    proc get_ports {args} {
      set patterns [concat {*}$args]
      if {[string match -* [lindex $patterns 0]]} {
        error "get_ports $args: options are not read"
      }
      return [list ports $patterns]
    }
    proc get_clocks {args} { return [list clocks $args] }
    proc get_lib_cells {args} { return [list cells $args] }
    proc all_inputs {} { return [list ports *] }
    proc all_outputs {} { return [list ports *] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc set_timing_derate {args} {}
    proc set_driving_cell {args} {}
    proc set_load {args} {}

    proc create_clock {args} {
      set ::period [lindex $args [lsearch -exact $args -period]+1]
      set ::clock_port [lindex $args end 1]
    }
    proc set_clock_latency {args} {
      if {[lindex $args 0] ne "-source" || [llength $args] != 3} {
        error "set_clock_latency $args: only a single source latency is read"
      }
      set ::latency [dict merge [statement] [dict create value [lindex $args 1]]]
    }
    proc set_clock_uncertainty {side value clocks} {
      dict set ::uncertainty [string trimleft $side -] $value
    }
    proc set_case_analysis {value ports} {
      lappend ::exempt {*}[lindex $ports 1]
    }

    proc port_delay {direction arguments} {
      set sides {max min}
      set value {}
      for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock - -reference_pin { incr index }
          -max - -min { set sides [string trimleft $word -] }
          default {
            if {$value ne "" || ![string is double -strict $word]} {
              error "set_${direction}_delay $arguments: $word is not read"
            }
            set value $word
          }
        }
      }
      set ports [lindex $arguments end]
      if {[lindex $ports 0] ne "ports" || $value eq ""} {
        error "set_${direction}_delay $arguments: not a delay on ports"
      }
      set where [statement]
      if {![regexp {\$(\w+)$} [dict get $where command] -> group] &&
          ![regexp {\[get_ports (.+)\]$} [dict get $where command] -> group]} {
        set group [lindex $ports 1]
      }
      lappend ::budgets [dict merge $where [dict create direction $direction sides $sides value $value \
        patterns [lindex $ports 1] group $group]]
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }

    rename source tcl_source
    proc source {path} {
      if {$path ne "/opt/signoff/sdc.tcl"} {
        uplevel #0 [list tcl_source $path]
      }
    }
  }
  set path constraints/btu_slice.$mode.sdc
  if {[catch {$reader eval [list source $path]} message]} {
    fault "$path: $message"
    interp delete $reader
    return {}
  }
  set constraints [dict create]
  foreach name {budgets exempt latency period uncertainty clock_port} {
    dict set constraints $name [$reader eval [list set $name]]
  }
  interp delete $reader
  if {![string is double -strict [dict get $constraints period]] || ![dict exists $constraints latency value]} {
    fault "$path: no clock period or source latency"
    return {}
  }
  foreach side {setup hold} {
    if {![dict exists $constraints uncertainty $side]} {
      fault "$path: no $side uncertainty"
      return {}
    }
  }
  return $constraints
}

# Slice ports
# Bit by bit, from the port declarations in the slice's netlist
proc read_ports {path} {
  set ports [dict create]
  if {[catch {open $path} file]} {
    fault "$path: $file"
    return $ports
  }
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^module btu_slice\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {$inside && [dict size $ports] && ![regexp {^\s*(input|output|inout)\M} $line]} {
      break
    }
  }
  close $file
  if {![dict size $ports]} {
    fault "$path: no ports of btu_slice"
  }
  return $ports
}

# Contexts
# One report for each mode and corner, read whole. A line that fits none of the
# forms, a missing slice or port, or a report without its end line fails.
proc read_contexts {path mode corner ports} {
  set report [dict create]
  if {[catch {open $path} file]} {
    fault "$path: missing"
    return $report
  }
  set number 0
  set ended 0
  set time {(-?\d+\.\d|none)}
  while {[gets $file line] >= 0} {
    incr number
    if {$ended} {
      fault "$path:$number: text after the end line"
      break
    }
    if {[regexp {^mode (\w+)$} $line -> value]} {
      if {$value ne $mode} {
        fault "$path:$number: mode $value, not $mode"
      }
    } elseif {[regexp {^corner (\w+)$} $line -> value]} {
      if {$value ne $corner} {
        fault "$path:$number: corner $value, not $corner"
      }
    } elseif {[regexp {^period (\d+\.\d)$} $line -> value]} {
      dict set report period $value
    } elseif {[regexp {^slack setup (-?\d+\.\d) hold (-?\d+\.\d)$} $line -> setup hold]} {
      dict set report slack [list $setup $hold]
    } elseif {[regexp {^clock (u_slice\d) pin (-?\d+\.\d) (-?\d+\.\d) registers (\d+) (-?\d+\.\d)$} $line -> \
        slice early late count mean]} {
      if {$slice ni $::slices || $count == 0} {
        fault "$path:$number: clock line of $slice with $count registers"
      }
      dict set report clock $slice [dict create pin [expr {($early + $late) / 2.0}] mean $mean]
    } elseif {[regexp "^port (u_slice\\d) (\\S+) (input|output) $time $time $time $time$" $line -> \
        slice port direction arrival_max arrival_min required_max required_min]} {
      if {$slice ni $::slices || ![dict exists $ports $port] || [dict get $ports $port] ne $direction} {
        fault "$path:$number: $slice/$port is no $direction of a slice"
      } elseif {[dict exists $report port $slice $port]} {
        fault "$path:$number: $slice/$port given twice"
      }
      dict set report port $slice $port [list $arrival_max $arrival_min $required_max $required_min]
    } elseif {$line eq "end"} {
      set ended 1
    } else {
      fault "$path:$number: unparsed line: $line"
    }
  }
  close $file
  if {!$ended} {
    fault "$path: no end line, the report is cut off"
  }
  foreach key {period slack} {
    if {![dict exists $report $key]} {
      fault "$path: no $key line"
    }
  }
  foreach slice $::slices {
    if {![dict exists $report clock $slice]} {
      fault "$path: no clock line for $slice"
    }
    foreach port [dict keys $ports] {
      if {$port ne "clk" && ![dict exists $report port $slice $port]} {
        fault "$path: $slice/$port missing"
      }
    }
  }
  return $report
}

# Budgets of one port as the SDC leaves them, a later delay replacing an earlier one
proc port_budget {constraints port direction} {
  set base [regsub {\[\d+\]$} $port ""]
  set found {}
  foreach budget [dict get $constraints budgets] {
    if {[dict get $budget direction] ne $direction} {
      continue
    }
    foreach pattern [dict get $budget patterns] {
      if {[string match $pattern $port] || [string match $pattern $base]} {
        foreach side [dict get $budget sides] {
          dict set found $side $budget
        }
        break
      }
    }
  }
  return $found
}

set ports [read_ports $netlist_path]
set names [concat [dict keys $ports] [lsort -unique [regsub -all {\[\d+\]} [dict keys $ports] ""]]]
set sections {}
set proposals {}

foreach mode $modes {
  set constraints [read_constraints $mode]
  if {![dict size $constraints] || ![dict size $ports]} {
    continue
  }
  set period [dict get $constraints period]
  set setup_uncertainty [dict get $constraints uncertainty setup]
  set hold_uncertainty [dict get $constraints uncertainty hold]

  foreach budget [dict get $constraints budgets] {
    foreach pattern [dict get $budget patterns] {
      if {![llength [lsearch -glob $names $pattern]]} {
        fault "[dict get $budget file]:[dict get $budget line]: $pattern matches no port of the slice"
      }
    }
  }

  set reports [dict create]
  foreach corner $corners {
    set report [read_contexts [file join $contexts_dir contexts_${mode}_$corner.txt] $mode $corner $ports]
    dict set reports $corner $report
    if {[dict exists $report period] && [dict get $report period] != $period} {
      fault "$mode $corner: flat period [dict get $report period] ps, the slice's SDC has $period ps"
    }
  }

  # Worst context of each port
  # An input's context is its arrival at the slice pin after the copy's mean
  # register clock. An output's is the delay that the top leaves after the pin,
  # counted as set_output_delay counts it. Setup takes the latest of the six
  # copies at both corners, hold the earliest.
  set groups [dict create]
  set buses [dict create]
  dict for {port direction} $ports {
    if {$port eq [dict get $constraints clock_port] || $port in [dict get $constraints exempt]} {
      continue
    }
    set budget [port_budget $constraints $port $direction]
    if {[dict size $budget] != 2} {
      fault "$mode: $port has no -max and -min $direction delay in the slice's SDC"
      continue
    }
    set contexts [dict create]
    foreach corner $corners {
      foreach slice $slices {
        if {![dict exists $reports $corner port $slice $port] || ![dict exists $reports $corner clock $slice]} {
          continue
        }
        lassign [dict get $reports $corner port $slice $port] arrival_max arrival_min required_max required_min
        set mean [dict get $reports $corner clock $slice mean]
        set times [expr {$direction eq "input" ? [list $arrival_max $arrival_min] : [list $required_max $required_min]}]
        if {"none" in $times} {
          fault "$mode $corner: $slice/$port has no timed path in the flat run"
          continue
        }
        if {$direction eq "input"} {
          set late [expr {$arrival_max - $mean}]
          set early [expr {$arrival_min - $mean}]
        } else {
          set late [expr {$mean + $period - $setup_uncertainty - $required_max}]
          set early [expr {$mean + $hold_uncertainty - $required_min}]
        }
        if {![dict exists $contexts max] || $late > [lindex [dict get $contexts max] 0]} {
          dict set contexts max [list $late $slice $corner]
        }
        if {![dict exists $contexts min] || $early < [lindex [dict get $contexts min] 0]} {
          dict set contexts min [list $early $slice $corner]
        }
      }
    }
    if {[dict size $contexts] != 2} {
      continue
    }

    # The difference is how far the budget is looser than the context: a
    # larger -max or a smaller -min than the context asks for.
    foreach side {max min} {
      set statement [dict get $budget $side]
      lassign [dict get $contexts $side] context slice corner
      set value [dict get $statement value]
      set difference [expr {$side eq "max" ? $value - $context : $context - $value}]
      dict lappend groups [list [dict get $statement group] $direction $side] \
        [dict create port $port context $context slice $slice corner $corner difference $difference statement $statement]
      dict lappend buses [regsub {\[\d+\]$} $port ""] \
        [dict create side $side port $port context $context slice $slice corner $corner difference $difference value $value]
    }
  }

  # Clock latency
  # The SDC's source latency must cover the latest clock at a slice pin, taken
  # at the midpoint of its early and late arrival.
  set clock {}
  foreach corner $corners {
    foreach slice $slices {
      if {[dict exists $reports $corner clock $slice]} {
        set pin [dict get $reports $corner clock $slice pin]
        if {$clock eq "" || $pin > [dict get $clock context]} {
          set clock [dict create port clk context $pin slice $slice corner $corner]
        }
      }
    }
  }
  if {$clock ne ""} {
    set statement [dict get $constraints latency]
    dict set clock difference [expr {[dict get $statement value] - [dict get $clock context]}]
    dict set clock statement $statement
    dict set groups [list clock clock source] [list $clock]
  }

  # Rows and proposals
  set rows {}
  dict for {key entries} $groups {
    lassign $key group direction side
    set value [dict get [lindex $entries 0] statement value]
    set by_context [lsort -real -index 3 $entries]
    set worst [expr {$side eq "min" ? [lindex $by_context 0] : [lindex $by_context end]}]
    set by_difference [lsort -real -index 9 $entries]
    set outside [lmap entry $entries { expr {[dict get $entry difference] < 0 ? [dict get $entry port] : [continue]} }]
    set loose [lmap entry $entries {
      expr {[dict get $entry difference] > $looseness_limit ? [dict get $entry port] : [continue]}
    }]
    set check [dict get {max setup min hold source latency} $side]
    set limit [format %.0f $looseness_limit]
    if {$group eq "clock"} {
      set worst [lindex $entries 0]
      if {[llength $outside]} {
        fault "$mode: the clock reaches [dict get $worst slice]'s pin after the source latency that the SDC assumes" latency
      } elseif {[llength $loose]} {
        fault "$mode: the SDC's source latency is more than $limit ps later than the clock at any slice pin" latency
      }
    } else {
      foreach port $outside {
        fault "$mode $check: $port lies outside its budget ($group)" outside
      }
      foreach port $loose {
        fault "$mode $check: the budget of $port is more than $limit ps looser than its worst context ($group)" loose
      }
    }
    lappend rows [dict create group $group direction $direction check $check count [llength $entries] value $value \
      worst $worst nearest [lindex $by_difference 0] loosest [lindex $by_difference end] \
      outside [llength $outside] loose [llength $loose]]

    # The worst context plus the margin, in whole picoseconds
    if {$propose >= 0} {
      set context [dict get $worst context]
      set proposed [expr {$side eq "min" ? int(floor($context - $margin)) : int(ceil($context + $margin))}]
      lappend proposals [dict create mode $mode group $group direction $direction side $side value $value \
        proposed $proposed statement [dict get $worst statement] \
        contexts [lmap entry $entries { list [dict get $entry port] [dict get $entry context] }]]
    }
  }

  set slack {}
  foreach corner $corners {
    if {[dict exists $reports $corner slack]} {
      lassign [dict get $reports $corner slack] setup hold
      lappend slack [list $corner $setup $hold]
      if {$setup < 0 || $hold < 0} {
        fault "$mode $corner: flat timing is not clean (setup [format_time $setup] ps, hold [format_time $hold] ps)" slack
      }
    }
  }
  lappend sections [list $mode $period $rows $slack $buses]
}

# Table
set lines {}
lappend lines "Slice budget table" [string repeat = 18] ""
lappend lines "Generated by \`\`scripts/budget_table.tcl\`\` (\`\`make budget-table\`\`) from $runs." \
  "Times are in ps. A difference is how far a budget is looser than a port's worst context over the six" \
  "slices, and a row gives its least and most value over the bits or ports it covers. The slice's" \
  "constraints and the rules are described in *toccoa-btu*, section Budgets." ""
foreach section $sections {
  lassign $section mode period rows slack buses
  set title "Mode $mode, $period ps"
  lappend lines $title [string repeat - [string length $title]] ""
  lappend lines ".. list-table::" "   :header-rows: 1" ""
  lappend lines "   * - Ports" "     - Check" "     - Bits" "     - Budget" "     - Worst context" \
    "     - Least difference" "     - Most difference" "     - Outside" "     - Over 85 ps"
  foreach row $rows {
    set worst [dict get $row worst]
    set loosest [dict get $row loosest]
    set name [expr {[dict get $row group] eq "clock" ? "clock latency" : "[dict get $row group] ([dict get $row direction]s)"}]
    set at "\`\`[dict get $worst slice]/[dict get $worst port]\`\`, [dict get $worst corner]"
    lappend lines "   * - \`\`$name\`\`" "     - [dict get $row check]" "     - [dict get $row count]" \
      "     - [format_time [dict get $row value]]" "     - [format_time [dict get $worst context]] ($at)" \
      "     - [format_time [dict get [dict get $row nearest] difference]]" \
      "     - [format_time [dict get $loosest difference]] (\`\`[dict get $loosest port]\`\`)" \
      "     - [dict get $row outside]" "     - [dict get $row loose]"
  }
  lappend lines "" ".. list-table::" "   :header-rows: 1" "" "   * - Corner" "     - Flat setup slack" "     - Flat hold slack"
  foreach row $slack {
    lassign $row corner setup hold
    lappend lines "   * - $corner" "     - [format_time $setup]" "     - [format_time $hold]"
  }

  # One row for each port or bus
  lappend lines "" ".. list-table::" "   :header-rows: 1" ""
  lappend lines "   * - Port" "     - Bits" "     - Setup budget" "     - Latest context" "     - Difference" \
    "     - Hold budget" "     - Earliest context" "     - Difference"
  foreach bus [lsort [dict keys $buses]] {
    set entries [dict get $buses $bus]
    set cells {}
    foreach side {max min} {
      set chosen [lmap entry $entries { expr {[dict get $entry side] eq $side ? $entry : [continue]} }]
      set by_context [lsort -real -index 5 $chosen]
      set worst [expr {$side eq "min" ? [lindex $by_context 0] : [lindex $by_context end]}]
      set differences [lsort -real [lmap entry $chosen { dict get $entry difference }]]
      set where [dict get $worst slice]
      if {[dict get $worst port] ne $bus} {
        append where " bit [regsub {.*\[(\d+)\]$} [dict get $worst port] {\1}]"
      }
      set range [format_time [lindex $differences 0]]
      if {[llength $differences] > 1} {
        append range " to [format_time [lindex $differences end]]"
      }
      lappend cells [format_time [dict get $worst value]] \
        "[format_time [dict get $worst context]] ($where, [dict get $worst corner])" $range
    }
    lappend lines "   * - \`\`$bus\`\`" "     - [expr {[llength $entries] / 2}]"
    foreach text $cells {
      lappend lines "     - $text"
    }
  }
  lappend lines ""
}
lappend lines "Result" "------" ""
if {[llength $faults]} {
  lassign [dict values $kinds] outside loose
  lappend lines "FAIL. Counted by port, mode and side, $outside lie outside their budget and $loose have a budget more" \
    "than 85 ps looser than their worst context. The other faults are these:" ""
  foreach text $faults {
    if {![regexp {(lies outside its budget|than its worst context) \(} $text]} {
      lappend lines "* $text"
    }
  }
} else {
  lappend lines "PASS. Every port lies inside its budget, no budget is more than 85 ps looser than its port's" \
    "worst context, and flat timing is clean."
}
set file [open $table_path w]
puts $file [join $lines \n]
close $file

# Proposal
# A budget that both modes share takes the worse of their proposals, and one
# given by a variable is changed where its mode sets that variable. Ports that
# the budget would still leave more than 85 ps looser are listed, since only
# the floorplan or the tree can bring them closer.
if {$propose >= 0} {
  set edits [dict create]
  set keys {}
  foreach proposal $proposals {
    set statement [dict get $proposal statement]
    set side [dict get $proposal side]
    if {![regexp "\\s-$side\\s+(\\S+)" [dict get $statement command] -> token]} {
      fault "[dict get $statement file]:[dict get $statement line]: no -$side value to change"
      lappend keys {}
      continue
    }
    if {[string is double -strict $token]} {
      set key [list [dict get $statement file] [dict get $statement line] "-$side" $token]
    } else {
      set key [list constraints/btu_slice.[dict get $proposal mode].sdc {} "set [string trimleft $token $]" {}]
    }
    set value [dict get $proposal proposed]
    if {[dict exists $edits $key]} {
      set earlier [dict get $edits $key]
      set value [expr {$side eq "min" ? min($earlier, $value) : max($earlier, $value)}]
    }
    dict set edits $key $value
    lappend keys $key
  }

  set file [open $proposal_path w]
  puts $file [format "%-6s %-26s %-6s %8s %8s  %s" mode ports side budget proposed "ports left over 85 ps looser"]
  foreach proposal $proposals key $keys {
    if {$key eq ""} {
      continue
    }
    set group [dict get $proposal group]
    set direction [dict get $proposal direction]
    set side [dict get $proposal side]
    set value [dict get $edits $key]
    set stranded {}
    foreach pair [dict get $proposal contexts] {
      lassign $pair port context
      if {($side eq "min" ? $context - $value : $value - $context) > $looseness_limit} {
        lappend stranded $port
      }
    }
    set group [expr {$direction eq "clock" ? "clock latency" : "$group (${direction}s)"}]
    puts $file [format "%-6s %-26s %-6s %8.1f %8d  %d %s" [dict get $proposal mode] $group $side \
      [dict get $proposal value] $value [llength $stranded] [lrange $stranded 0 5]]
  }
  puts $file ""
  dict for {key value} $edits {
    lassign $key path line option token
    puts $file [expr {$line eq "" ? "$path: $option $value" : "$path:$line: $option $token -> $option $value"}]
  }
  close $file

  if {$apply} {
    dict for {key value} $edits {
      lassign $key path line option token
      set file [open $path]
      set text [split [read -nonewline $file] \n]
      close $file
      if {$line eq ""} {
        set pattern "^([string map {" " "\\s+"} $option]\\s+)\\S+\\s*$"
        set index [lsearch -regexp $text $pattern]
      } else {
        set pattern "(\\s$option\\s+)[string map {. \\.} $token]\\M"
        set index [expr {$line - 1}]
      }
      if {$index < 0 || [regsub $pattern [lindex $text $index] "\\1$value" edited] != 1} {
        fault "$path: can't set $option to $value"
        continue
      }
      set file [open $path w]
      puts $file [join [lreplace $text $index $index $edited] \n]
      close $file
    }
  }
}

foreach text $faults {
  puts stderr $text
}
puts [format "budget table %s: by port, mode and side %d outside their budget and %d looser by over 85 ps, %d latency, %d slack and %d input faults (%s)" \
  [expr {[llength $faults] ? "FAIL" : "PASS"}] {*}[dict values $kinds] $table_path]
exit [expr {[llength $faults] ? 1 : 0}]
