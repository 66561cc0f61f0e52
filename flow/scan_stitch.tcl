set input 3_1_global_place
source flow/setup.tcl
source flow/scan_common.tcl
source flow/clusters.tcl

# DOMAINS
# The last chain shifts on apb_clk and all others on core_clk, so no chain
# crosses a clock and none needs a lockup latch. The count follows the
# scan_in ports.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set core_chains {}
for {set number 0} {$number < $chain_count - 1} {incr number} {
  lappend core_chains $number
}
set chain_clocks [list clk $core_chains apb_pclk [expr {$chain_count - 1}]]
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_clocks $root]} {
    error "[$inst getName] is clocked from '$root', which has no chain"
  }
  dict set domain $inst $root
  lappend flops $inst
}

# SYNCHRONISERS
# A first stage is always followed by its own second stage, so its output
# feeds nothing else and no chain ends on it.
set pairs [synchroniser_pairs $flops $domain]
set second_stages [dict values $pairs]
puts "[dict size $pairs] synchroniser first stages"

# ORDER
# Flops are taken in a serpentine through horizontal bands of the die and
# the sequence of each clock is cut into equal chains, so every chain covers
# one compact region.
set band [expr {round(20.0 * $dbu)}]
set chains {}
dict for {clock numbers} $chain_clocks {
  set units {}
  foreach flop $flops {
    if {[dict get $domain $flop] ne $clock || $flop in $second_stages} continue
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set members [list $flop]
    if {[dict exists $pairs $flop]} {
      lappend members [dict get $pairs $flop]
    }
    lappend units [list $row $along $members]
  }
  set order {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend order {*}[lindex $unit 2]
  }
  set count [llength $numbers]
  set size [expr {int(ceil([llength $order] / double($count)))}]
  foreach number $numbers {
    set chain {}
    while {[llength $order] && ([llength $chain] < $size || $number == [lindex $numbers end])} {
      set order [lassign $order flop]
      lappend chain $flop
      if {[dict exists $pairs $flop]} {
        set order [lassign $order second]
        lappend chain $second
      }
    }
    dict set chains $number $chain
  }
}

# STITCH
# SI of each flop takes the QN net of the one before, so every chain inverts
# at each stage. The scan outputs lose the tie that the RTL gave them.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

dict for {number chain} $chains {
  set previous [port_net "scan_in\[$number\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # A last flop that already drives a port reaches scan_out through a buffer
  # of its own, so that no net joins two ports.
  set port [$block findBTerm "scan_out\[$number\]"]
  set old [$port getNet]
  $port disconnect
  if {[llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${number}_buffer"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_${number}_buffered"]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      set driver [$old getFirstOutput]
      odb::dbNet_destroy $old
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
  }
  puts "chain $number: [llength $chain] flops"
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, about 19,000 pins. Repair
# rebuilds a Steiner tree of the whole net after each buffer that it adds,
# which held repair_design for over an hour on it, so the open SE pins join
# the net here and it is cut by location into a buffer tree of scan_fanout
# loads a buffer.
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
  }
}
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set loads [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set level 0
while {[llength $loads] > $scan_fanout} {
  set groups [split_sinks $loads [expr {([llength $loads] + $scan_fanout - 1) / $scan_fanout}]]
  set buffer_inputs {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    lassign [sink_centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffer_inputs [$buffer findITerm A]
    incr index
  }
  puts "scan_en tree level $level: [llength $groups] buffers"
  set loads $buffer_inputs
  incr level
}
global_connect

# LEGALIZE
# The chains are ordered by the global placement, and the cells then go onto
# their rows, so the keep-outs, taps and supply can be judged from here on.
detailed_placement
check_placement

write_db $build_dir/3_2_scan_stitch.odb
