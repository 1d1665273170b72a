# Settings of bmt from the clock tree on

source flow/settings.tcl
set thread_count $::env(THREADS)
set route_hooks tools/route_hooks.tcl

# Corners
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

# Clock tree
# Clusters of eight keep every clock net within the fanout limit of the IHP Liberty.
set cts_cluster_size 8
set cts_max_skew 0.30
set cts_max_slew 0.15
set macro_delay_cell sg13g2_buf_2
set macro_delay_steps 4
set macro_delay_tolerance 0.06

# Repair
# Hold repair keeps 0.1 ns in hand before routing, because the extracted wires take part of it back.
set hold_margin 0.10
# Setup repair aims 0.25 ns past zero before routing, because sign-off's extraction read the
# long reset nets of capture mode 0.19 ns slower than the flow's own.
set setup_margin 0.25
set eco_hold_margin 0.05

# Routing
# The vertical layers keep more tracks, because the wires into the channel between the capture
# buffers pass only through the die margin and the 10 um gaps between the strips.
set layer_adjustments {Metal2 0.30 Metal3 0.50 Metal4 0.05 Metal5 0.15}
set groute_full_reroute 0
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Final views
set layer_map $platform_dir/sg13g2.map
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds [lmap cell $sram_cells { string cat $kit_dir/sg13g2_sram/gds/$cell.gds }]

# Clock targets at the slow corner
set insertion_limit 2.7
set skew_limit 0.6

# A grade's own settings win over these too
source_grade_settings
