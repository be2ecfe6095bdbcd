# usage: gatesyn tools/synth.tcl [DESIGN.json [OUT_DIR [SDC]]], from the project root
lassign [list design.json build/rss constraints/rss_func.sdc] design_file out_dir sdc_file
if {[llength $argv] > 0} { set design_file [lindex $argv 0] }
if {[llength $argv] > 1} { set out_dir [lindex $argv 1] }
if {[llength $argv] > 2} { set sdc_file [lindex $argv 2] }
file mkdir $out_dir/reports

# design sources
set channel [open $design_file]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources [regexp -all -inline {[^",\s]+} $file_list]

set_thread_count 4

# libraries, SS corner
# Liberty of the standard cells comes first because the first file sets the
# units (ps, fF), and the SRAM's own Liberty is in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x34.lef

# barred cells
# The fractional drive strengths follow the platform's list. DFFHQx4 and
# DFFLQx4 have no scan twin, so the scan swap after the floorplan could not
# replace them. Scan flops come only from the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# register handling
# Registers keep their names, their polarity and their equal or constant
# twins, so that the gate netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

read_rtl -top $top {*}$sources
link_design $top

# instantiated clock gates
# Every ICG of the RTL stays as written, even one whose enable turns out
# constant, because the equivalence checks compare clocks by source.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# constraints
# The SDC sources the grade script and the port-budget helper outside its folder.
set ::env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff $sdc_file

# ideal clocks
# Port budgets count from the mean clock arrival at the registers, which the
# SDC can only name once the tree is built. A zero network latency makes
# synthesis count them from the registers too, where it would otherwise give
# inputs the estimated depth of the tree and take it from outputs.
set_clock_latency 0 [all_clocks]

# margin for layout
# Paths between registers are built 5% longer than the grade makes them, to
# leave room for the wires, skew and repair of the layout.
set_layout_estimate -figures {derate 0.05}

# inferred clock gates
# Enables shared by 16 or more register bits get a library clock gate in
# place of a hold multiplexer, which takes out about a fifth of the cells.
# Their test enables are tied low here and joined to scan_en by the scan
# insertion.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/reports/synth_results.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_check_types -violators > $out_dir/reports/synth_limits.txt
report_self_check > $out_dir/reports/synth_self_check.txt
write_register_record $out_dir/reports/synth_registers.tsv

write_netlist $out_dir/synth.v
