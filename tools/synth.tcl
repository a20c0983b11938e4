# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES ASYNC_FLOPS SOURCES..

lassign $argv top out sdc blackboxes async_flops
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out

set_thread_count 4

# Read LVT first, then SLVT, and the macro last
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $nldm/fakeram_256x64.lib

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar flops without a scan twin, and SLVT in sequential cells
# The layout swaps DFFHQN and DFFLQN for SDFH and SDFL, so scan cells, the Q-only x4 flops and latches
# stay out. Cells that the layout flow bars are barred here too.
set barred {
  DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*
  DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Allow the flop with set and clear only where asynchronous resets are wanted (the test access port)
if {!$async_flops} {
  lappend barred DFFASRHQNx1_*
}
set_dont_use $barred

# Keep registers by name and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top -ignore_assertions]
foreach box $blackboxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, also one that is always open
set gates [get_cells -quiet -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the kit cells that the RTL places behind its wrappers, such as the reset bypass's gate
set wrapped [get_cells -quiet -hierarchical *u_cell]
puts "wrapped cells kept: [llength $wrapped]"
if {[llength $wrapped]} {
  set_dont_touch $wrapped
}

# Aim at 90% of the period
# Placement wires, scan flops and repair buffers take about a tenth of the period, which the
# estimate alone does not leave free.
set_layout_estimate -figures {aim 0.9}

synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/synth.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
