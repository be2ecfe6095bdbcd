set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(RSS_BUILD)] ? $::env(RSS_BUILD) : "build/rss"}]
set image [expr {[info exists ::env(RSS_PICTURE)] ? $::env(RSS_PICTURE) : "runs/rss_placed.png"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x34.lef
set stage [expr {[info exists ::env(RSS_PICTURE_STAGE)] ? $::env(RSS_PICTURE_STAGE) : "dplace"}]
read_def $build_dir/$stage.def

# cells and macros, without the grid and pins
set hidden {Layers/M1 Layers/M2 Layers/M4 Layers/M5 Layers/M8 Layers/M9 Nets/Power Nets/Ground Misc/Instances/Pins}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options $image
