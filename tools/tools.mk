# Tools of the flow: synthesis (gatesyn), place and route (laypnr),
# simulation (poppy) and equivalence (eqcheck)

TOOL_THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Simulation
SIM_POPPY ?= $(SIM) sim --threads $(TOOL_THREADS)
SIM_VERILATE ?= $(SIM) verilate

# Synthesis
# $(call synthesize,TOP,RTL FILES,SDC,OUTPUT FOLDER,KIT SCRIPT)
# writes OUTPUT/TOP.v, OUTPUT/stages/ and the reports beside them
SYNTH_SCRIPT := tools/synth.tcl
SDC_HELPER_DIR ?= /opt/signoff
define synthesize
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_KIT=$(5) \
SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
$(SYNTH) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
grep -h "FLOW-040" $(4)/synth.log
endef

# Place and route
# $(call place_and_route,SCRIPT,LOG) with the stage's settings in the environment.
# Where GRADE_SESSION names a session script, the tool runs that script, and
# it runs SCRIPT (GRADE_STAGE) once it has set up the grade's own files.
PNR_FLAGS ?= -threads $(TOOL_THREADS) -no_splash -exit
define place_and_route
$(if $(GRADE_SESSION),GRADE_STAGE=$(1) )$(PNR) $(PNR_FLAGS) -log $(2) $(or $(GRADE_SESSION),$(1)) > /dev/null 2>&1 || { grep -h "^\[ERROR\|^Error" $(2) | tail -5; exit 1; }
endef

# Equivalence of a netlist to its RTL
# $(call prove_equal,TOP,RTL FILES,NETLIST,STAGES,FOLDER,KIT SCRIPT[,CLOCKS[,RENAME FILE]])
# Scan outputs come off both sides; scan_en and test_mode are held at 0.
# CLOCKS defaults to core_clk. RENAME lists spare flops that took registers
# of the RTL, as instance and register.
EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_WALL_S ?= 1800
define prove_equal
tclsh $(EQUIV_SCRIPT) -top $(1) -rtl "$(2)" -netlist $(3) -stages $(4) -folder $(5) -kit $(6) $(if $(7),-clocks "$(7)") $(if $(8),-rename $(8)) \
  -threads $(TOOL_THREADS) -wall $(EQUIV_WALL_S) -ref_tool "$(SYNTH)" -tool "$(EQUIV)"
endef

# Netlist simulation with the kit's cell models, delays and timing checks off
# $(call simulate_netlist,FILE LIST,TOP,PLUSARGS,LOG)
SIM_NETLIST_FLAGS ?= -nospecify --seed 1 --threads $(TOOL_THREADS)
define simulate_netlist
$(SIM) sim -f $(1) --top $(2) $(SIM_NETLIST_FLAGS) $(3) > $(4) 2>&1 || { grep -v warning $(4) | tail -8; exit 1; }
endef
