# Flow settings of the 125 MHz grade

# Read after flow/settings.tcl and flow/route_settings.tcl, in the grade's build only
# (make grade names this file in GRADE_SETTINGS), so that every value here replaces the
# release's for the grade alone. est_clk's period comes from EST_CLK_PERIOD.

# Global routing
# The repairs at global route leave 17 gcell edges over capacity in the die's east margin
# beside the SRAM column, which the incremental router does not clear, while the first full
# route had none (run record The 125 MHz grade).
set groute_full_reroute 1

# Routing layers
# With the full reroute, one gcell edge on Metal4 stays a track over at the south-west
# corner of the reference pair's channel, where the nets into the channel run north along
# the column's west edge. Metal4 is a fifth full, so the router gets all its tracks.
# A cell-free band of 20 um west of the column in place of 15 left 5 edges over.
# With the est pipeline's reset taken from a register of est_clk, through a buffer tree of
# its own, two Metal2 edges in the band beside u_ref1 stayed a track over, and then, with a
# first stage of its own for that register, 14 Metal3 and 3 Metal5 edges inside the
# reference pair's channel, where the pins of both macros take their nets from the west.
# Metal2, Metal3 and Metal5 are a sixth, a quarter and a sixth full, so they give up a
# quarter, 40% and a tenth of their tracks in place of 30%, half and 15%.
set layer_adjustments {Metal2 0.25 Metal3 0.40 Metal4 0.00 Metal5 0.10}
