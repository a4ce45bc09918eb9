# ============================================================================
# checks.mk -- project sign-off checks beside the signoff command
# ============================================================================

PYTHON         ?= python3

XCHECK_NETLIST ?=
SLVT_DESIGN    ?= build/flow/final.odb
CLOCK_DB       ?= build/flow/cts.odb
CLOCK_SPEF     ?=
CLOCK_PORT     ?= clk
CLOCK_PERIOD_PS ?= 952
RULE_DB        ?= build/flow/final.odb
RULE_CLOCKS    ?= clk pclk
SCAN_DB        ?= build/flow/scan.odb
SCAN_CHAINS    ?= build/flow/scan_chains.txt
UTIL_STAGES    ?= floorplan=build/flow/floorplan.odb \
                  $(foreach stage,place cts route final,$(if $(wildcard build/flow/$(stage).odb),$(stage)=build/flow/$(stage).odb))
VIEWS_DIR      ?= build/handoff
VIEWS_DB       ?= build/flow/final.odb
VIEWS_LEF      ?= $(VIEWS_DIR)/ilkrx.lef
VIEWS_NETLIST  ?= $(VIEWS_DIR)/ilkrx.v
VIEWS_LIBERTY  ?= $(foreach corner,SS TT FF,$(corner)=$(VIEWS_DIR)/ilkrx_$(corner).lib)

.PHONY: checks check-reset check-slvt check-clock check-rules check-util check-scan check-views

checks: check-reset check-slvt check-clock check-rules check-util check-scan check-views

# Four-state reset, on the RTL and on a netlist when one is named
check-reset:
	$(PYTHON) checks/reset_xcheck/run.py
	$(if $(XCHECK_NETLIST),$(PYTHON) checks/reset_xcheck/run.py --netlist $(XCHECK_NETLIST))

check-slvt:
	$(PYTHON) checks/slvt_share.py $(SLVT_DESIGN)

# CLOCK_SPEF holds CORNER=FILE words, for example SS=build/flow/final_SS.spef
check-clock:
	$(PYTHON) checks/clock_tree.py $(CLOCK_DB) --port $(CLOCK_PORT) --period-ps $(CLOCK_PERIOD_PS) $(addprefix --spef ,$(CLOCK_SPEF))

check-rules:
	$(PYTHON) checks/rule_report.py $(RULE_DB) --clocks "$(RULE_CLOCKS)"

check-util:
	$(PYTHON) checks/utilization.py $(UTIL_STAGES)

# Shift through every chain of the netlist written from SCAN_DB
check-scan:
	$(PYTHON) checks/scan_shift/run.py --db $(SCAN_DB) --chains $(SCAN_CHAINS)

# LEF and Liberty as chip integration receives them, against the hand-off
# netlist and the die of VIEWS_DB
check-views:
	$(PYTHON) checks/handoff_views.py --db $(VIEWS_DB) --lef $(VIEWS_LEF) --netlist $(VIEWS_NETLIST) \
	  $(addprefix --liberty ,$(VIEWS_LIBERTY))
