# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# SYNTHESIS
# $(1) top module, $(2) output folder, $(3) constraints, $(4) libraries,
# $(5) LEF files, $(6) RTL files
define run_synthesis
DESIGN=$(1) OUT_DIR=$(2) SDC_FILE=$(3) LIB_FILES="$(4)" LEF_FILES="$(5)" RTL_FILES="$(6)" \
  DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl > $(2)/logs/synth.log 2>&1 \
  || { tail -20 $(2)/logs/synth.log; exit 1; }
endef

# LAYOUT
# $(1) OpenROAD script, $(2) log file; the script reads its inputs from the
# environment.
define run_layout
$(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
endef

# CHECKS
# $(1) OpenROAD script of a check; its report goes to standard output.
define run_check
$(LAYPNR) -threads 1 -no_splash -exit $(1)
endef

# SIMULATION
# $(1) file list, $(2) testbench top, $(3) seed
define run_simulation
$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) --build-threads $(THREADS)
endef

# GATE-LEVEL SIMULATION
# $(1) source list, $(2) file of plusargs, $(3) testbench top, $(4) seed.
# The kit's cell models run without their timing, and its memories as
# their functional models.
define run_gate_simulation
$(POPPY) sim -f $(1) $$(cat $(2)) --top $(3) --seed $(4) -nospecify +define+FUNCTIONAL \
  --threads $(THREADS) --build-threads $(THREADS)
endef

# FOUR-STATE SIMULATION
# $(1) file list, $(2) testbench top, $(3) seed, $(4) more sources and
# plusargs. No start value is given, so registers start unknown. The kit's
# memories run as their functional models.
define run_xprop_simulation
$(POPPY) sim -f $(1) $(4) --top $(2) --seed $(3) +define+FUNCTIONAL \
  --threads $(THREADS) --build-threads $(THREADS)
endef

# EQUIVALENCE
# $(1) step: rtl (RTL against the synthesized netlist) or netlist (the
# synthesized netlist against a later one), $(2) level, $(3) folder of the
# check, $(4) synthesized netlist, $(5) later netlist. The level's
# libraries, RTL, clocks and tied pins come from LIBS_, RTL_, CLOCKS_ and
# TIE_ of the level. The exit status is the checker's: 0 equivalent, 1 not
# equivalent, any other no answer.
EQ_BUDGET_S ?= 600
define run_equivalence
LIB_FILES="$(LIBS_$(2))" RTL_FILES="$(RTL_$(2))" CLOCKS="$(CLOCKS_$(2))" TIE="$(TIE_$(2))" \
  HOLD="$(EQ_HOLD)" CUT="$(EQ_CUT)" DROP="$(EQ_DROP)" THREADS=$(THREADS) BUDGET_S=$(EQ_BUDGET_S) \
  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv.sh $(1) $(2) $(3) $(4) $(5)
endef

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version
