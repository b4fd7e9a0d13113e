# Tool commands of the Jerez-OGF flow

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# synthesis: gatesyn, with the project's script
SYNTH = gatesyn tools/synth.tcl

# layout stages: laypnr runs the flow's OpenROAD scripts
PNR = laypnr -threads $(THREADS) -no_splash -exit

# pictures: OpenROAD's own viewer, off screen
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# equivalence of a layout netlist and the RTL: eqcheck, by its own make file
EQUIV = $(MAKE) --no-print-directory -f tools/eqcheck.mk

# scan shift and reset simulations: poppy, by their own make files
SCAN_SIM = $(MAKE) --no-print-directory -f tools/scan.mk
RESET_SIM = $(MAKE) --no-print-directory -f tools/reset.mk

# workload activity of a layout netlist: poppy, by its own make file
ACTIVITY = $(MAKE) --no-print-directory -f tools/activity.mk

# register load rates of the RTL on the workload: poppy, by its own make file
LOAD_RATES = $(MAKE) --no-print-directory -f tools/load_rates.mk

# static IR drop: OpenROAD's own solver, the one that sign-off runs, since
# laypnr's solver reads about a fifth more drop on the same grid and power
IR_SOLVER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# sign-off
SIGNOFF = signoff

# clock tree: the tree builder's own bound on skew, which it otherwise
# spends on timing
export CTS_ARGS = -max_skew 30
