source flow/common.tcl

# KIT VIEWS
# Timing and power read the kit's own Liberty at each corner, so that typical
# is there too. The database brings its LEF views with it.
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C MACRO_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C MACRO_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C MACRO_fast_1p32V_m55C}
}
set corner_volts {slow 1.08 typ 1.20 fast 1.32}
set extraction_rules $kit_libs/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc kit_lib {view} {
  global kit_libs
  foreach folder {sg13g2_stdcell sg13g2_io sg13g2_sram} {
    set file $kit_libs/$folder/lib/$view.lib
    if {[file exists $file]} {
      return $file
    }
  }
  error "the kit has no Liberty view $view"
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Opens a database at the given corners with the functional constraints and
# propagated clocks. A routed database is extracted, any other is estimated
# from placement.
proc open_database {database corners} {
  global corner_views bank_master context_master flow_sdc extraction_rules
  if {![file exists $database]} {
    error "no database at $database"
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach view [dict get $corner_views $corner] {
      if {[string match MACRO_* $view]} {
        foreach master [list $bank_master $context_master] {
          read_liberty -corner $corner [kit_lib [string map [list MACRO $master] $view]]
        }
      } else {
        read_liberty -corner $corner [kit_lib $view]
      }
    }
  }
  read_db $database
  read_constraints $flow_sdc
  set_propagated_clock [all_clocks]
  wire_estimates
  if {[routed]} {
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    return routed
  }
  estimate_parasitics -placement
  return placed
}
