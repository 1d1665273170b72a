# Layout settings of laypnr

# Keep a buffer of its own at every port, which repairs would otherwise share out or remove
set_opt_config -keep_port_buffers 1

# Buffer the nets of ports under case analysis too, so that scan_en gets a tree
set ::repair_design_options {-case_ports}
