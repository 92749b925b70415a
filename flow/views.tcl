set platform $::env(PLATFORM_DIR)
set step $::env(VIEWS_STEP)

set_thread_count $::env(NUM_CORES)

# abstract
if {$step eq "abstract"} {
  read_db $::env(VIEWS_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  exit
}

# parasitics, from the final DEF, as sign-off extracts them
if {$step eq "parasitics"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(VIEWS_DEF)

  # The kit's technology LEF gives the cuts no resistance, so the extraction would take them as shorts.
  # They get the platform's estimate, in ohms.
  set tech [[ord::get_db] getTech]
  set rc_file [open $platform/setRC.tcl]
  set cuts 0
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $rc_file
  if {$cuts == 0} {
    error "no via resistance in $platform/setRC.tcl"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
  exit
}

# timing model, with this corner's cells and macros only
# With several corners loaded, the written model takes the slow clock-to-output at the fast corner too.
set corner $::env(VIEWS_CORNER)
set lib_dir $platform/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    read_liberty [expr {[file exists $name] ? $name : "$name.gz"}]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The constraints are read without a driving cell, since one on a clock port would go into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {[info exists ::env(VIEWS_TOOL_HOOK)]} {
  source $::env(VIEWS_TOOL_HOOK)
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
