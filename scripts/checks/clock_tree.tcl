source scripts/checks/common.tcl

# LIBERTY
# The corners of flow/setup.tcl: slow for setup, fast for hold, and the
# macros' typical view in both.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128}
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${code}_nldm_*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$memory.lib
  }
}
read_sdc constraints/pucch_decoder.sdc

# PARASITICS
# Before routing, wires are estimated from placement with the flow's clock
# layer, so the figures follow the flow's own timing of the tree. A database
# with global routes is read through them, and a routed one is extracted with
# the kit's rules, as the post-route ECO does: on the routed fifteenth pass the
# placement estimate repeated the tree stage's figures, while its global route
# had clock leaf nets of up to ten times their pins' spread
# (runs/flow-pass15-route.rst).
# The clocks are propagated before any estimate, because the estimate leaves
# the nets of an ideal clock without parasitics (runs/flow-clock-tree.rst).
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The timer reads extracted parasitics only from a SPEF.
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "parasitics: extracted from the routed clock and signal wires"
} elseif {$guided} {
  estimate_parasitics -global_routing
  puts "parasitics: estimated from the global routes"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
sta::find_timing

set misses {}
set clocks {core_clk clk apb_clk apb_pclk}
set corners {slow fast}

# TREE
# Before clock tree synthesis the clock port drives flops, clock gates and
# macros itself. Propagated arrivals through that one net mean nothing, so
# the clock fails here.
foreach {clock port} $clocks {
  set direct 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      incr direct
    }
  }
  if {$direct} {
    lappend misses "$clock has no tree: $port drives $direct clock pins itself"
  }
}

# ARRIVALS
# Early and late arrival of the rising clock at a pin for each corner, in ps,
# with the clock that brings it. The arrival used for skew is midway between
# the two.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $clock $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
      }
      dict set found $clock $corner $side $time
    }
    $paths finish
  }
  if {[dict size $found] != 1} {
    return {}
  }
  set clock [lindex [dict keys $found] 0]
  set times [dict get $found $clock]
  foreach corner $::corners {
    if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
      return {}
    }
    dict set times $corner mid [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2}]
  }
  return [list $clock $times]
}

# REGISTERS
# Every register clock pin, macros apart. Clock gates are not registers here.
set register_clock {}
set register_times {}
set unparsed 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $memories} continue
  set value [arrival $pin]
  if {$value eq "" || ![dict exists $clocks [lindex $value 0]]} {
    incr unparsed
    continue
  }
  lassign $value clock times
  dict set register_clock [get_full_name [$pin instance]] $clock
  dict set register_times [get_full_name [$pin instance]] $times
}
if {$unparsed} {
  lappend misses "$unparsed register clock pins have no propagated arrival of one clock at both corners"
}

# MACRO CLOCK PINS
# A macro pin is a clock pin when Liberty arcs start from it. The two-port
# register file has one for each port.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memories} continue
  set cell [get_cells [$inst getName]]
  set pins_by_port {}
  foreach pin [get_pins -of_objects $cell] {
    dict set pins_by_port [get_property $pin lib_pin_name] $pin
  }
  set arcs {}
  foreach arc_set [[lindex [get_lib_cells */[[$inst getMaster] getName]] 0] timing_arc_sets] {
    set role [$arc_set role]
    set data [[$arc_set to] name]
    if {$role ni {setup hold "Reg Clk to Q"} || ![dict exists $pins_by_port $data]} continue
    set kind [expr {$role eq "Reg Clk to Q" ? "outputs" : "inputs"}]
    dict set arcs [[$arc_set from] name] $kind $data [dict get $pins_by_port $data]
  }
  if {![dict size $arcs]} {
    lappend misses "[$inst getName] has no clock pin in Liberty"
  }
  dict for {clock_port data} $arcs {
    set pin [dict get $pins_by_port $clock_port]
    set value [arrival $pin]
    if {$value eq "" || ![dict exists $clocks [lindex $value 0]]} {
      lappend misses "[get_full_name $pin] has no propagated arrival of one clock at both corners"
      continue
    }
    foreach kind {inputs outputs} {
      if {![dict exists $data $kind]} {
        dict set data $kind {}
      }
    }
    dict set macro_pins [get_full_name $pin] [list {*}$value $data]
  }
}

proc statistics {instances corner} {
  set values [lmap inst $instances {dict get $::register_times $inst $corner mid}]
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Registers that a set of pins meets first: the start points of the sinks'
# fan-in and the end points of the sources' fan-out.
proc first_registers {sinks sources} {
  set pins {}
  if {[llength $sinks]} {
    lappend pins {*}[get_fanin -to $sinks -startpoints_only -flat]
  }
  if {[llength $sources]} {
    lappend pins {*}[get_fanout -from $sources -endpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $::register_clock $inst]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

set rows {}
proc row {args} {
  lappend ::rows [string trimright [format "%-9s %-44s %-6s %6s %8s %8s %8s %8s %8s %8s" {*}$args]]
}
row clock group corner pins min mean max skew offset macro
row ----- ----- ------ ---- --- ---- --- ---- ------ -----

# CLOCKS
# Insertion delay is the late arrival at the slow corner, at every register
# and macro clock pin of the clock.
set insertion_limit 350.0
set summary {}
foreach {clock port} $clocks {
  set instances [lmap {inst name} $register_clock {expr {$name eq $clock ? $inst : [continue]}}]
  if {![llength $instances]} {
    lappend misses "$clock reaches no register"
    continue
  }
  foreach corner $corners {
    lassign [statistics $instances $corner] count low mean high
    dict set means $clock $corner $mean
    dict set skews $clock $corner [expr {$high - $low}]
    row $clock registers $corner $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] "" ""
  }
  set late {}
  foreach inst $instances {
    lappend late [dict get $register_times $inst slow max]
  }
  dict for {pin value} $macro_pins {
    if {[lindex $value 0] eq $clock} {
      lappend late [dict get [lindex $value 1] slow max]
    }
  }
  set insertion [tcl::mathfunc::max {*}$late]
  if {$insertion > $insertion_limit} {
    lappend misses [format "%s insertion delay %.1f ps at the slow corner, over %.0f" $clock $insertion $insertion_limit]
  }
  lappend summary [format "%s insertion %.0f ps, skew %.0f ps" $clock $insertion \
    [tcl::mathfunc::max {*}[dict values [dict get $skews $clock]]]]
}

# PORT REGISTERS
# Each interface's registers must sit within the window of their own mean at
# both corners. The offset column is the interface mean against the mean of
# all the clock's registers, which the port budgets count from.
set port_window 30.0
set interfaces {
  s_axis_ant {s_axis_ant_*}
  wgt        {wgt_*}
  m_axis_dec {m_axis_dec_*}
  apb        {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
}
set worst_port 0.0
foreach {name patterns} $interfaces {
  set ports [get_ports $patterns]
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  set instances [first_registers $outputs $inputs]
  if {![llength $instances]} {
    lappend misses "interface $name meets no register"
    continue
  }
  set clock [lsort -unique [lmap inst $instances {dict get $register_clock $inst}]]
  if {[llength $clock] != 1} {
    lappend misses "interface $name meets registers of clocks $clock"
    continue
  }
  foreach corner $corners {
    lassign [statistics $instances $corner] count low mean high
    set spread [expr {max($high - $mean, $mean - $low)}]
    set worst_port [expr {max($worst_port, $spread)}]
    if {$spread > $port_window} {
      lappend misses [format "interface %s at %s: a register %.1f ps from the mean of %.1f, over %.0f" \
        $name $corner $spread $mean $port_window]
    }
    row $clock $name $corner $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] [format %+.1f [expr {$mean - [dict get $means $clock $corner]}]] ""
  }
}

# MACROS
# Each macro clock pin against the registers that its own data pins meet.
# The row gives those registers' arrivals, the macro pin's own, and the
# offset of the macro from their mean.
set macro_window 50.0
set worst_macro 0.0
dict for {label value} $macro_pins {
  lassign $value clock times data
  set instances [first_registers [dict values [dict get $data inputs]] [dict values [dict get $data outputs]]]
  if {![llength $instances]} {
    lappend misses "$label meets no register"
    continue
  }
  foreach corner $corners {
    lassign [statistics $instances $corner] count low mean high
    set offset [expr {[dict get $times $corner mid] - $mean}]
    set worst_macro [expr {max($worst_macro, abs($offset))}]
    if {abs($offset) > $macro_window} {
      lappend misses [format "%s at %s: %+.1f ps against its registers' mean of %.1f, over %.0f" \
        $label $corner $offset $mean $macro_window]
    }
    row $clock $label $corner $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] [format %+.1f $offset] [format %.1f [dict get $times $corner mid]]
  }
}
if {![dict size $macro_pins]} {
  lappend misses "no macro clock pin"
}

foreach line $rows {
  puts $line
}
lappend summary [format "port registers within %.1f ps of their interface's mean" $worst_port]
lappend summary [format "macros within %.1f ps of their registers" $worst_macro]
finish clock_tree $misses [join $summary ", "]
