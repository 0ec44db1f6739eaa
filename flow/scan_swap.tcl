# ============================================================================
# scan_swap.tcl - replace each rising-edge flop by its scan twin
# ============================================================================
#
# DFFHQNx1..3 become SDFHx1..3 of the same flavour. Both have QN alone, so
# the stored value and its polarity stay. SE goes to scan_en, and SI to the
# flop's own QN until the chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

# Flops that stay plain: the TAP runs on tck from the tester pins
set scan_exclude {*u_tap*}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"
