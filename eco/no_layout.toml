# Frozen-cell list of a run without the ECO layout

# Runs that build no ECO layout (the bench of make ci) run no frozen check, so
# they name no removed cell.
