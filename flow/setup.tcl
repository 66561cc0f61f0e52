set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
set memories {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128}
file mkdir $build_dir/reports
source flow/settings.tcl

# DATABASE
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LIBERTY
# Repair and placement time the slow corner for setup and the fast one for
# hold. The memories have a typical view only, which serves both corners.
if {[info exists timing] && $timing} {
  source $platform_dir/liberty_suppressions.tcl
  if {![info exists corners]} {
    set corners {slow SS fast FF}
  }
  define_corners {*}[dict keys $corners]
  foreach {corner code} $corners {
    foreach vt {L R SL} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_${code}_nldm_*] {
        read_liberty -corner $corner $lib
      }
    }
    foreach memory $memories {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$memory.lib
    }
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # Port budgets count from the registers' mean clock arrival, so once the
  # tree is built its nets need parasitics before the SDC is read. A stage
  # that sets flow_sdc to "" reads its own parasitics and SDC.
  if {![info exists flow_sdc]} {
    set flow_sdc constraints/pucch_decoder.sdc
  }
  if {$flow_sdc ne ""} {
    if {[info exists clock_tree_built] && $clock_tree_built} {
      estimate_parasitics -placement
    }
    set flow_timing 1
    read_sdc $flow_sdc
  }

  # The fractional-drive cells and the scan-less DFFHQx4 stay out, as in
  # synthesis. The fractional clock inverters have Liberty views but no LEF,
  # and the tree builder would pick one as a dummy load.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* CKINVDCx*p*_ASAP7* DFFHQx4_ASAP7_75t_*}
}
