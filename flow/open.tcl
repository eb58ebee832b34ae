# Design loading

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count
file mkdir $build_dir/reports

source flow/$level/settings.tcl
source flow/$level/tree_route.tcl

# Read technology, cells, memories and the partition's abstract at the top
# With several corners the session times them all, so that repairs see hold at the fast corner too.
proc load_libraries {{corners slow}} {
  global platform level build_dir
  set lib_dir $platform/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {$level eq "angolar_isu"} {
    set views [file dirname $build_dir]/issue_partition/views
    read_lef $views/issue_partition.lef
  }

  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
      lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_*.lib.gz]] 0]
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib
    if {$level eq "angolar_isu"} {
      lappend files $views/issue_partition_$corner.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
  set_dont_use $::dont_use_cells
}

# Read the constraints of one mode, and the wire values of the platform
proc read_constraints {{sdc ""} {mode func}} {
  global level platform
  if {$sdc eq ""} {
    set sdc constraints/$level.sdc
  }
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  source $platform/setRC.tcl
}

# Open the database that an earlier stage saved
proc open_stage {stage {corners slow} {sdc ""}} {
  global build_dir
  load_libraries $corners
  read_db $build_dir/$stage.odb
  read_constraints $sdc
}

# Read the constraints again once the wires have parasitics, so that the port budgets count
# from the registers' mean arrival on these wires and not on those of the last stage
proc recenter_ports {{sdc ""}} {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
