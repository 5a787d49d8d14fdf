set top plb_top
set corners {SS}                       ;# timing corners of the stages up to placement
# The two resets are asynchronous inputs, bounded by set_max_delay alone.
# The partitions' scan inputs and the scan input of each top chain's first
# flop are reached only from the scan_in ports, whose paths the func and
# mbist constraints declare false; shift mode times them. Every other SI pin
# is driven by the flop before it in its chain, so it is never unconstrained.
set unconstrained_waived {rst_n cfg_rst_n u_sweep*/scan_in* */SI}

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
set keep_registers {part_rst_n part_bist_start}
# The BIST's paths into the SRAMs are timed and repaired with the functional
# ones. No path from mbist_en itself is timed: the specification lets the
# mode ports change only while both resets are asserted (Tavira-PLB
# specification, Resets), and each sign-off mode holds mbist_en constant.
# Test mode stays held at 0: freed, it made the scan outputs functional
# paths (top-5a's placement missed by 94 ps on them), which no sign-off mode
# times at the clock's period.
set flow_free_ports {mbist_en}

# FLOORPLAN
# The spine is sized for 63% of its own cells and SRAMs at the start, which
# makes it about 108 um wide. At 68% (100 um) the free rows between its SRAMs
# could not hold the logic at the placement density, and the merger spilled
# into the gaps between the partitions.
set utilization 0.63
set core_margin 1.08
set column_gap 8.1                     ;# between the two partitions of a column
set macro_halo 2.0                     ;# also the channel between partition and spine
set south_band 8.0                     ;# binning registers under the staging buffer
set crossbar_height 10.0               ;# between the sorted store's two rows
set north_band 8.0                     ;# merger, under the list pins
set pin_keepout 3.0
set pin_keepout_density 50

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
set setup_margin 10                    ;# ps
set hold_margin 10                     ;# ps, for the 5% OCV and the flat-timing spread
# The merger's next-beat and output gates take list_ready late, and their
# clock arrives about 290 ps ahead of the registers' (top-5b).
set skew_clock_gates 1
# Scan inputs that hold repair leaves (top-5c: u_merge.skid_eop_reg/SI at
# -101 ps after global route) get buffers of their own.
set repair_scan_hold 1
# cfg_clk's registers get clk's mean latency, since shift mode times the two
# clocks together from one tester clock.
set balanced_clocks {cfg_clk}

# DETAILED ROUTE
# The first pass stops after a few iterations (top-4's five took 2 h 10 min,
# and left 25,202, 6,677, 5,393, 1,628 and 1,359 markers), so that two
# sign-off runs follow in the same session. The markers left are counted and
# listed, not mended.
set route_end_iter 2
