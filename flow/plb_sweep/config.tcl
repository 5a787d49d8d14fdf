set top plb_sweep
set corners {SS}                       ;# timing corners of the stages up to placement
set unconstrained_waived {}

# SYNTHESIS
set vt_list {LVT RVT SLVT}             ;# the first gives the flops and clock buffers
set macros {fakeram_256x64}
set blackboxes {}
set blackbox_parameters {}
set clock_period_ps 937.5
set abc_script abc_speed.script
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
# Synthesis maps to plain flops, which become scan flops at the floorplan.
# The later stages may size those.
set sizing_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}

# FLOORPLAN
set utilization 0.56
set aspect_ratio 1.4                   ;# height over width
# The core that the netlist at RTL freeze (13516e1) gave at that utilization
# and aspect ratio. Later netlists keep it, since the outline is frozen.
set frozen_core {85.32 119.34}         ;# width and height, um
set core_margin 1.08
set port_band 10.0                     ;# boundary registers and loader, along the spine edge
set macro_halo 2.0
set pin_keepout 3.0                    ;# strip in front of each macro's pin edge
set pin_keepout_density 50

# PINS
set pin_layer M4
set pin_end_margin 2.0

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set scan_band 5.4                      ;# height of a band of the chains' serpentine walk
set scan_out_gated 0

# CLOCK TREE AND REPAIR
set clock_wire_layer M5
set cts_buffer BUFx12_ASAP7_75t_L
set setup_margin 10                    ;# ps
set hold_margin 10                     ;# ps, for the 5% OCV and the flat-timing spread
