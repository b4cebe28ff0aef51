# kit and libraries
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_file $platform_dir/setRC.tcl
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
# the layout reads a copy whose inputs carry antenna gate areas, which the kit's lef lacks
if {[info exists ::env(SRAM_LEF)]} { set sram_lef $::env(SRAM_LEF) }
set dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
}

# floorplan
# the core is sized from the netlist after the scan swap:
#   core_area = (cell_area + scan_area + macro_area) / utilization
#   core_height = sqrt(core_area / aspect), core_width = aspect * core_height
# core_size {width height} in microns freezes the outline, and CORE_SIZE overrides it
set utilization 0.46
set aspect 1.4
# frozen at the first synthesis; the south row then leaves 43.7 um at each end, over
# the 40 um at which u_cb3 would move north, so u_cb3 stays in the south row
set core_size {2246.64 1604.80}
if {[info exists ::env(CORE_SIZE)]} { set core_size $::env(CORE_SIZE) }
set core_margin 12.0
set site unithd
set row_height 2.72
set site_width 0.46

set south_row {u_cb0 u_cb1 u_cb2 u_cb3}
set north_row {u_dp u_tm0 u_tm1}
# port whose paths bind, turned to the band: the tap memories' write-back loop into
# din0, and the read data out of dout1 elsewhere
set macro_facing {
  u_cb0 read u_cb1 read u_cb2 read u_cb3 read u_dp read u_tm0 write u_tm1 write
}
set macro_gap 80.0
set macro_edge_gap 60.0
set macro_halo 20.0
# the router liked sram tops about 0.8 um above a 6.9 um grid line
set macro_grid 6.9
set macro_grid_offset 0.8

set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

set pin_layer_horizontal met3
set pin_layer_vertical met2

# scan
set scan_chains 8
set scan_lockup sky130_fd_sc_hd__dlxtn_1
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_enable_fanout 24
# first stages of the synchronizer wrappers, which no chain may end on
set scan_first_stage {\.stage1(\[[0-9]+\])?(\$|$)}
# registers with a scheduled clock offset, one pattern a group; each group is stitched in a row
set scan_offset_groups {}

# power grid
set rail_width 0.48
set stripe_width 1.6
set stripe_pitch 27.14
set stripe_offset 13.57
set strap_width 1.6
set strap_pitch 27.2
set strap_offset 13.6

# clock tree and repair
set clock_max_skew 0.3
# slew aimed at the register clock pins at ss. The sign-off holds 150 ps at tt, which is
# about 0.24 ns at ss. On the placement of run 26 an aim of 0.20 ns built 11 to 14 levels
# with the clock gate copies under two leaf levels, 3.50 ns deep at ss after routing, and
# 0.16 ns built 12 to 16 levels and 3.79 ns; 0.18 ns builds 10 to 13 levels and 3.25 ns.
set clock_max_slew 0.18
# a strong root inverter keeps the trunk fast. Left to pick by load, the builder put an
# inv_6 at the root and a clkinv_4 with 0.40 ns of slew at the second level, and the
# insertion at ss reached 3.55 ns against the 3.5 ns limit. A clkbuf_16 root turned the
# whole tree into clkbuf cells, which cost 2 mW at tt.
set clock_root_buffer sky130_fd_sc_hd__inv_16
set clock_match_buffer sky130_fd_sc_hd__clkbuf_2
set clock_match_tolerance 0.1
# every path class keeps 0.5 ns of setup at ss, so repair aims 0.1 ns past that, and
# power recovery sizes down only where that much stays
set setup_guard 0.5
set setup_margin 0.6
set hold_margin 0.15
set hold_pad_cell sky130_fd_sc_hd__dlygate4sd1_1
# sram read data at ss. The sram view is typical and reads in about 0.4 ns, against the
# macro's far longer read at ss, so that the repairs took the read paths as free and
# strung weak buffers on them. From the clock tree on, every sram read arc is timed at
# the slow corner as this aim less the setup margin, so that the repairs keep every read
# path allowing the read word this long after the falling clock edge. sram-margin
# requires 4.934 ns; the aim keeps about 0.1 ns over that for the flow's parasitics
# against the sign-off's. Placement repairs before the tree, with ideal clocks and no
# setup margin, and is left as it was.
set sram_read_aim 5.05
# registers of the delayed-lms loop, from the tap read to the write-back sum
set loop_registers {
  u_tm0.read_data* u_tm1.read_data*
  u_fir.*u_nlms0.tap_product* u_fir.*u_nlms0.tap_scale* u_fir.*u_nlms0.tap_add* u_fir.*u_nlms0.term_*
  u_fir.*u_nlms1.tap_product* u_fir.*u_nlms1.tap_scale* u_fir.*u_nlms1.tap_add* u_fir.*u_nlms1.term_*
}
set macro_pin_names {^(addr[01]|wmask0)\[}
set macro_pin_driver sky130_fd_sc_hd__buf_8

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set route_adjustments {met1 0.3 met2 0.2 met3 0.1 met4 0.1}
set diode_master sky130_fd_sc_hd__diode_2
set tie_master sky130_fd_sc_hd__conb_1
# percent kept below the antenna ratios of the technology lef
set antenna_margin 30
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set fill_rules $platform_dir/fill.json

# extraction by the kit's rules, max at the slow corner and min at the fast one;
# the rules hold no via resistance, so each cut gets the kit's ohms
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# placement
set place_density 0.60
set place_padding 1
set max_fanout 20

# spare cells
# full clusters stand among the placed flip-flops within 150 um of every one of them, and
# small clusters of inverting cells where a flip-flop's own reach is shorter. A reach is
# the route that the D driver drives within the slew budget at ss (leg_reach.tsv) as a
# placed distance, route / 1.1 - 20 um, and at most 150 um. D drivers under 30 um of
# route are upsized first. Full sites are chosen 30 um inside the reach and small ones
# 15 um, for a cluster's span and for legalization. A flip-flop that global placement
# leaves over a macro counts at every edge within 30 um of the nearest, since the
# legalizer can take any of them.
set spare_reach 150
set spare_route_ratio 1.1
set spare_route_local 20
set spare_leg_route 30
set spare_cover 120
set spare_edge_tie 30
set spare_cover_least 5
set spare_small_margin 15
set spare_width 20
set spare_small_width 12
set spare_rows 3
set spare_mix {
  sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__inv_4 2 sky130_fd_sc_hd__nand2_2 1 sky130_fd_sc_hd__nand2_4 1
  sky130_fd_sc_hd__nor2_2 1 sky130_fd_sc_hd__a21oi_2 1 sky130_fd_sc_hd__o21ai_2 1 sky130_fd_sc_hd__and2_2 1
  sky130_fd_sc_hd__or2_2 1 sky130_fd_sc_hd__xor2_2 1 sky130_fd_sc_hd__mux2_2 1 sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__sdfrtp_1 1
}
set spare_small_mix {
  sky130_fd_sc_hd__inv_2 1 sky130_fd_sc_hd__inv_4 1 sky130_fd_sc_hd__nand2_2 1 sky130_fd_sc_hd__nand2_4 1
}
set spare_inverting {inv_2 inv_4 nand2_2 nand2_4}
set spare_flops {sdfrtp_1}
