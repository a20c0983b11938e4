# Setup margin on the input ports' paths

# Add the margin to the checks of every path from an input port
# The router's own set_path_margin holds it through later reads of the constraints, so the
# stage reports of the top show those paths that much short.
proc add_port_setup_margin {} {
  if {[info exists ::env(PORT_SETUP_MARGIN)] && $::env(PORT_SETUP_MARGIN) > 0} {
    set_path_margin -setup -from [all_inputs -no_clocks] $::env(PORT_SETUP_MARGIN)
    puts "port setup margin: $::env(PORT_SETUP_MARGIN) ps on the input ports' paths"
  }
}
