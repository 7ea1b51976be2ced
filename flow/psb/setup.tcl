set design psb
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/psb"}]
set platform_dir $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# views, slow corner
set lib_dir $platform_dir/lib/NLDM
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef]
# the first library sets the units. Synthesis maps registers and clock gates to RVT alone; the LVT and
# SLVT flops and clock gates are for the layout stages, where timing repair may take a register to LVT
# and the skid gates are set by path (specification, section Speed grade)
set liberty_files [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files $lib_dir/fakeram_256x64.lib
set func_sdc constraints/psb_func.sdc
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# synthesis
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
# every flop is to be a DFFHQN, whose SDFH twin the floorplan swaps in
set synth_dont_use_cells [concat $dont_use_cells SDF* DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L]
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}

# floorplan
set target_utilisation 0.53
# outline fixed at RTL freeze: 232 steps of two rows, a core of 187.92 x 125.28 um, from 6,810.5 um2 of
# synthesised cells and 5,617.9 um2 of macros at 53% (52.8%)
set core_steps 232
set core_aspect 1.5
set die_margin 2.16
set row_site asap7sc7p5t
set macro_grid 2.16
set macro_grid_x 2.16
set min_row_width 0
set bank0_macros u_bank0.u_ram?.macro
set bank1_macros u_bank1.u_ram?.macro
set lane_channel 10.0
set macro_halo_x 1.08
set macro_halo_y 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins; with a pin plan the north and south pins follow its order (flow/psb/floorplan.tcl)
set pin_layer_north_south M5
set pin_layer_west_east M4
set pin_plan ""

# placement regions, one entry for each macro pair
set lane_cells {}
set channel_cells {}
for {set k 0} {$k < 4} {incr k} {
  lappend lane_cells [list u_adder.u_lane[expr {2 * $k}].* u_adder.u_lane[expr {2 * $k + 1}].* "u_adder.lane_pair\[$k\].*"]
  lappend channel_cells [list "u_bank?.channel\[$k\].*" "u_bank?.write_data\[$k\]*" \
    "u_bank?.macro_address\[$k\]*" "u_bank?.write_enable\[$k\]*" "u_bank?.chip_enable\[$k\]*"]
}
set lane_density 0.6
set lane_gap 2.16
set skid_cells {u_ingress.entries*}
set skid_density 0.6
# with a density above 0, each broadcast half is held in a band at the east end of its strip (floorplan.tcl)
set bcast_density 0

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 4.256 -pitch 21.6 -offset 4.528}
set m8_strap {-width 1.6 -spacing 3.2 -pitch 21.6 -offset 6.0}
set m9_strap {-width 1.6 -spacing 3.2 -pitch 21.6 -offset 4.0}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# placement
set signal_layers M2-M7
set place_density 0.62
set place_seed 1

# scan
set scan_chains 16
set scan_chain_file $build_dir/place/psb_scan_chains.txt

# spare cells, one cluster under each macro pair in both strips, one in each lane channel and one at the controller
set spare_cells {INVx2 INVx2 INVx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx4 DFFHQNx1 DFFHQNx1 ICGx1}
set spare_tie TIELOx1

# a derivative's settings, named by the configuration, override the ones above
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "psb"}]
if {$config ne "psb"} {
  source flow/psb/$config.tcl
}
