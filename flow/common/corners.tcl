# Timing corners, the opening of a stage with them, and the slack lines that the checks read

set corner_libraries {
  slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Cells and memories of each corner, plus any views that the level adds, then
# the database and its constraints. view_of names a proc that gives the
# level's own extra views of a corner.
proc open_corner_stage {db_file sdc_file corners macros {view_of ""}} {
  global corner_libraries platform_dir sram_dir rc_script
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cells sram
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    foreach macro $macros {
      read_liberty -corner $corner $sram_dir/lib/${macro}_$sram.lib
    }
    if {$view_of ne ""} {
      foreach view [$view_of $corner] {
        read_liberty -corner $corner $view
      }
    }
  }
  read_db $db_file
  read_sdc $sdc_file
  source $rc_script
}

# Worst slack of one corner, over all path groups
proc worst_slack_at {corner delay} {
  with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format slack_only}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Setup at the slow corner, hold at every loaded corner
proc report_corner_slacks {corners} {
  puts [format "worst setup slack at slow: %s ns" [worst_slack_at slow max]]
  foreach corner $corners {
    puts [format "worst hold slack at %s: %s ns" $corner [worst_slack_at $corner min]]
  }
}
