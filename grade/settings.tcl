# Flow settings of the 125 MHz grade

# Read after flow/settings.tcl and flow/route_settings.tcl, in the grade's build only
# (make grade names this file in GRADE_SETTINGS), so that every value here replaces the
# release's for the grade alone. est_clk's period comes from EST_CLK_PERIOD.

# Global routing
# The repairs at global route leave 17 gcell edges over capacity in the die's east margin
# beside the SRAM column, which the incremental router does not clear, while the first full
# route had none (run record The 125 MHz grade).
set groute_full_reroute 1
