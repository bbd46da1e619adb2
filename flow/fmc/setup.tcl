# FMC block settings, shared by Yosys and OpenROAD

set design fmc
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FMC_BUILD)] ? $::env(FMC_BUILD) : "build/fmc"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Libraries
# LVT comes first, so flops, ties and port buffers are LVT. RVT and SLVT are open to mapping and
# repair, and the placement record counts SLVT against the specification's cap.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Cells barred from mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin. The *xp* and *x1p* cells are barred as the platform
# bars them, to ease congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Synthesis
set clock_period 943.4

# Floorplan
# The outline was frozen with the RTL. It is derived in the plan (Floorplan, Outline): 52%
# utilization of the scan netlist's cells and the macros, 1.4 to 1, on whole sites and rows.
set core_width 207.090
set core_height 289.980
set core_margin 2.16
set target_utilization 0.52
set macro_halo 1.0
set west_strip 20
set lookup_channel 35
set lookup_channel_density 0.55
set east_strip 20
set middle_corridor 18

# Routing
# Signals stay below the M8 and M9 supply mesh. M1 is left to cell pins and rails.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.58
# Each cell keeps one free site on either side, at global and detailed placement and at every
# later legalization. Without it, the detailed router's first pass ended with 30,770 violations,
# most of them M2 end-of-line keep-outs and rechecks, which sit at the cells' M1 pins; a free
# site between neighbours gives their pin access more room.
set cell_padding 1

# Detailed routing
# Twelve threads leave three cores and about 15 GB of the machine to the rest.
set droute_threads 12
