# Written constraints on both netlists

set corner SS
set layer_out $::env(FLAT_LAYER_OUT)
set top_out $::env(FLAT_TOP_OUT)
set platform $::env(PLATFORM_DIR)
set partitions {u_layer0 u_layer1 u_layer2 u_layer3}
set session_dir $::env(FLAT_DIR)
set log_tag read_constraints
set sdc $::env(CONSTRAINTS_FILE)
file mkdir $session_dir
source [file dirname [info script]]/flat_design.tcl

# Read the file alone, as a user of the hand-off would
if {[catch { read_sdc $sdc } message]} { fail "read_sdc $sdc: $message" }
puts "read_constraints: read $sdc with [llength [all_clocks]] clocks"
