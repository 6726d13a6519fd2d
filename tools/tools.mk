# Tool commands and options, included by the Makefile

THREADS := 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export FLOW_HOME PLATFORM_DIR

# slow-corner Liberty, LVT first, macros last
KIT_VTS := LVT RVT SLVT
KIT_LIB_GROUPS := SEQ INVBUF SIMPLE AO OA
SLOW_LIBS := $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_LIB_GROUPS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)

# synthesis (gatesyn)
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_NETLIST_HOOK := tools/gate_test_pins.tcl
SYNTH_NETLIST_HOOK_CMD = $(TCLSH) $(SYNTH_NETLIST_HOOK)

# reference for equivalence, the RTL as word-level cells
REFERENCE_CMD = $(SYNTH) ref --threads $(THREADS) --top $(TOP) $(addprefix -G ,$(TOP_PARAMETERS)) \
	$(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS))

# place and route (laypnr), run as $(PNR) SCRIPT.tcl
PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
export LAYOUT_HOOKS

# equivalence (eqcheck), with the job written from tools/eqcheck.yaml
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_WALL_SECONDS := 3600
comma := ,
EQUIV_LIBERTY := $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIBS) $(MACRO_LIBS)))
EQUIV_NETLIST_HOOK := tools/eqcheck_netlist.tcl
EQUIV_NETLIST_HOOK_CMD = $(TCLSH) $(EQUIV_NETLIST_HOOK) scan_out

# simulation (poppy, and Verilator as sign-off runs the testbench)
SIM := poppy
SIM_RUN = $(SIM) sim --threads $(THREADS)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
VERILATOR := verilator
VERILATOR_BUILD = $(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal

# sign-off
SIGNOFF := signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS)

# interpreter for the project's own Tcl scripts
TCLSH := tclsh
