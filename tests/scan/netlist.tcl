source flow/scan_common.tcl

set work $::env(SCAN_WORK)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# NETLIST
write_verilog $work/pucch_decoder.v

# PHYSICAL CELLS
# Taps, end caps, fill and decaps have no Liberty function, so Yosys writes
# no model for them. They get empty modules, and any other cell without a
# model stops the build.
set stubs [open $work/physical_cells.v w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} ? [$mterm getName] : [continue]}
  }]
  if {![llength $signals]} {
    puts $stubs "module $name;\nendmodule\n"
  }
}
close $stubs

# CHAINS
# Each chain is followed from scan_in through SI pins to scan_out. Buffers,
# hold cells and inverters may sit between stages, and every SDFH inverts at
# QN. A chain that forks, loops or misses its scan_out is written with length
# 0, which the testbench fails.
proc next_stages {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set table [open $work/chains.txt w]
set order [open $work/chain_order.txt w]
for {set number 0} {$number < $chain_count} {incr number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set inversions 0
  set seen {}
  set clocks {}
  set problem ""
  while {$problem eq ""} {
    set stages [next_stages $net]
    set flops [lsearch -all -inline -index 0 $stages flop]
    set ports [lsearch -all -inline -index 0 $stages port]
    if {[llength $flops] > 1} {
      set problem "forks after $length flops"
    } elseif {[llength $flops] == 1} {
      lassign [lindex $flops 0] kind flop stage_inversions
      if {[dict exists $seen $flop]} {
        set problem "meets [$flop getName] twice"
        break
      }
      dict set seen $flop 1
      dict set clocks [clock_root [$flop findITerm CLK]] 1
      incr length
      incr inversions [expr {$stage_inversions + 1}]
      puts $order "$number $length [$flop getName]"
      set net [[$flop findITerm QN] getNet]
    } elseif {[set end [lsearch -exact -index 1 $ports "scan_out\[$number\]"]] >= 0} {
      incr inversions [lindex $ports $end 2]
      break
    } else {
      set problem "ends after $length flops on '[lmap port $ports {lindex $port 1}]'"
    }
  }
  set clock [join [dict keys $clocks] ,]
  if {$problem eq "" && [dict size $clocks] != 1} {
    set problem "shifts on clocks '$clock'"
  }
  if {$problem ne ""} {
    puts "chain $number $problem"
    set length 0
    set clock [expr {$clock eq "" ? "none" : $clock}]
  }
  puts $table "$number $clock $length $inversions"
}
close $table
close $order
puts "traced $chain_count chains"
