# Synthesis of one shell unit
yosys -import

# Read the unit alone with its default parameters
set defines {}
if {$::env(VARIANT) eq "16qam"} {
    set defines {-D DEMOD_16QAM}
}
read_slang --top $::env(UNIT) {*}$defines -v $::env(ECP5_CELLS) {*}$::env(UNIT_SOURCES)

# Map to the ECP5 fabric
synth_ecp5 -top $::env(UNIT) -nowidelut
yosys rename -top shell_$::env(UNIT)
select shell_$::env(UNIT)
write_json -selected $::env(UNIT_NETLIST)
