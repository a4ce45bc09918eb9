# ============================================================================
# Makefile -- ilkrx build targets
# ============================================================================

THREADS ?= 4
export THREADS

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := yosys -q

RTL      := rtl/ilkrx_pkg.sv $(filter-out rtl/ilkrx_pkg.sv,$(wildcard rtl/*.sv))
FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/ilkrx/setup.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan gplace place scan cts groute route eco trunk final handoff signoff signoff-pass pictures \
        flow check-floorplan test model bench early ci FORCE

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage's target depends on a stamp of the content of its inputs, which
# stamp.py rewrites only when a hash or a value changes. Dates alone, as in
# a fresh checkout beside a finished build, then remake nothing.
STAMP := python3 flow/lib/stamp.py

# The tool versions are values of every stamp, and the thread count is a
# value of the stamps of the placement and routing stages, whose results
# depend on it, so a change of tool or of THREADS remakes what it can change.
tool_version = $(or $(shell $(1) 2>/dev/null | head -1 | tr -c 'A-Za-z0-9.+-' '_'),missing)
TOOL_VALUES := openroad=$(call tool_version,openroad -version) yosys=$(call tool_version,yosys -V) \
               signoff=$(call tool_version,signoff --version)
THREADED_STAGES := floorplan gplace place scan cts groute route eco trunk_pass trunk_alone trunk final \
                   handoff_SS handoff_TT handoff_FF

# stamp_rule NAME, INPUTS, VALUES
define stamp_rule
build/stamps/$(1): FORCE | $(2)
	@$$(STAMP) $$@ $(3) $(TOOL_VALUES) $(if $(filter $(1),$(THREADED_STAGES)),threads=$(THREADS)) -- $(2)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: build/synth/ilkrx.v

$(eval $(call stamp_rule,synth,$(RTL) flow/synth.tcl))
build/synth/ilkrx.v: build/stamps/synth
	@mkdir -p build/synth
	SYNTH_FILES="$(RTL)" $(YOSYS) -l build/synth/synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

# A failed stage keeps its log and prints the end of it.
define run_stage
	@mkdir -p build/flow
	@echo "openroad $(1) > build/flow/$(2).log"
	@/usr/bin/time -f "$(2): %e s" -o build/flow/$(2).time \
	  $(OPENROAD) $(1) > build/flow/$(2).log 2>&1 \
	  || { tail -n 30 build/flow/$(2).log; exit 1; }
	@cat build/flow/$(2).time
endef

floorplan: build/flow/floorplan.odb

$(eval $(call stamp_rule,floorplan,build/synth/ilkrx.v flow/rules.py $(FLOW_LIB) \
  flow/ilkrx/floorplan.tcl flow/ilkrx/scan_swap.tcl flow/ilkrx/pdn.tcl))
build/flow/floorplan.odb: build/stamps/floorplan
	$(call run_stage,flow/ilkrx/floorplan.tcl,floorplan)

gplace: build/flow/gplace.odb

$(eval $(call stamp_rule,gplace,build/flow/floorplan.odb flow/constraints/ilkrx_func.sdc $(FLOW_LIB) \
  flow/ilkrx/gplace.tcl))
build/flow/gplace.odb: build/stamps/gplace
	$(call run_stage,flow/ilkrx/gplace.tcl,gplace)

place: build/flow/place.odb

$(eval $(call stamp_rule,place,build/flow/gplace.odb flow/constraints/ilkrx_func.sdc $(FLOW_LIB) \
  flow/ilkrx/place.tcl))
build/flow/place.odb: build/stamps/place
	$(call run_stage,flow/ilkrx/place.tcl,place)

# ----------------------------------------------------------------------------
# Scan chains, clock tree and routing
# ----------------------------------------------------------------------------

# The clock tree starts from the stitched chains once the scan stage has its
# script, and from the placement until then.
CTS_INPUT   := $(if $(wildcard flow/ilkrx/scan_stitch.tcl),scan,place)

# ECO=1 puts the scripted ECO between detailed routing and the final stage,
# followed by the clock trunk stage.
ECO         ?= 0
FINAL_INPUT := $(if $(filter 1,$(ECO)),trunk,route)

scan: build/flow/scan.odb

$(eval $(call stamp_rule,scan,build/flow/place.odb flow/constraints/ilkrx_func.sdc $(FLOW_LIB) \
  flow/ilkrx/scan_stitch.tcl))
build/flow/scan.odb: build/stamps/scan
	$(call run_stage,flow/ilkrx/scan_stitch.tcl,scan)

cts: build/flow/cts.odb

build/flow/cts.odb: export FLOW_INPUT := $(CTS_INPUT)
$(eval $(call stamp_rule,cts,build/flow/$(CTS_INPUT).odb flow/constraints/ilkrx_func.sdc $(FLOW_LIB) \
  flow/ilkrx/cts.tcl,FLOW_INPUT=$(CTS_INPUT)))
build/flow/cts.odb: build/stamps/cts
	$(call run_stage,flow/ilkrx/cts.tcl,cts)

groute: build/flow/groute.odb

build/flow/groute.odb: export ROUTE_STEP := global
$(eval $(call stamp_rule,groute,build/flow/cts.odb flow/constraints/ilkrx_func.sdc $(FLOW_LIB) \
  flow/ilkrx/route.tcl))
build/flow/groute.odb: build/stamps/groute
	$(call run_stage,flow/ilkrx/route.tcl,groute)

route: build/flow/route.odb

build/flow/route.odb: export ROUTE_STEP := detail
$(eval $(call stamp_rule,route,build/flow/groute.odb $(FLOW_LIB) flow/ilkrx/route.tcl))
build/flow/route.odb: build/stamps/route
	$(call run_stage,flow/ilkrx/route.tcl,route)

eco: build/flow/eco.odb

# The ECO reads the parasitics of the sign-off pass on the routed block,
# kept in build/signoff_pre_eco.
PRE_ECO_SPEF := build/signoff_pre_eco/parasitics/SS.spef build/signoff_pre_eco/parasitics/FF.spef

$(PRE_ECO_SPEF): build/passes/pre_eco.status ;

$(eval $(call stamp_rule,eco,build/flow/route.odb $(PRE_ECO_SPEF) flow/constraints/ilkrx_func.sdc $(FLOW_LIB) \
  flow/ilkrx/eco.tcl))
build/flow/eco.odb: build/stamps/eco
	$(call run_stage,flow/ilkrx/eco.tcl,eco)

# The upper clock tree is routed again once the ECO has routed every net,
# and the whole block is repaired in a session of its own.
trunk: build/flow/trunk.odb

build/flow/trunk_pass.odb: export TRUNK_STEP := pass
$(eval $(call stamp_rule,trunk_pass,build/flow/eco.odb $(FLOW_LIB) flow/ilkrx/trunk.tcl \
  flow/ilkrx/clock_trunk_route.tcl))
build/flow/trunk_pass.odb: build/stamps/trunk_pass
	$(call run_stage,flow/ilkrx/trunk.tcl,trunk_pass)

# Nets still off their pin access go in sessions of one group each, until
# none is left or twelve sessions have run.
TRUNK_ALONE_SESSIONS := 1 2 3 4 5 6 7 8 9 10 11 12

build/flow/trunk_alone.odb: export TRUNK_STEP := alone
$(eval $(call stamp_rule,trunk_alone,build/flow/trunk_pass.odb $(FLOW_LIB) flow/ilkrx/trunk.tcl \
  flow/ilkrx/clock_trunk_route.tcl))
build/flow/trunk_alone.odb: build/stamps/trunk_alone
	cp build/flow/trunk_pass.odb $@.tmp
	mv $@.tmp $@
	rm -f build/flow/trunk_alone.time
	@for session in $(TRUNK_ALONE_SESSIONS); do \
	  rm -f build/flow/trunk_alone.count; \
	  echo "openroad flow/ilkrx/trunk.tcl > build/flow/trunk_alone_$$session.log"; \
	  /usr/bin/time -f "trunk_alone $$session: %e s" -a -o build/flow/trunk_alone.time \
	    $(OPENROAD) flow/ilkrx/trunk.tcl > build/flow/trunk_alone_$$session.log 2>&1 \
	    || { tail -n 30 build/flow/trunk_alone_$$session.log; exit 1; }; \
	  cat build/flow/trunk_alone.count; \
	  grep -q '^off 0 ' build/flow/trunk_alone.count && break; \
	done; \
	touch $@

$(eval $(call stamp_rule,trunk,build/flow/trunk_alone.odb flow/constraints/ilkrx_func.sdc $(FLOW_LIB) \
  flow/ilkrx/trunk_repair.tcl))
build/flow/trunk.odb: build/stamps/trunk
	$(call run_stage,flow/ilkrx/trunk_repair.tcl,trunk)

# ----------------------------------------------------------------------------
# Final layout and hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS   := $(foreach corner,$(HANDOFF_CORNERS),build/handoff/ilkrx_$(corner).lib) \
                   build/handoff/ilkrx.gds build/handoff/ilkrx.v build/handoff/ilkrx.scan_chains.txt

final: build/flow/final.odb

build/flow/final.odb: export FLOW_INPUT := $(FINAL_INPUT)
$(eval $(call stamp_rule,final,build/flow/$(FINAL_INPUT).odb flow/constraints/ilkrx_func.sdc \
  flow/constraints/ilkrx_shift.sdc $(FLOW_LIB) flow/ilkrx/final.tcl flow/ilkrx/mode_sdc.tcl \
  flow/lib/stream.py,FLOW_INPUT=$(FINAL_INPUT)))
build/flow/final.odb: build/stamps/final
	$(call run_stage,flow/ilkrx/final.tcl,final)

handoff: $(HANDOFF_VIEWS)

# One session for each corner, since a timing model written with several
# corners loaded takes the slow clock-to-output at every corner.
build/handoff/ilkrx_%.lib: export HANDOFF_CORNER = $*
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stamp_rule,handoff_$(corner),build/flow/final.odb \
  flow/constraints/ilkrx_func.sdc $(FLOW_LIB) flow/ilkrx/handoff.tcl)))
build/handoff/ilkrx_%.lib: build/stamps/handoff_%
	$(call run_stage,flow/ilkrx/handoff.tcl,handoff_$*)

build/handoff/ilkrx.gds build/handoff/ilkrx.v: build/handoff/ilkrx.%: build/flow/final.odb
	@mkdir -p build/handoff
	cp build/flow/final.$* $@

build/handoff/ilkrx.scan_chains.txt: build/flow/final.odb
	@mkdir -p build/handoff
	cp build/flow/scan_chains.txt $@

# The README's pictures are made from the last run and committed with it
pictures: build/flow/place.odb build/flow/final.odb flow/ilkrx/picture.tcl
	PICTURE_STAGE=place PICTURE_FILE=doc/images/place.png $(OPENROAD) flow/ilkrx/picture.tcl
	PICTURE_STAGE=final PICTURE_FILE=doc/images/route.png $(OPENROAD) flow/ilkrx/picture.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(corner)=build/handoff/ilkrx_$(corner).spef)

# One sign-off pass on the build as it stands. Every check runs, and the
# target fails at the end if any of them failed.
signoff-pass: final handoff
	@status=0; \
	$(SIGNOFF) --record || status=1; \
	$(MAKE) --no-print-directory check-reset XCHECK_NETLIST=build/flow/final.v || status=1; \
	$(MAKE) --no-print-directory check-slvt || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=build/flow/final.odb CLOCK_SPEF="$(SIGNOFF_SPEF)" || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=build/flow/final.odb CLOCK_SPEF="$(SIGNOFF_SPEF)" \
	  CLOCK_PORT=pclk CLOCK_PERIOD_PS=10000 || status=1; \
	$(MAKE) --no-print-directory check-rules > build/handoff/ilkrx.rules.rpt 2>&1 || status=1; \
	cat build/handoff/ilkrx.rules.rpt; \
	$(MAKE) --no-print-directory check-util || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=build/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# Everything a pass reads besides the databases. Scripts of the stages
# before final are left out, since a pass reads them only through the
# database that they made.
PASS_SOURCES := $(shell find rtl tb checks signoff tests flow/constraints -type f ! -path '*/__pycache__/*' \
                  ! -name 'ilkrx_eco.toml' \
                  ! -path '*/.pytest_cache/*' ! -name '*.pyc' | LC_ALL=C sort) \
                $(FLOW_LIB) $(wildcard flow/lib/*.py) flow/rules.py flow/check_floorplan.tcl \
                flow/ilkrx/final.tcl flow/ilkrx/mode_sdc.tcl flow/ilkrx/handoff.tcl design.json Makefile

# The ECO reads sign-off's parasitics of the routed block, and its slack
# report shows what the ECO has to mend. Only those two checks run on the
# routed block, into build/signoff_pre_eco; every check runs after the ECO.
# The result is recorded without stopping the build, since the ECO is what
# closes the block.
$(eval $(call stamp_rule,pass_pre_eco,build/flow/route.odb $(PASS_SOURCES)))
build/passes/pre_eco.status: build/stamps/pass_pre_eco
	@mkdir -p build/passes
	$(MAKE) --no-print-directory final ECO=0
	status=0; $(SIGNOFF) --only parasitics,slack --out build/signoff_pre_eco || status=$$?; \
	echo "exit $$status" > $@

# A failed pass leaves no status file, so that the next make runs it again.
$(eval $(call stamp_rule,pass_eco,build/flow/trunk.odb $(PASS_SOURCES)))
build/passes/eco.status: build/stamps/pass_eco
	@mkdir -p build/passes
	status=0; $(MAKE) --no-print-directory signoff-pass ECO=1 || status=$$?; \
	echo "exit $$status" > $@; \
	exit $$status

# From a clean checkout: the full build and a sign-off pass, then the ECO
# stage on the routed database with the parasitics of that pass, and the
# final views and sign-off again. A stage or pass whose input stamp has not
# changed is not run again.
signoff: build/passes/eco.status
	@echo "pre-ECO sign-off pass: $$(cat build/passes/pre_eco.status)"
	@echo "sign-off pass: $$(cat build/passes/eco.status)"

# ----------------------------------------------------------------------------
# Models and testbench
# ----------------------------------------------------------------------------

test:
	$(PYTHON) -m pytest -q model

model:
	$(MAKE) -C model/murphi

SIGNOFF := signoff run signoff/ilkrx.toml -j $(THREADS)

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CHECK_DB ?= build/flow/gplace.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

early: build/flow/gplace.odb
	$(SIGNOFF) --early build/flow/gplace.odb

flow: gplace check-floorplan

# The testbench checks and the flow run side by side, each on its own cores.
ci:
	$(MAKE) test
	{ $(MAKE) bench THREADS=6; } > build/ci_bench.log 2>&1 & bench_job=$$!; \
	$(MAKE) flow early THREADS=8; flow_status=$$?; \
	wait $$bench_job; bench_status=$$?; \
	cat build/ci_bench.log; \
	test $$flow_status -eq 0 -a $$bench_status -eq 0

include checks/checks.mk
