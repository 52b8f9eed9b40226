# Flow settings

# Device
DEVICE_OPTIONS = --85k --package CABGA554 --speed 8

# Pins and placement regions
LPF = constraints/demod.lpf
REGIONS = constraints/regions.py

# Place and route
PNR_OPTIONS = --placer static --threads 1
# Stop a run after two hours, because the static placer never ends when the
# core regions are too dense to legalise (record of the release 1.3
# closure). A 16QAM seed that converges takes about an hour beside seven
# others. The stage then fails with exit status 124.
PNR_TIMEOUT = 7200
PNR_SEED = 1
RELEASE_SEEDS = 2 3 4

# Crossing check
# The list holds every crossing and its bound. Entries with the bound
# "pair" take it from here: the CK cells on hram_clk90 load data launched
# on the falling edge of hram_clk 5.6 ns earlier (Clock domain crossings,
# section HyperRAM).
CROSSING_LIST = doc/crossings.rst
CROSSING_BOUNDS = hram_clk:hram_clk90=5.6
