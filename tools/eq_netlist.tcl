# ============================================================================
# eq_netlist.tcl - netlist copy for the equivalence check
# ============================================================================
#
# tclsh tools/eq_netlist.tcl IN.v OUT.v [-remove_port NAME].. [-drop_cell PATTERN]..
#   [-reference REF.v -box_pin CELL/PIN]..

set in_file  [lindex $argv 0]
set out_file [lindex $argv 1]
set remove_ports {}
set drop_cells   {}
set box_pins     {}
set reference    ""
foreach {option value} [lrange $argv 2 end] {
  switch -- $option {
    -remove_port { lappend remove_ports $value }
    -drop_cell   { lappend drop_cells $value }
    -box_pin     { lappend box_pins $value }
    -reference   { set reference $value }
    default {
      puts stderr "eq_netlist: unknown option $option"
      exit 1
    }
  }
}

proc fail {message} {
  puts stderr "eq_netlist: $message"
  exit 1
}

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# Range of the connection of PIN in the instance that starts at START
proc pin_range {text start pin} {
  set end [string first ";" $text $start]
  set at [string first ".$pin\(" $text $start]
  if {$at < 0 || $at > $end} {
    return {}
  }
  set first [expr {$at + [string length $pin] + 2}]
  set depth 1
  for {set index $first} {$depth > 0} {incr index} {
    switch -- [string index $text $index] {
      "(" { incr depth }
      ")" { incr depth -1 }
      ""  { return {} }
    }
  }
  return [list $first [expr {$index - 2}]]
}

# Start of each instance of CELL, by instance name
proc instances {text cell} {
  set starts {}
  foreach match [regexp -all -inline -indices "(?n)^\\s*$cell\\s+(\\S+)\\s*\\(" $text] {
    lappend starts $match
  }
  set result {}
  foreach {whole name} $starts {
    dict set result [string range $text {*}$name] [lindex $whole 0]
  }
  return $result
}

set text [read_text $in_file]
if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
  fail "$in_file must hold exactly one module"
}

# ----------------------------------------------------------------------------
# Scan outputs become inner wires
# ----------------------------------------------------------------------------

foreach port $remove_ports {
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    fail "no module header in $in_file"
  }
  set names [split [regsub -all {\s} [string range $text {*}$header] ""] ,]
  set kept [lsearch -all -inline -not -exact $names $port]
  if {[llength $kept] != [llength $names] - 1} {
    fail "$in_file has no port $port"
  }
  set text [string replace $text {*}$header "[join $kept ",\n    "]"]
  set pattern "(?n)^(\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
  if {[regsub $pattern $text {\1wire\2} text] != 1} {
    fail "no single output declaration of $port"
  }
}

# ----------------------------------------------------------------------------
# Box pins that the chains reroute take the reference's connection
# ----------------------------------------------------------------------------

# Only a top port may stand there, so that both designs read the same net
if {[llength $box_pins] > 0} {
  if {$reference eq ""} {
    fail "-box_pin needs -reference"
  }
  set golden [read_text $reference]
}
foreach box_pin $box_pins {
  lassign [split $box_pin /] cell pin
  set golden_instances [instances $golden $cell]
  set netlist_instances [instances $text $cell]
  if {[dict size $netlist_instances] == 0} {
    fail "no instance of $cell in $in_file"
  }
  if {[lsort [dict keys $golden_instances]] ne [lsort [dict keys $netlist_instances]]} {
    fail "the instances of $cell differ between $reference and $in_file"
  }

  # From the end of the file, so that earlier ranges stay valid
  set edits {}
  dict for {name start} $netlist_instances {
    set golden_range [pin_range $golden [dict get $golden_instances $name] $pin]
    set netlist_range [pin_range $text $start $pin]
    if {$golden_range eq {} || $netlist_range eq {}} {
      fail "$name has no connection of $pin in both designs"
    }
    set connection [string trim [string range $golden {*}$golden_range]]
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[\d+(:\d+)?\])?$} $connection -> net]} {
      fail "$name.$pin is not a top port in $reference: $connection"
    }
    if {![regexp "(?n)^\\s*input\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$net\\s*;" $text]} {
      fail "$net is no input of $in_file"
    }
    lappend edits [list {*}$netlist_range $connection]
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last connection
    set text [string replace $text $first $last $connection]
  }
  puts "$cell/$pin: [llength $edits] instances take the reference's connection"
}

# ----------------------------------------------------------------------------
# Cells without pins
# ----------------------------------------------------------------------------

# Taps and fill carry no logic and have no timing view
foreach pattern $drop_cells {
  set dropped 0
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$} $line -> cell] && [string match $pattern $cell]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set text [join $kept "\n"]
  puts "$pattern: $dropped cells dropped"
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
