# SCAN ORDER BY CLOCK GROUP
# After the tree is built, chains 8 to 10 are stitched again so that each
# clock group (the registers on one gate copy or leaf) is a run of its own.
# A scan hop inside a group has no clock path of its own, so only the hops
# between groups need hold buffers. The third layout's chains, stitched by
# placement alone, left 7,067 hold endpoints at global route, nearly all
# scan hops between groups. Groups follow the placement order of their
# centres, and each group's registers their own placement order.
source $::env(FLOW_LIB)/scan_stitch.tcl
set block [ord::get_db_block]

proc clock_driver {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr { $driver eq "NULL" ? "" : [[$driver getInst] getName] }]
}

# The SI pin on a net, or behind buffers on it (port, repair and hold buffers)
proc scan_load {net} {
  set nets [list $net]
  set passed {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set ::scan_buffers [concat $::scan_buffers $passed]
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
        lappend passed $inst
      }
    }
  }
  return ""
}

# A chain's registers in order from its scan_in
proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while { [set si [scan_load $net]] ne "" } {
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $flops
}

set chains {8 9 10}
set ::scan_buffers {}
set flops {}
set lengths {}
set heads {}
foreach chain $chains {
  set members [chain_flops $block $chain]
  if { [llength $members] == 0 } {
    utl::error FLW 927 "Chain $chain has no registers to stitch again."
  }
  lappend lengths [llength $members]
  lappend heads [[[lindex $members 0] findITerm SI] getNet]
  set flops [concat $flops $members]
}

set groups [dict create]
foreach inst $flops {
  dict lappend groups [clock_driver $inst] $inst
}
# A group's place in the order is that of its first register in placement order
set keyed {}
dict for {driver members} $groups {
  set ordered [placement_order $members 10.0]
  lassign [[lindex $ordered 0] getLocation] x y
  lappend keyed [list [expr { $x / [ord::microns_to_dbu 10.0] }] $y $ordered]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set order [concat $order [lindex $entry 2]]
}

# Each chain keeps its length, its head net and its scan_out, whose buffer
# (or port) moves from the old last register to the new one.
proc scan_out_load {chain} {
  set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
  set driver [[$port getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    return $port
  }
  set load [[$driver getInst] findITerm A]
  set upstream {}
  set net [$load getNet]
  while { 1 } {
    set source [$net getFirstOutput]
    if { $source eq "NULL" || [llength [$net getITerms]] != 2
         || ![string match BUF* [[[$source getInst] getMaster] getName]] } {
      break
    }
    lappend upstream [$source getInst]
    set net [[[$source getInst] findITerm A] getNet]
  }
  set ::scan_buffers [concat $::scan_buffers [lreverse $upstream]]
  return $load
}

set first 0
foreach chain $chains length $lengths head $heads {
  set members [lrange $order $first [expr { $first + $length - 1 }]]
  incr first $length
  set out_load [scan_out_load $chain]
  if { [string match *first_stage* [[lindex $members end] getName]] } {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  set previous $head
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_load disconnect
  $out_load connect $previous
}

# Buffers that carried only scan hops are left without loads, and go, the
# last of a string first.
set removed 0
foreach inst [lreverse $::scan_buffers] {
  set net [[$inst findITerm Y] getNet]
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

set hops 0
foreach inst $order {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" && [clock_driver [$iterm getInst]] ne [clock_driver $inst] } {
      incr hops
    }
  }
}
utl::info FLW 926 "Chains [join $chains {, }] stitched again over [dict size $groups] clock groups\
  ([llength $order] registers, $hops hops between groups, $removed scan buffers removed)."
