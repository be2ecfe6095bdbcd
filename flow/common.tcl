set flow_threads 8
set_thread_count $flow_threads

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(RSS_BUILD)] ? $::env(RSS_BUILD) : "build/rss"}]
set netlist_file [expr {[info exists ::env(RSS_NETLIST)] ? $::env(RSS_NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(RSS_SDC)] ? $::env(RSS_SDC) : "constraints/rss_func.sdc"}]

# level
# Each level's name and layout settings are in a file of its own.
source [expr {[info exists ::env(RSS_SETTINGS)] ? $::env(RSS_SETTINGS) : "flow/rss_settings.tcl"}]

# kit views
# Every threshold voltage is loaded, because synthesis mixes them. Timing is
# at SS, where the grade signs setup.
set vt_tags {R L SL}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram7_256x34.lef

set liberty_files {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib.gz]
  }
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram7_256x34.lib

# fast corner
# Hold is signed at FF fresh as well as SS aged, and the SRAM inputs miss it
# only at FF, so the clock tree and routing stages time both.
set fast_liberty_files {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_FF_nldm_*.lib.gz]
  }
  lappend fast_liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_FF_nldm_220123.lib
}
lappend fast_liberty_files $platform_dir/lib/NLDM/fakeram7_256x34.lib

proc read_views_corners {} {
  define_corners slow fast
  foreach file $::lef_files {
    read_lef $file
  }
  foreach file $::liberty_files {
    read_liberty -corner slow $file
  }
  foreach file $::fast_liberty_files {
    read_liberty -corner fast $file
  }
}

proc read_stage_corners {name} {
  read_views_corners
  read_db $::build_dir/$name.odb
}

proc read_views {} {
  foreach file $::lef_files {
    read_lef $file
  }
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc read_stage {name} {
  read_views
  read_db $::build_dir/$name.odb
}

proc read_timing {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  source flow/grade.tcl
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}

# libraries
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
set tap_master TAPCELL_ASAP7_75t_R
