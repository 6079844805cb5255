# Tools that run the flow's steps; the Makefile includes this file

SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad

# synthesis script: FILE_LIST SDC OUT_DIR THREADS SDC_HELPER_DIR
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# the constraints source the sign-off command's helper for port budgets
SDC_HELPER_DIR ?= /opt/signoff

# one layout step: a Tcl script of OpenROAD commands, run to its end with a log
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(NUM_THREADS)
PNR_LOG = -log

# procs for the layout steps that the router does with commands of its own
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# and those of the ECO stage alone, so that the release's stages do not depend on them
export ECO_HOOKS ?= tools/eco_hooks.tcl

# pictures need the GUI build of OpenROAD, which draws off screen
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# GDS merge of the final DEF with the kit's cell layouts: SCRIPT -rd NAME=VALUE ...
STREAM ?= klayout
STREAM_RUN = $(STREAM) -zz -r

# four-state simulation of the unit and own testbenches: SIM_RUN FILES --top TOP --seed N
# The thread count is pinned, so that runs side by side share the cores as planned.
SIM ?= poppy
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# gate-level runs of the simulator take the kit's cell models without their timing checks
SIM_NETLIST_OPTIONS = -nospecify

# static timing of the hand-off views, which channel integration reads with OpenSTA
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS)
