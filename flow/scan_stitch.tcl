# Scan chains: stitched by location within each clock domain

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Greedy nearest-neighbour order, from the flop nearest the north edge
proc nearest_order {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set start [lindex [lsort -integer -decreasing -index 2 $points] 0]
  set order [list [lindex $start 0]]
  set points [lsearch -all -inline -not -exact $points $start]
  lassign $start - x y
  while {[llength $points]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] inst x y
    lappend order $inst
    set points [lreplace $points $best $best]
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch_scan {chain_count report_path table_path} {
  set block [ord::get_db_block]

  # Domains
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq {}} {
      error "scan flop [$inst getName]: clock not traced to a port"
    }
    dict lappend domains $port $inst
  }
  set total 0
  set by_size {}
  dict for {port flops} $domains {
    incr total [llength $flops]
    lappend by_size $port [llength $flops]
  }

  # The largest domain takes the first chains
  set ordered {}
  foreach {port count} [lsort -stride 2 -index 1 -integer -decreasing $by_size] {
    dict set ordered $port [dict get $domains $port]
  }
  set domains $ordered

  # Chains per domain, in proportion to its flops and at least one
  set shares {}
  set given 0
  dict for {port flops} $domains {
    set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
    dict set shares $port $share
    incr given $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$chain_count - $given}]

  set report [open $report_path w]
  set table [open $table_path w]
  puts $table "chain\tdomain\tposition\tinstance\tinversions"
  set chain 0
  set removed_ties 0
  dict for {port flops} $domains {
    set share [dict get $shares $port]

    # Strips of equal count from west to east, one chain each
    set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set count [llength $sorted]
    set first 0
    for {set strip 0} {$strip < $share} {incr strip} {
      set length [expr {$count / $share + ($strip < $count % $share)}]
      set members [lrange $sorted $first [expr {$first + $length - 1}]]
      incr first $length
      set order [nearest_order $members]

      set previous [port_net $block "scan_in\[$chain\]"]
      set position 0
      foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $table "$chain\t$port\t$position\t[$inst getName]\t$position"
        incr position
      }

      # The RTL ties scan_out low: the port leaves the tie for the last QN,
      # and a tie cell left with no load goes.
      set out [$block findBTerm "scan_out\[$chain\]"]
      set tie_net [$out getNet]
      $out disconnect
      $out connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        incr removed_ties
      }
      puts $report [format "chain %2d  domain %-8s  flops %5d  inversion parity %d" \
        $chain $port [llength $order] [expr {[llength $order] % 2}]]
      incr chain
    }
  }
  close $table
  close $report
  if {$chain != $chain_count} {
    error "stitched $chain chains, not $chain_count"
  }
  puts "Scan: $total flops in $chain chains over [dict size $domains] domains"
  puts "Scan: $removed_ties tie cells left without a load removed"
}
