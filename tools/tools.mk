# ============================================================================
# tools.mk : tool commands of the flow
# ============================================================================

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(SYNTH) OUT FILE_LIST SDC THREADS TOP

SYNTH          = gatesyn tools/synth.tcl
UNIT_COUNTS    = gatesyn tools/unit_counts.tcl
SYNTH_VERSION  = $(shell gatesyn --version)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(PNR) -log LOG SCRIPT

PNR            = laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION    = $(shell laypnr --version)

# Timer settings of the sessions that write the timing views
VIEW_HOOKS     = tools/view_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(SIM_BUILD) OBJ TOP FILES..   then   OBJ/TOP +PLUSARGS

SIM_BUILD      = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal \
                 -j $(THREADS) -o $(SIM_PROGRAM) --Mdir
SIM_PROGRAM    = bench
SIM_VERSION    = $(shell poppy --version)

# $(GATE_SIM) FILE_LIST   netlist from X without timing, exit 1 on $error
GATE_SIM       = poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads 4 -f

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(EQUIV) NETLIST HINTS WORK FILE_LIST THREADS SECONDS TOP

EQUIV          = tools/equivalence.sh
EQUIV_VERSION  = $(shell eqcheck --version)
