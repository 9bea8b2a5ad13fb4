yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set libs $::env(SYNTH_LIBS)
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# rtl
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
foreach module $::env(BLACKBOXES) {
    if {[llength [tee -q -s result.string select -list-mod $module]] == 0} {
        error "black box $module is not in the design"
    }
}

# inlined units
# Units kept apart keep a port tied to a constant as a tie cell that drives
# every load of the port. The units named here are flattened into their
# parents first, so that the constant is propagated.
if {[info exists ::env(INLINE_MODULES)] && [llength $::env(INLINE_MODULES)] > 0} {
    setattr -mod -set keep_hierarchy 1 *
    foreach pattern $::env(INLINE_MODULES) {
        if {[llength [tee -q -s result.string select -list-mod $pattern]] == 0} {
            error "unit $pattern to inline is not in the design"
        }
        setattr -mod -unset keep_hierarchy $pattern
    }
    flatten
    setattr -mod -unset keep_hierarchy *
    hierarchy -top $design
}

# generic synthesis, units kept apart
synth -top $design -run :coarse

# multipliers
# the generic array multiplier chains its row adders, which left the twiddle
# and reciprocal products 114 ps short at the slow corner, so those two units
# get Booth encoding with a carry-save tree before the rest of the coarse pass
yosys proc
opt_expr
opt_clean
opt
wreduce
peepopt
opt_clean
booth fft_cmul* recip_mult*

# memories
# Delay lines are mapped to flops before the coarse pass, which would merge
# their fixed-index reads into wide rows and name the flops after the rows
# (line_re[1][70] for line_re[6][22]), so that the RTL comparison could not
# pair them.
memory -nowiden

synth -top $design -run coarse:fine
synth -top $design -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops
# registers keep the names of the signals that they drive
# DFFHQx4 has no scan twin, so it is kept out and every flop maps to DFFHQN
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt

# logic at the slow corner
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD)"
close $handle
setundef -zero
abc -D $::env(CLOCK_PERIOD) -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}[concat {*}[lmap lib $libs {list -liberty $lib}]] {*}$dont_use -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)

# unit report
tee -o $out/synth_units.txt stat {*}[concat {*}[lmap lib [concat $libs $::env(MACRO_LIBS)] {list -liberty $lib}]]

# partition instances
# A partition is a hardened cell with its parameters built into its views,
# and the floorplan's netlist reader takes no override on an instance, so
# the overrides are taken off the black boxes here.
foreach module $::env(BLACKBOXES) {
    set text [tee -q -s result.string dump t:$module]
    foreach {-> name} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# netlist
flatten
opt_clean -purge
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $libs $::env(MACRO_LIBS)] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
