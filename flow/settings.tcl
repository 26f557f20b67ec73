# Layout settings of the block mha, by stage

# kit
set site asap7sc7p5t
set tech_lef asap7_tech_1x_201209.lef
set cell_lefs {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_masters {fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set supply_nets {VDD VSS}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# timing
set slow_corner SS_aged
set fast_corner FF

# routing
set signal_layers {M2 M7}
set supply_only_layers {M8 M9}

# floorplan
set utilization 0.56
set aspect_ratio 1.3
set frozen_outline {255.258 196.290}
set pair_channel 10.0
set read_pair_channel 16.0
set macro_gap 4.0
set halo_pin_side 1.0
set halo_other_sides 2.0
set south_pin_gap_min 20.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 2.0
set pin_regions {
  mesh_req_*  left   upper
  mesh_rsp_*  left   lower
  mesh_ack_*  left   lower
  link_tx_*   right  upper
  link_rx_*   right  lower
  reg_*       bottom between_read_pairs
  scan_*      bottom between_read_pairs
  test_mode   bottom between_read_pairs
  clk         bottom between_read_pairs
  rst_n       bottom between_read_pairs
}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_piece_min 3.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
# Each net's M8 strap is four straps of 0.4 um side by side, 0.12 um apart,
# the kit's spacing for M8 from 0.12 to 0.5 um wide.
set m8_width 0.4
set m8_straps 4
set m8_gap 0.12
set m8_pitch 10.8
set m8_offset 2.0
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 2.0
set stack_cut_pitch 0.078
set top_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains 48
set scan_chain_max 500
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_exempt_masters ICGx*
set test_ports {scan_en test_mode}
set asynchronous_inputs {rst_n reg_rst_n}

# placement
set place_density 0.60
set setup_margin 0
# Slew limit of the setup repair alone, which buffers to about two thirds of it
set setup_repair_slew 135
# Area that every repair may pay for 1 % of the period, also for a near miss.
# At the router's own price the repair behind the tree resized 30,654 cells
# (6,532 up) to close near misses, and took the block from 13,307.6 to
# 14,740.0 um2; at this price it left 14,241.0 um2.
set repair_area_per_period 2

# clock tree and the repair behind it
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_slew 50
set clock_tree_skew 30
set clock_leaf_span 15
set sram_leaf_reach 20
# Placement estimates read below extraction too (+28.0 against +52.2 ps on
# the layout of commit 0328dfc), so the repair behind the tree aims at 10 ps
set cts_setup_margin 10
set hold_margin 12
# Delay cells for hold repair alone (RVT, the most delay for their area)
set hold_delay_cells {*/HB*xp67_ASAP7_75t_R}

# routing repair
# Global-route estimates of setup read well below extraction after detailed
# routing. On the layout of commit 0328dfc the routes that the global-route
# repair left read -12.0 ps by the extraction rules (-48.0 by the platform's
# wire values), and +52.2 ps once detailed routed and extracted. That repair
# aims at -40 ps, and the repair on extracted parasitics keeps the margin.
set route_setup_margin -40
# One round: each full reroute moved the estimate (-65, -90, -61 and -104 ps
# after rounds of 800 to 2,000 buffers) while extraction then read -45 ps
set route_repair_rounds 1
# The repair on extracted parasitics keeps 10 ps above the 20 ps margin for
# the route ECO after it, whose slew buffers on long nets took a path from
# +22.1 to +10.4 ps on the layout of commit 6d8e9f4.
set routed_setup_margin 30
set port_buffer BUFx4_ASAP7_75t_R

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
