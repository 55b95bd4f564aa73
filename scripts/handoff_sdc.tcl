# Stand-alone hand-off SDC of one level, mode, revision and corner, from the committed constraints
# Usage: tclsh handoff_sdc.tcl "SDC [SDC ...]" ARRIVAL_TABLE LEVEL REVISION CORNER OUTPUT (period in CORE_PERIOD_PS)
# The SDC files are read in their order, as one set of constraints.
lassign $argv source_sdcs table level revision corner output
if {$output eq "" || ![llength $source_sdcs]} {
  puts stderr "usage: handoff_sdc.tcl \"SDC \[SDC ...\]\" ARRIVAL_TABLE LEVEL REVISION CORNER OUTPUT"
  exit 2
}

# Arrival table: a header line naming the revisions after level, clock and corner, then one row a clock
proc read_arrivals {table level revision corner} {
  set file [open $table]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  set column [lsearch -exact $header $revision]
  if {[lrange $header 0 2] ne {level clock corner} || $column < 3} {
    error "$table: no column for revision $revision (header: [join $header {, }])"
  }
  set arrivals {}
  foreach line [lrange $lines 1 end] {
    set row [split $line \t]
    if {[lindex $row 0] ne $level || [lindex $row 2] ne $corner} continue
    dict set arrivals [lindex $row 1] [string trim [lindex $row $column]]
  }
  return $arrivals
}
set arrivals [read_arrivals $table $level $revision $corner]

# The constraints run in an interpreter of their own. Object queries come back as their own text, and
# every other unknown command is an SDC command that is written out with its arguments evaluated.
set sdc [interp create]
set written {}

proc number {value} {
  if {![string is double -strict $value] || [string is integer -strict $value]} { return $value }
  set text [format %.3f $value]
  return [string trimright [string trimright $text 0] .]
}

proc word {value} {
  if {[regexp {^\[(get|all)_\w+( .*)?\]$} $value]} { return $value }
  return [list [number $value]]
}

proc emit {command arguments} {
  global written
  append written [join [concat [list $command] [lmap value $arguments { word $value }]] " "] \n
}

# Port delays against the mean arrival: the arrival is added to an input delay and taken from an output
# delay, so both count from the clock pin's ideal edge.
proc port_delay {command arguments} {
  global arrivals level revision corner
  set clock ""
  set kept {}
  set delay_at -1
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set value [lindex $arguments $i]
    switch -exact -- $value {
      -mean_arrival {
        incr i
        set clock [lindex $arguments $i]
        continue
      }
      -clock - -reference_pin {
        lappend kept $value [lindex $arguments [incr i]]
        continue
      }
    }
    if {$delay_at < 0 && [string is double -strict $value]} { set delay_at [llength $kept] }
    lappend kept $value
  }
  if {$clock ne ""} {
    if {$delay_at < 0} { error "$command [join $arguments]: no delay found" }
    if {![dict exists $arrivals $clock]} { error "no arrival of $clock for $level at the $corner corner" }
    set arrival [dict get $arrivals $clock]
    if {![string is double -strict $arrival]} {
      error "the $revision revision has no $clock arrival for $level at the $corner corner ($arrival)"
    }
    set delay [lindex $kept $delay_at]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lset kept $delay_at $delay
  }
  emit $command $kept
}

proc sdc_command {command args} {
  if {[regexp {^(get_|all_)} $command]} {
    return "\[[join [concat [list $command] [lmap value $args { list $value }]] " "]\]"
  }
  if {$command in {set_input_delay set_output_delay}} {
    port_delay $command $args
  } else {
    emit $command $args
  }
  return ""
}

proc helper_source {file} {
  global written arrivals level revision corner
  if {[file tail $file] eq "port_reference.tcl"} return
  if {[file tail $file] ne "sdc.tcl"} { error "the constraints source $file, which a hand-off SDC can't carry" }
  set listed [join [lmap {clock arrival} $arrivals { string cat "$clock $arrival ps" }] {, }]
  append written "# Clocks are propagated through the block's tree. A port delay on a propagated clock counts from\n"
  append written "# the clock's ideal edge at its source, so each one here holds the outside budget plus the mean\n"
  append written "# clock arrival at the level's registers of the clock at this corner ($listed), added to an input\n"
  append written "# delay and taken from an output delay, minimum delays included.\n"
  append written "set_propagated_clock \[all_clocks\]\n"
}

$sdc alias ::unknown sdc_command
$sdc alias at_mean_arrival apply {{clock} { list -clock $clock -mean_arrival $clock }}
$sdc alias mean_arrival_reference apply {{clock} { list -clock $clock -mean_arrival $clock }}
$sdc alias mean_clock_arrival apply {{clock args} { error "mean_clock_arrival: write the delay with at_mean_arrival" }}
$sdc eval { rename source {} }
$sdc alias source helper_source

# Comments and blank lines are kept in place. The title line names the first source and what was chosen,
# and each later source follows after a blank line, its own title included.
proc source_lines {source_sdc} {
  set file [open $source_sdc]
  set lines [split [read $file] \n]
  close $file
  return $lines
}
set first [source_lines [lindex $source_sdcs 0]]
set title [string trimleft [lindex $first 0] "# "]
append written "# $title\n"
append written "# Hand-off of the $revision revision at the $corner corner\n"
append written "# Generated by scripts/handoff_sdc.tcl from [join $source_sdcs {, }] and $table.\n"

set sources [list [lindex $source_sdcs 0] [lrange $first 1 end]]
foreach source_sdc [lrange $source_sdcs 1 end] {
  lappend sources $source_sdc [linsert [source_lines $source_sdc] 0 ""]
}
foreach {source_sdc lines} $sources {
  set command ""
  foreach line $lines {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      if {$line ne "" || ![string match *\n\n $written]} { append written $line \n }
      continue
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch { $sdc eval $command } message]} {
      puts stderr "$source_sdc: $message\n  in: [string trim $command]"
      exit 1
    }
    set command ""
  }
  if {$command ne ""} {
    puts stderr "$source_sdc: incomplete command at the end"
    exit 1
  }
}

set file [open $output w]
puts -nonewline $file [string trimright $written \n]\n
close $file
