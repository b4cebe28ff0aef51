# kit and libraries
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_file $platform_dir/setRC.tcl
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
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
set core_size {}
if {[info exists ::env(CORE_SIZE)]} { set core_size $::env(CORE_SIZE) }
set core_margin 12.0
set site unithd
set row_height 2.72
set site_width 0.46

set south_row {u_cb0 u_cb1 u_cb2 u_cb3}
set north_row {u_dp u_tm0 u_tm1}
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

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# placement
set place_density 0.60
set place_padding 1
set max_fanout 20
