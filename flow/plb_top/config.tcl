set top plb_top
set corners {SS}                       ;# timing corners of the stages up to placement
# The two resets are asynchronous inputs, bounded by set_max_delay alone.
set unconstrained_waived {rst_n cfg_rst_n}

# SYNTHESIS
set vt_list {LVT RVT SLVT}             ;# the first gives the flops and clock buffers
set macros {fakeram_256x64 fakeram7_256x256 fakeregfile_128x64}
set blackboxes {plb_sweep}             ;# hardened, from its own run's views
set blackbox_parameters {LANES}
set clock_period_ps 937.5
set abc_script abc_speed.script
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
# Synthesis maps to plain flops, which become scan flops at the floorplan.
# The later stages may size those.
set sizing_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}
# The reset and the BIST start reach each partition from a flop of its own
# at the partition's edge, as the RTL writes them.
set keep_registers {part_rst_n part_bist_start part_start part_radius_sq}
# The BIST's paths into the SRAMs are timed and repaired with the functional
# ones. No path from mbist_en itself is timed: the specification lets the
# mode ports change only while both resets are asserted (Tavira-PLB
# specification, Resets), and each sign-off mode holds mbist_en constant.
# Test mode stays held at 0: freed, it made the scan outputs functional
# paths (top-5a's placement missed by 94 ps on them), which no sign-off mode
# times at the clock's period.
set flow_free_ports {mbist_en}
# The scan inputs' paths are timed in the stages with the functional input
# delays, so that hold repair sees them (top-5d missed shift hold by 133 ps
# at scan_in[13]).
set flow_timed_scan_inputs 1

# FLOORPLAN
# The spine is as wide as a bank row and two port bands. Its units are sized
# from their cells at the floorplan, which already hold the scan flops, times
# the growth that the tree and the repairs gave on top-5 (7,100 um2 placed
# against 5,600 um2 at the floorplan).
set core_margin 1.08
set column_gap 8.1                     ;# between the two partitions of a column
set macro_halo 2.0                     ;# also the channel between partition and spine
set port_band 12.0                     ;# along each partition edge, no SRAM in it
set pair_channel 20.0                  ;# between the pin edges of two facing banks
set south_band 8.0                     ;# binning registers under the staging buffer
set crossbar_min 12.0
set pin_keepout 3.0
set pin_keepout_density 50
set unit_prefixes {merge {u_merge*} store {u_store* u_bank*} sort {u_sort* u_stage* u_cell*}}
set unit_growth 1.3
set region_density 0.60
set unit_regions {}

# PINS
set pin_layer M5
set pin_end_margin 2.0

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
set scan_band 5.4                      ;# height of a band of the chains' serpentine walk
set scan_out_gated 1                   ;# as the RTL gates the partitions' chains
set legalize_displacement {1000 250}   ;# um, no bound on this die: a cell may leave any macro

# CLOCK TREE AND REPAIR
set clock_wire_layer M5
set cts_buffer BUFx12_ASAP7_75t_L
set cts_leaf_buffer BUFx6f_ASAP7_75t_L    ;# the registers' leaves
set sram_clock_guard 10.0             ;# ps before the registers' latest arrival
set sram_clock_cells {leaf {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} up {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}}
set gate_cluster_size 15               ;# registers a clock gate drives: the builder's leaf size
set gate_clustering_size 20            ;# clock gates on one leaf of the gates' tree
set gate_clustering_diameter 50.0      ;# um, the diameter of such a leaf
set gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_leaf_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# A gated register's clock slew at SS on the placement estimate. Top-12r's
# 60 ps here read 55.45 ps at TT on its final database, against sign-off's
# 60 ps at TT, so the limit keeps 10 ps more.
set gate_slew_limit 50.0               ;# ps
set gate_leaf_splits 3                 ;# rounds of leaf splits for gates over gate_slew_limit
set split_span 120.0                  ;# um, the tree nets of buffers that get a second driver
set gate_delay_cell BUFx2_ASAP7_75t_L
set gate_delay_threshold 10.0           ;# ps before the free registers' mean
set setup_margin 10                    ;# ps
# At a clock gap of zero a scan hop meets hold by about 3 ps at FF without
# a buffer (top-10, runs/hold-buffers.rst), and the hops are three in four
# of the top's hold paths. Top-10 repaired with a 10 ps margin here and
# 15 ps in the ECO rounds, and nearly every hop took a 48 ps buffer; trial
# top-11b, with 5 ps and its gated registers within 51 ps, still gave one
# to 1,777 hops after the tree. The margin is 2 ps: under a hop's own
# slack, and as large as the rounds' reroute moves 95% of the scan inputs
# (2.1 ps at FF, top-10). The ECO rounds read the extraction and repair what
# falls under it.
set hold_margin 2                      ;# ps
# Each partition's clock pin is fed by a trunk of its own, from the clk pin
# along the south band and up the port band beside the partition.
set tap_spacing 100.0                  ;# um between trunk buffers
set tap_south_offset 3.0               ;# um above the clk pin
set tap_band_offset 6.0                ;# um from the partition edge
set tap_delay_cell BUFx2_ASAP7_75t_L
set tap_tolerance 8.0                  ;# ps
# Scan inputs that hold repair leaves (top-5c: u_merge.skid_eop_reg/SI at
# -101 ps after global route) get buffers of their own.
set repair_scan_hold 1

# DETAILED ROUTE
# The detailed router starts only from a global route without overflow.
set route_after_clean_grt 1
