# Flow settings of the 117.5 MHz layout

# Read after flow/settings.tcl and flow/route_settings.tcl, in this layout's build only
# (make layout117 names this file in GRADE_SETTINGS), so that every value here replaces the
# release's for this layout alone. Release 1.1's build in build/flow never sees them.

# Global routing and routing layers
# With the est pipeline's reset taken from a register of est_clk, the global route left one
# gcell edge a track over at the south-west corner of the reference pair's channel, where
# the nets into the channel run north along the column's west edge: on Metal4 with the
# release's settings, then on Metal2 with Metal4's tracks all given. The grade routes the
# same netlist on the same floorplan, and its settings of release 1.4 with three quarters
# of Metal2 cleared that corner, so this layout takes them: the full reroute, all of
# Metal4 and three quarters of Metal2.
set groute_full_reroute 1
set layer_adjustments {Metal2 0.25 Metal3 0.50 Metal4 0.00 Metal5 0.15}
