# environment: LEFS, LIBS, CHECK_DB, CHECK_SDC, CHECK_REPORTS

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set reports $::env(CHECK_REPORTS)
file mkdir $reports
set sdc_name [file rootname [file tail $::env(CHECK_SDC)]]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# object queries that match nothing
# every query of the SDC is repeated once for each of its patterns, so that a bus whose other
# patterns match still shows the one that does not
set unmatched {}
set sdc_lines [split [read [set channel [open $::env(CHECK_SDC)]]] "\n"]
close $channel

# read_sdc evaluates command by command, without lines, so a query is found again in the text
proc placed_query_line {query} {
  set number [lsearch -glob $::sdc_lines "*[string map {* \\* ? \\? [ \\[ ] \\]} $query]*"]
  if {$number < 0} {
    return [file tail $::env(CHECK_SDC)]
  }
  return "[file tail $::env(CHECK_SDC)]:[expr {$number + 1}]"
}
set value_options {-of_objects -filter -hsc}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
foreach command $query_commands {
  rename ::$command ::placed_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in $::value_options} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    set query [dict get [info frame -1] cmd]
    set where [placed_query_line $query]
    if {$patterns eq {} && [llength [placed_original_COMMAND -quiet {*}$options]] == 0} {
      lappend ::unmatched "$where: [concat COMMAND $options]"
    }
    foreach pattern $patterns {
      if {[llength [placed_original_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched "$where: [concat COMMAND $options [list $pattern]]"
      }
    }
    return [placed_original_COMMAND {*}$args]
  }]
}

read_sdc $::env(CHECK_SDC)

foreach command $query_commands {
  rename ::$command {}
  rename ::placed_original_$command ::$command
}
foreach query $unmatched {
  fail "$query matches nothing"
}

# constraint gaps
set setup_report $reports/$sdc_name.check_setup.txt
check_setup -verbose > $setup_report
set lines [split [read [set channel [open $setup_report]]] "\n"]
close $channel
set section ""
foreach line $lines {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    set section $what
    puts "$sdc_name: $count $what"
    if {[string match "unconstrained endpoint*" $what] || [string match "unclocked register*" $what]} {
      fail "$sdc_name: $count $what"
    }
  } elseif {[string match Warning* $line] || [string match Error* $line]} {
    fail "$sdc_name: unread line of check_setup: $line"
  } elseif {$section ne "" && [string match "  *" $line]} {
    puts "  [string trim $line]"
  }
}
report_checks -unconstrained -format end -group_path_count 1000 -path_delay max > $reports/$sdc_name.unconstrained.txt

# placement legality, macros included
if {[catch {check_placement -verbose -report_file_name $reports/$sdc_name.placement.txt} message]} {
  fail "$sdc_name: illegal placement: $message"
}

# supply nets, their shapes and every cell's supply pins
set block [ord::get_db_block]
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {[llength $supplies] < 2} {
  fail "$sdc_name: supply nets are [list $supplies], not a power and a ground net"
}
foreach supply $supplies {
  if {[catch {check_power_grid -net $supply -error_file $reports/$sdc_name.$supply.grid.txt} message]} {
    fail "$sdc_name: supply $supply is not connected: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        fail "$sdc_name: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$floating > 10} {
  fail "$sdc_name: [expr {$floating - 10}] more supply pins are not on a supply net"
}

if {[llength $failures]} {
  puts "PLACED CHECKS FAIL $sdc_name: [llength $failures] faults"
  exit 1
}
puts "PLACED CHECKS PASS $sdc_name"
