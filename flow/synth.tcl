# Synthesis of one image
yosys -import

# Read the design
set defines {}
if {$::env(VARIANT) eq "16qam"} {
    set defines {-D DEMOD_16QAM}
}
read_slang --top demod_top --best-effort-hierarchy {*}$defines -v $::env(ECP5_CELLS) {*}$::env(RTL_SOURCES)
hierarchy -top demod_top

# Keep the shell units as modules of their own
set shell_units [split $::env(SHELL_UNITS)]
foreach unit $shell_units {
    setattr -mod -set keep_hierarchy 1 $unit\$*
}

# Map to the ECP5 fabric
synth_ecp5 -top demod_top -nowidelut

# Put in the shell units synthesized alone
# Synthesis in context gives a unit a slightly different netlist whenever the
# core changes, because pass order follows the names made before it. Each
# unit is therefore synthesized in a process of its own from the shell
# sources, and its in-context copy is replaced.
foreach unit $shell_units {
    delete $unit\$*
    read_json $::env(UNIT_DIR)/$unit.json
    chtype -set shell_$unit t:$unit\$*
}
hierarchy -top demod_top -check
write_json $::env(NETLIST)

# Report the cell counts
tee -o $::env(STATISTICS) stat

# Write a flat copy for the checks that trace names across units
flatten
write_json $::env(FLAT_NETLIST)
