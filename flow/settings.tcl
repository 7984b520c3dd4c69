# Layout settings

# Kit
# The cells are timed with the flow platform's Liberty, which the sign-off
# command reads, and the SRAM with the kit's, which it reads as well.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Take the technology LEF of the flow's platform, whose via rule names the
# sign-off tools read as well.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set liberty_files(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty_files(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set site_name CoreSite

# Design and folders
set top_name lichinga_sjm
set pnr_dir $::env(PNR_DIR)
set thread_count 4

# Cells that repairs may not add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
# The core is the area of the cells, with every flop counted as its scan
# twin, plus the eight SRAMs, over the starting utilization, and the die
# adds the margins at the aspect below. At RTL freeze the netlist held
# 1,004,740 um2 of cells with scan flops and 395,908 um2 of SRAMs, which
# gave a core of 3,044,888 um2 at 46% and, snapped to sites and rows, the
# die fixed below.
set start_utilization 46.0
set die_aspect 1.3
set core_margin 20.0

# Outlines
# The standard outline is release 2.0's, fixed at RTL freeze as above. The
# compact outline is a derivative die of 2,959 sites by 489 rows for the
# next die of the product family. Only the die differs: the regions, pins,
# grid, SRAM places, read-register regions, spare grid and keep-outs are
# derived from it below and in the stages. SJM_OUTLINE names the outline.
set outline_dies {
  standard {1565.76 2037.42}
  compact  {1420.32 1848.42}
}
set outline standard
if {[info exists ::env(SJM_OUTLINE)] && $::env(SJM_OUTLINE) ne ""} {
  set outline $::env(SJM_OUTLINE)
}
if {![dict exists $outline_dies $outline]} {
  error "SJM_OUTLINE must be one of [join [dict keys $outline_dies] {, }], not $outline"
}
set die_size [dict get $outline_dies $outline]

# The compact die starts at 57.0% at the floorplan, by the same count, and at
# 59.4% with its 228 spare groups, which the placement adds.
if {$outline eq "compact"} {
  set start_utilization 57.0
}

# SRAM field
set sram_channel 80.0
set sram_back_gap 20.0
set sram_column_gap 20.0
set sram_row_halo 4.0
set channel_mouth_keepout 40.0
# In the standard outline a channel mouth's keep-out spans the channel and
# covers the outer three A_DOUT pins of each bank, whose read registers then
# stand 23 to 34 um away. In the compact outline it leaves the read-register
# rows along both banks free, so every read register stands at its pin.
set keepout_clears_read_rows [expr {$outline eq "compact"}]

# SRAM read registers
# The 32 read registers of each bank are fenced into the three free rows
# nearest its A_DOUT pins and placed within 20 um of their pins, or of the
# nearest free place where a keep-out covers the pin. Two rows were 72%
# full, and registers near a channel mouth then stood up to 140 um away.
set read_register_rows 3
set read_register_reach 20.0

# Unit regions above and beside the SRAM field
set lane_count 16
set lane_band_gap 40.0
# The north strip's height was sized to the control logic of release 1.0
# (area over the fill target, 143.64 um) and is now held, so that the lane
# band and every side pin stay where release 1.0 put them.
set north_strip_height 143.64
set phase_unit_width 180.0
set region_fill_limit 0.70
# The first match names the region. The SRAM wrappers join none, so that
# their read registers stay at the macros' pins. A lane is found by its
# phase, an ingress register by its sample bit, 12 bits a phase.
set region_patterns {
  sram_wrapper {\.gen_bank\[\d+\]\.u_(?:capture|spectrum)_bank\.}
  lane         {^gen_lane\[(\d+)\]\.u_fit_lane\.}
  ingress      {^u_ingress\.(?:stage[123]|sample_out)\[(\d+)\]}
  phase        {^u_phase\.}
  control      {^(?:u_control|u_cfg_bridge)\.}
  spectrum     {^u_spectrum\.}
  capture      {^u_capture\.}
}

# Routing tracks on Metal1 to Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set side_pin_layer Metal3
set north_pin_layer Metal4
set north_pin_pitch 4.8
set skew_pin_pitch 4.2

# Power grid
set rail_width 0.44
set core_strap_tm1 {width 4.0 pitch 75.6 offset 10.0}
set sram_strap_m5 {width 2.0 pitch 15.0 offset 5.0}

# Scan
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_clocks {clk 15 cfg_clk 1}
set scan_strip_rows 4
set scan_chain_file $pnr_dir/scan_chains.txt

# Placement
set port_register_ports {sample_in* sample_out* skew_* alarm}
set port_register_inset 6.0
set place_density 0.68
set signal_layers Metal2-Metal5
set port_buffer_cell sg13g2_buf_4
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Spare cells
# One group stands at every point of a grid over the standard-cell area, so
# that a change after tape-out can be made in the metal layers alone. The
# pitch is 209 sites by 26 rows (100.32 x 98.28 um), and the grid is centred
# on the core.
set spare_pitch_sites 209
set spare_pitch_rows 26
set spare_cells {
  flop  sg13g2_sdfrbpq_1     1
  cgate sg13g2_slgcp_1       1
  nand2 sg13g2_nand2_1       2
  nor2  sg13g2_nor2_1        2
  aoi21 sg13g2_a21oi_1       1
  mux2  sg13g2_mux2_1        2
  inv   sg13g2_inv_2         1
  buf   sg13g2_buf_4         1
  dly   sg13g2_dlygate4sd3_1 1
  xor2  sg13g2_xor2_1        1
  tielo sg13g2_tielo         4
  tiehi sg13g2_tiehi         1
}
# Cells of a group from west to east, lower row first
set spare_rows {
  {tiehi_0 flop_0 tielo_0 cgate_0 nand2_0 nand2_1}
  {nor2_0 nor2_1 tielo_1 aoi21_0 mux2_0 tielo_2 inv_0 buf_0 mux2_1 tielo_3 dly_0 xor2_0}
}
# Every input is tied low except these, and a tie cell drives at most the
# kit's fanout limit of 8.
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
# A group whose point lies on an SRAM, its halo or a blockage moves to the
# nearest free place within half a pitch, in steps of this many sites; one
# that meets a fixed cell then moves along its rows by up to this many um.
set spare_move_step 8
set spare_shift_limit 40.0
# Spare cells and tie nets are named spare_cCC_rRR_KIND_N and spare_cCC_rRR_lo_N
# or _hi_N by grid column and row, which later scripts match.
set spare_name_pattern {^spare_c\d+_r\d+_}

# Clock tree
# Sinks are clustered by eight, the fanout limit of the kit's Liberty, over
# up to 120 um. With 60 um and sg13g2_buf_2 allowed, the tree of clk took
# 2,984 buffers in 14 levels, 2,319 of them leaves that drove 4.1 sinks on
# average. Repeaters are spaced 800 um apart on the trunk.
# Every leaf is an sg13g2_buf_4. Left to size the leaves by their loads, the
# builder mixed sg13g2_buf_4 and sg13g2_buf_8 leaves of eight sinks in one
# gated branch, whose own delays lie 0.066 ns apart, and that spread the
# registers of the spectrum engine's branch over 0.054 ns (release 1.3) to
# 0.089 ns. With one leaf cell the branch spread 0.031 ns. The skew bound stays
# at 0.15 ns: a bound of 0.05 ns balanced the whole tree of clk better (0.108
# against 0.156 ns), but left the builder no skew to spend on the fit lanes'
# paths, and the worst setup slack fell from +0.62 to +0.45 ns.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffer_distance 800
set cts_max_skew 0.15
set cts_leaf_buffer sg13g2_buf_4
set clock_gate_cell sg13g2_slgcp_1

# SRAM clocks advanced as useful skew
# At 6.25 ns an SRAM's access leaves little of the cycle to the wire and setup
# of its read registers. After the tree is built, the leaf buffer that drives
# each SRAM's clock pin is fed from the net this many levels nearer the root,
# so that the SRAM sees the edge earlier while its own leaf keeps the slew at
# the pin. Two levels advance the edge by about 0.2 to 0.3 ns at the slow
# corner: the read paths gain that much, the write paths' hold at the fast
# corner too, and the write paths' setup, with over 1 ns in hand, pays it. The
# read registers keep their own leaves. 0 turns the advance off.
set sram_clock_advance_levels 2
set sram_master_pattern RM_IHPSG13_1P_*

# Gated branches built again alone, after the whole tree, within their own
# skew bound. The spectrum engine's branch must spread no more than 0.05 ns
# after routing. Within the whole tree's bound it spread 0.050 ns at the tree
# stage on the compact outline, and 0.071 ns once each of its levels had been
# given one cell. Built alone within 0.02 ns it spreads 0.011 ns there. Routing
# added up to 0.013 ns to the branch's spread at the tree stage (0.016 to
# 0.030 ns on the standard outline), so a branch within 0.03 ns keeps its tree.
set cts_rebuilt_gates {u_spectrum.u_engine_clock_gate.u_cell}
set cts_branch_rebuild_spread 0.03
set cts_branch_max_skew 0.02

# Port register columns
# Each column of port registers gets a branch of its own, from a buffer at
# its middle, the given distance inside the column.
set port_columns {west sample_in* east sample_out*}
set port_column_buffer sg13g2_buf_16
set port_column_inset 20.0

# Timing repair
# Hold into the SRAM inputs needs 0.1 ns of margin at the fast corner.
set setup_margin 0.05
set hold_margin 0.1
set hold_buffer_percent 40

# Routing
set clock_layers Metal2-Metal5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# Electrical repair margins
# Extraction at sign-off reads some loads 5% above the estimates of the global routes.
set slew_margin 10
set cap_margin 10

# ECO
# A check misses when its slack on the extracted wires lies below these
# margins in either mode. The stage extracts and times as sign-off does, so
# its margins only guard against what its own repair and reroute change.
# Hold is repaired at the clock tree and on the global routes, with the
# margin of the timing repair above, and the stage takes the residue.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in the environment override both.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
foreach {variable name} {eco_setup_margin ECO_SETUP_MARGIN eco_hold_margin ECO_HOLD_MARGIN} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)]} {
      error "$name must be a time in ns, not $::env($name)"
    }
    set $variable $::env($name)
  }
}

# A metal-only change keeps every cell where it is, fill included, so the
# stage then reports its misses and stops instead of repairing them, and
# mends antennas with layer jumpers alone. ECO_METAL_ONLY=1 turns it on.
set eco_metal_only 0
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) ne ""} {
  if {$::env(ECO_METAL_ONLY) ni {0 1}} {
    error "ECO_METAL_ONLY must be 0 or 1, not $::env(ECO_METAL_ONLY)"
  }
  set eco_metal_only $::env(ECO_METAL_ONLY)
}
