yosys -import
source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD)
set rtl_files $::env(RTL_FILES)

# LIBRARIES
set map_libs {}
foreach path $libs(slow) {
    foreach tag $synth_map_flavours {
        if {[string match *_${tag}VT_* $path]} { lappend map_libs $path }
    }
}
foreach path $map_libs { read_liberty -lib $path }
foreach path $macro_libs { read_liberty -lib $path }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# READ
# The RTL's own CONTEXTS stands unless make is given another for a trial.
set parameters {}
if {[info exists ::env(CONTEXTS)] && $::env(CONTEXTS) ne ""} { lappend parameters -G CONTEXTS=$::env(CONTEXTS) }
read_slang -D SYNTHESIS --top $design {*}$parameters --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# ARRAYS
# Arrays are mapped to flops one word at a time before the generic pass.
# Its memory passes would pack neighbouring words into one wide word with new
# bit names, and the register names must stay those of the RTL for equivalence.
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map
opt_clean

# GENERIC
# Registers of the RTL with the same inputs and enable would be merged
# here, and the rtl check of route-15 found no partner for 24 of them
# (u_descriptor.cookie merged into command_stage_cookie, for one), so every
# flop is kept through the pass. Flops that drive nothing still go.
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$dffsr} {t:$aldff}
synth -top $design -flatten -noabc -extra-map +/choices/sklansky.v -run :check
setattr -unset keep t:*DFF*
opt_clean

# CLOCK GATES
if {$clock_gate_min_flops > 0} {
    clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
}

# Flops take the names of the register bits they drive, for equivalence.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set abc_libs {}
foreach path $map_libs { lappend abc_libs -liberty $path }
abc -D $synth_delay_target_ps {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# REPORTS
set stat_libs {}
foreach path [concat $map_libs $macro_libs] { lappend stat_libs -liberty $path }
tee -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
