# Layout settings of laypnr from the clock tree on

# Bound the skew of the trees and the slew at their leaves, because the tree builder
# otherwise spends skew on timing
set ::cts_options [list -max_skew $::cts_max_skew -max_slew $::cts_max_slew]

# Hand extracted parasitics to the timer in the same session
set ::extract_options {-for_timing}
