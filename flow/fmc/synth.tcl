# FMC synthesis, flat, mapped at SS

yosys -import
source flow/fmc/setup.tcl
source flow/lib/platform.tcl

set netlist $build/synth.v
set reports $build/reports
file mkdir $build/lib $reports

# Liberty
# ABC gets the SS views uncompressed, from the build folder.
set mapping_libraries {}
foreach file [liberty_files SS $vt_names] {
    set target $build/lib/[file tail [regsub {\.gz$} $file {}]]
    set input [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $input
    }
    set output [open $target wb]
    fcopy $input $output
    close $input
    close $output
    lappend mapping_libraries $target
}
set flop_library [lsearch -inline -glob $mapping_libraries *SEQ_LVT_SS*]

foreach file $mapping_libraries {
    read_liberty -lib -overwrite $file
}
foreach file [macro_liberty_files] {
    read_liberty -lib $file
}

set dont_use_options {}
foreach pattern $dont_use {
    lappend dont_use_options -dont_use $pattern
}
set liberty_options {}
foreach file $mapping_libraries {
    lappend liberty_options -liberty $file
}

# Elaboration
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(FMC_RTL)
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten -noabc
opt_clean -purge

# Register names
# Each flop takes the name of the register bit that it drives, so equivalence can pair them.
splitnets
yosys rename -wire t:\$_*DFF*

# Flops
dfflibmap -liberty $flop_library {*}$dont_use_options
opt

# Logic
setundef -zero
abc -D $clock_period {*}$liberty_options {*}$dont_use_options
opt_clean -purge

# Ties and port buffers
# The ports stay buses, so that the testbench binds to the netlist as it does to the RTL.
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped
foreach file [macro_liberty_files] {
    lappend liberty_options -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$liberty_options
write_verilog -noattr -noexpr -nohex -nodec $netlist
