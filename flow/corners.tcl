# ============================================================================
# corners.tcl : timing scenes of odc, both modes at both corners
# ============================================================================

set scene_modes   {func shift}
set scene_corners {slow fast}

# Views of each corner
proc corner_libraries {} {
  global platform_dir sram_dir memories corner fast_corner sram_fast_corner
  set slow [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
  set fast [list $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib]
  foreach memory $memories {
    lappend slow $sram_dir/lib/${memory}_$corner.lib
    lappend fast $sram_dir/lib/${memory}_$sram_fast_corner.lib
  }
  return [list slow $slow fast $fast]
}

proc read_corner_views {} {
  foreach {name files} [corner_libraries] {
    foreach file $files {
      read_liberty $file
    }
  }
}

# Setup and hold are timed and repaired in both modes at both corners in one
# session, since scan shift times the two clocks together and the functional
# mode does not
proc read_scenes {} {
  global scene_modes
  foreach mode $scene_modes {
    set_mode $mode
  }
  foreach mode $scene_modes {
    foreach {name libraries} [corner_libraries] {
      define_scene ${mode}_$name -mode $mode -liberty $libraries
    }
  }
  read_mode_constraints
}

# Behind the clock tree the port budgets count from the registers' mean clock
# arrival, which the constraints find only with ::clock_tree_built set. The
# functional mode stays the mode of commands.
proc read_mode_constraints {} {
  global scene_modes
  set files [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
  foreach mode $scene_modes {
    set_mode $mode
    read_constraints [dict get $files $mode]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Worst slack of each path group in each scene, setup and hold, with the
# totals over all scenes
proc report_scene_slack {file_name} {
  global scene_modes scene_corners
  report_wns -max -digits 3 >  $file_name
  report_tns -max -digits 3 >> $file_name
  report_wns -min -digits 3 >> $file_name
  report_tns -min -digits 3 >> $file_name
  foreach mode $scene_modes {
    foreach name $scene_corners {
      foreach {side checks} {setup {-max_delay -recovery} hold {-min_delay -removal}} {
        set report [open $file_name a]
        puts $report "\n$side, $mode mode, $name corner"
        close $report
        report_check_types -scenes ${mode}_$name {*}$checks -format slack_only -digits 3 >> $file_name
      }
    }
  }
  puts [exec cat $file_name]
}
