# design
set design_top snowcap_ctr
set sdc_file constraints/snowcap_ctr.func.sdc
set macro_masters {
  preamble RM_IHPSG13_1P_256x48_c2_bm_bist
  descriptor RM_IHPSG13_1P_256x64_c2_bm_bist
  queue RM_IHPSG13_1P_256x32_c2_bm_bist
}
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# floorplan
# The core is the largest of 4:1 in whole rows and sites whose die, with the margins below,
# stays within the die-area limit.
set core_aspect 4.0
set die_area_limit 2720000.0
set core_margin_x 10.08
set core_margin_y 11.34
set macro_channel 40.0
# A halo of half the channel closes the channels between memories to cells, so they stay
# free for the routes that leave the pin edges.
set macro_halo 20.0
set decoder_pin_span 100.32
set regfile_density 0.55

# layers
set signal_layers Metal2-TopMetal1

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 10.0

# scan
set scan_chains_core 7
set scan_chains_port 1

# spare cells: the clock gates, each in front of an equal share of the flops, then each logic
# spare with its count and the polarity of the tie that holds its inputs; the gates' enable and
# the flops' data are tied low
set spare_gate sg13g2_slgcp_1
set spare_gates 2
set spare_flop sg13g2_sdfrbpq_1
set spare_flops 4
set spare_logic {
  nand2 sg13g2_nand2_1 6 high
  nor2 sg13g2_nor2_1 6 low
  inv sg13g2_inv_1 4 low
  aoi21 sg13g2_a21oi_1 2 low
  oai21 sg13g2_o21ai_1 2 low
  xor2 sg13g2_xor2_1 2 low
  mux2 sg13g2_mux2_1 2 low
  buf sg13g2_buf_4 2 low
  delay sg13g2_dlygate4sd3_1 2 low
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_reset_register u_core_reset_sync.held
# grid: three staggered rows over the band and one row along each free end of the memory
# strips, about 160 um apart; a cluster is laid in shelves about 42 um long
set spare_pitch 160.0
set spare_band_rows 3
set spare_cluster_width 42.0
# no standard-cell site lies farther than this from a spare of each kind (Manhattan)
set spare_distance_bound 170.0

# placement
set place_density 0.62

# clock tree
set clock_slew_limit 0.2
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8 sinks.
set tree_cluster_size 8
set tree_cluster_diameter 100
# The clock enters at the west edge of a core 3.5 mm long, and a trunk buffered every
# 300 um reaches the east end in half the delay of the default spacing.
set tree_buffer_distance 300
set hold_margin 0.05
# The memories' clock pins get 0.1 ns of hold uncertainty in the layout, against 0.05 ns in
# the constraints, so that paths into them keep 0.1 ns of hold slack. Less has failed at
# sign-off on this kit's memories.
set memory_hold_uncertainty 0.1

# routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# Decap cells go in before detailed routing, which then keeps its Metal1 clear of them. Put
# in after routing, they break Metal1 spacing (M1.b), so the fill after routing is plain.
# Capacitance in pF at the typical corner and 1.2 V, from scripts/decap_capacitance.py.
set decap_cells {sg13g2_decap_8 0.03546 sg13g2_decap_4 0.01792}
set decap_target 1000
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing ECO on the routed database (flow/eco_timing.tcl): the setup slack that every endpoint
# keeps on sign-off's corner parasitics, against the difference between this extraction and
# sign-off's own, and the most rounds of sizing
set eco_setup_margin 0.05
set eco_rounds 10
