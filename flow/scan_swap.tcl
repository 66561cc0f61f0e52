set input 2_4_pdn
source flow/setup.tcl

# Every DFFHQN becomes the SDFH of the same drive and flavour, under the
# same name. Both give QN, so the function is unchanged with SE low. SI and
# SE stay open until the chains are stitched after global placement, because
# the placer's timing rounds rebuild the Steiner tree of a net after every
# buffer they add, and scan_en would have 19,000 pins.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}
# CLOCK GATES
# Synthesis ties SE low on the gates that it infers. In shift every gate must
# pass the clock, so the tie is removed and SE joins scan_en at the stitch,
# as on the clock_gate wrapper's gates.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  $pin disconnect
  incr joined
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

puts "swapped $swapped flops to scan flops"
puts "freed SE of $joined inferred clock gates for scan_en"
dict for {master count} $kept {
  puts "kept $count $master"
}

write_db $build_dir/2_floorplan.odb
