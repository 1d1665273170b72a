# Flow settings of bmt

# Kit
# The cells and the technology come from the flow's platform, whose LEF sign-off reads too.
# The platform lacks the SRAMs of this design, so these come from the kit itself.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_cells {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set sram_lefs [lmap cell $sram_cells { string cat $kit_dir/sg13g2_sram/lef/$cell.lef }]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $sram_cells {
    lappend slow_libs $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
set wire_rc_file $platform_dir/setRC.tcl
set layout_hooks tools/layout_hooks.tcl
set site CoreSite

# Synthesis
# Scan flops are barred here because the floorplan swaps every plain flop for its
# scan twin, and the clock gate cells come only from the RTL's own instances.
set synth_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}
set clock_cells {*u_icg *u_clock_or *u_mux}

# Floorplan
# The outline was frozen with the RTL and the chip plans around it, so the core keeps
# this size through later netlist changes and only the utilization moves.
set core_size {2072.64 1595.16}
set core_margin {9.60 7.56}
set core_utilization 52.0
set core_utilization_margin 0.5
set core_aspect 1.3
set track_pitch {0.48 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macros
set macro_halo 10.0
set capture_channel 80.0
set capture_edge_gap 40.0
set capture_gap 60.0
set column_channel 60.0
set column_west_band 15.0
set capture_buffers {u_capture.u_cb0 u_capture.u_cb1 u_capture.u_cb2 u_capture.u_cb3}
set column_pairs {
    {u_symbol_store.u_sym0 u_symbol_store.u_sym1}
    {u_reference.u_ref0 u_reference.u_ref1}
}

# Pins
set pin_sides {
    left   {ddc_*}
    right  {acq_* rec_*}
    bottom {apb_* scan_* est_clk smp_clk est_rst_n smp_rst_n}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set macro_strap_offset 5.0
set macro_strap_track_share 0.2

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set scan_skip {u_occ_est.* u_occ_smp.* *stage1_q*}
set scan_chain_count 8
set scan_chain_excess 0.15
# The APB flops are too few for a chain of their own, so they lead one smp chain. A
# lock-up latch on the APB clock, open while it is low, holds their last bit for the smp flops.
set scan_lead_domain apb_clk
set scan_lead_host smp_clk
set scan_lockup sg13g2_dllrq_1
set scan_tie_high sg13g2_tiehi
set scan_buffer sg13g2_buf_2
set scan_row_band 40.0

# Placement
set timing_modes {func capture shift}
set place_density 0.60
set port_buffer sg13g2_buf_4
set case_ports {scan_mode scan_en}
set thread_count 4

# Routing
set routing_layers {Metal2 Metal5}

# Grade
# A faster grade's build names a file of its own settings in GRADE_SETTINGS, read after
# these and after those of flow/route_settings.tcl. The release's build names none.
proc source_grade_settings {} {
    if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(GRADE_SETTINGS)]
    }
}
source_grade_settings
