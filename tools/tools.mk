# Tool commands and their options

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# Stock flow
export OPENROAD_EXE = $(LAYPNR)
export NUM_CORES = $(THREADS)

# Kit libraries at SS, with the macros last because the first library sets the units
# Release 1.0 and 1.1 take LVT and RVT cells; the 938 MHz grade adds SLVT.
SS_FLAVORS ?= LVT RVT
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
SS_LIBS = $(foreach flavor,$(SS_FLAVORS),$(foreach family,$(CELL_FAMILIES),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(flavor)_SS_nldm_*.lib*))) \
          $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_32x46.lib

# Synthesis: output folder, technology folder, COLLECTORS, threads, sources
SYNTHESIZE = $(GATESYN) tools/synthesis.tcl
COUNT_CELLS = python3 tools/count_cells.py

# Equivalence reference: top, COLLECTORS, output folder, sources
reference = $(GATESYN) ref $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out --threads $(THREADS) \
                --top $(1) -G COLLECTORS=$(2) --findings $(3)/findings.txt -o $(3)/reference.v $(4)

# Take the scan outputs off a netlist copy, in its header and declaration
NETLIST_WITHOUT_SCAN = sed -e '1,/);/{s/ scan_out,//;s/, scan_out)/)/;s/(scan_out, /(/}' \
                           -e 's/^\(\s*\)output\(.*\) scan_out;/\1wire\2 scan_out;/'

# Fill the job template: top, whether an x of the reference may take any value
empty :=
comma_space := ,$(empty) $(empty)
equivalence_job = sed -e 's|@TOP@|$(1)|' -e "s|@GOLDEN_X@|$(2)|" -e 's|@THREADS@|$(THREADS)|' \
                      -e "s|@LIBERTY@|$(subst $(empty) ,$(comma_space),$(foreach lib,$(SS_LIBS),'$(lib)'))|" tools/equivalence.yaml

# An x, undriven net or case pragma in the reference needs golden_x dont_care
GOLDEN_X_OF = grep -qE '^(x|undriven|full_case|parallel_case) '
EQUIVALENCE = $(EQCHECK) --config

# Timing of a netlist without layout
TIMER = $(LAYPNR) -exit -no_init

# Scan shift simulation: the script appends the file list
SCAN_SIMULATOR = $(POPPY) sim --top scan_shift_tb -nospecify --timescale 1ns/1ps -f

# Four-state reset simulation: the script appends the file list
RESET_XCHECK_SIMULATE = $(POPPY) sim --threads $(THREADS) --top reset_xcheck_tb -nospecify -f

# Bench runs outside sign-off: the script appends the file list and the plusargs
BENCH_SIMULATE = $(POPPY) sim --threads $(THREADS) --top heathfield_tb -nospecify --timescale 1ns/1ps -f

# Second bench top after the file list, for a module of defparams: module
bench_top = --top $(1)

# Netlist of a layout database without its tap cells: database, netlist, work folder
write_layout_netlist = echo 'write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $(2)' > $(3)/write_netlist.tcl && \
                       $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) -db $(1) $(3)/write_netlist.tcl

# Fill the placed netlist's job template: top, whether an x of the reference may take any value
equivalence_placed_job = sed -e 's|@TOP@|$(1)|' -e "s|@GOLDEN_X@|$(2)|" -e 's|@THREADS@|$(THREADS)|' \
                             -e "s|@LIBERTY@|$(subst $(empty) ,$(comma_space),$(foreach lib,$(SS_LIBS),'$(lib)'))|" \
                             tools/equivalence_placed.yaml

# First output or macro pin that an equivalence report shows to differ: report
equivalence_first_difference = python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['comparison']['differences'][0]['golden'])" $(1)

# Hand-off views of a layout database: the script reads its settings from the environment
VIEW_WRITER = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
