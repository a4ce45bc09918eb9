# ============================================================================
# peak.mk -- release 1.1, the BUFFER_PEAK ECO on release 1.0.1
# ============================================================================

# The patch goes into a copy of the tree, which then builds and checks the
# ECO with the released scripts. The copy's build folder is a link to one
# beside it, so that a fresh copy keeps the ECO's build.
.PHONY: peak peak-repair signoff-peak check-peak-mutants bench-peak peak-frozen

PEAK_TREE    := build/eco/tree
PEAK_BUILD   := build/eco/build
PEAK_PATCH   := eco/buffer_peak.patch
PEAK_SOURCES := $(shell find rtl tb checks flow eco signoff tests -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort) \
                Makefile design.json
PEAK_RELEASE := build/flow/final.odb build/flow/floorplan.odb build/flow/place.odb build/flow/cts.odb \
                build/flow/route.odb build/flow/scan_chains.txt build/rules/ilkrx_rules.tcl

$(eval $(call stamp_rule,peak_tree,$(PEAK_SOURCES)))
$(PEAK_TREE)/tree.done: build/stamps/peak_tree
	rm -rf $(PEAK_TREE)
	mkdir -p $(PEAK_TREE) $(PEAK_BUILD)/flow $(PEAK_BUILD)/rules
	cp --parents $(PEAK_SOURCES) $(PEAK_TREE)
	patch -d $(PEAK_TREE) -p1 --no-backup-if-mismatch < $(PEAK_PATCH)
	ln -s ../build $(PEAK_TREE)/build
	touch $@

$(eval $(call stamp_rule,peak_synth,$(RTL) $(PEAK_PATCH) flow/synth.tcl))
$(PEAK_BUILD)/synth/ilkrx.v: build/stamps/peak_synth | $(PEAK_TREE)/tree.done
	@mkdir -p $(PEAK_BUILD)/synth
	cd $(PEAK_TREE) && SYNTH_FILES="$(RTL)" $(YOSYS) -l build/synth/synth.log -c flow/synth.tcl

$(eval $(call stamp_rule,peak_cone,build/synth/ilkrx.v $(PEAK_BUILD)/synth/ilkrx.v eco/cone.py eco/select.json))
# The cones of the new registers and the select in front of the changed
# registers' released next state (eco/select.json) go to the layout as a Tcl
# list, and into the released netlist as the patched netlist that sign-off
# compares the layout with.
$(PEAK_BUILD)/flow/cone.tcl: build/stamps/peak_cone
	$(PYTHON) eco/cone.py --old build/synth/ilkrx.v --new $(PEAK_BUILD)/synth/ilkrx.v \
	  --lef '/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
	  --lef /opt/orfs/flow/platforms/asap7/lef/fakeregfile_128x64.lef --tcl $@ \
	  --select eco/select.json --netlist $(PEAK_BUILD)/synth/ilkrx_patched.v

# The released databases and views are linked into the copy's build under
# the names that its scripts read.
define peak_run
	@echo "openroad $(1) > $(PEAK_BUILD)/flow/$(2).log"
	@cd $(PEAK_TREE) && $(3) /usr/bin/time -f "$(2): %e s" -o build/flow/$(2).time \
	  $(OPENROAD) $(1) > build/flow/$(2).log 2>&1 \
	  || { tail -n 30 build/flow/$(2).log; exit 1; }
	@cat $(PEAK_BUILD)/flow/$(2).time
endef

# The released files are made by release 1.0.1's own passes, which set ECO=1
# for its final stage, so they are hashed here and never remade. The ECO's
# pass below waits for release 1.0.1's last pass.
build/stamps/peak: FORCE | $(PEAK_BUILD)/flow/cone.tcl
	@$(STAMP) $@ $(TOOL_VALUES) threads=$(THREADS) -- $(PEAK_RELEASE) $(PEAK_BUILD)/flow/cone.tcl eco/peak.tcl eco/settings.tcl \
	  flow/constraints/ilkrx_func.sdc $(FLOW_LIB)

$(PEAK_BUILD)/flow/peak_placed.odb: build/stamps/peak | $(PEAK_TREE)/tree.done
	ln -sfn ../../../flow/final.odb $(PEAK_BUILD)/flow/release.odb
	for stage in floorplan place cts route; do \
	  ln -sfn ../../../flow/$$stage.odb $(PEAK_BUILD)/flow/$$stage.odb; \
	done
	cp build/flow/scan_chains.txt $(PEAK_BUILD)/flow/release_scan_chains.txt
	cp build/rules/ilkrx_rules.tcl $(PEAK_BUILD)/rules/ilkrx_rules.tcl
	$(call peak_run,eco/peak.tcl,peak)

# Routing rounds, each in a session of its own, until one leaves no
# violation, six at most: peak_rounds INPUT, NAME, OUTPUT
PEAK_ROUTE_ROUNDS := 1 2 3 4 5 6

define peak_rounds
	rm -f $(PEAK_BUILD)/flow/$(2)*.odb $(PEAK_BUILD)/flow/reports/$(2)*
	@for round in $(PEAK_ROUTE_ROUNDS); do \
	  echo "openroad eco/peak_route.tcl > $(PEAK_BUILD)/flow/$(2)$$round.log"; \
	  (cd $(PEAK_TREE) && PEAK_ROUTE_INPUT=$(1) PEAK_ROUTE_NAME=$(2) PEAK_ROUTE_ROUND=$$round \
	    /usr/bin/time -f "$(2)$$round: %e s" -o build/flow/$(2)$$round.time $(OPENROAD) eco/peak_route.tcl \
	    > build/flow/$(2)$$round.log 2>&1) \
	    || { tail -n 30 $(PEAK_BUILD)/flow/$(2)$$round.log; exit 1; }; \
	  cat $(PEAK_BUILD)/flow/$(2)$$round.time; \
	  count=$$(cat $(PEAK_BUILD)/flow/reports/$(2)$$round.drc.count); \
	  echo "$(2) round $$round: $$count router violations"; \
	  if [ "$$count" = 0 ]; then cp $(PEAK_BUILD)/flow/$(2)$$round.odb $(3); exit 0; fi; \
	done; \
	exit 1
endef

# The changed nets are routed, and the routed database is the ECO's. The
# repair on the routed block's own extraction and the routing of its changes
# (make peak-repair) are kept apart, since the router cannot yet route the
# repaired database (run R19, section 5).
$(eval $(call stamp_rule,peak_route,$(PEAK_BUILD)/flow/peak_placed.odb eco/peak_route.tcl eco/settings.tcl \
  $(FLOW_LIB)))
$(PEAK_BUILD)/flow/peak_routed.odb: build/stamps/peak_route
	$(call peak_rounds,peak_placed,peak_route,$@)

$(eval $(call stamp_rule,peak_repair,$(PEAK_BUILD)/flow/peak_routed.odb eco/peak_repair.tcl eco/settings.tcl \
  flow/constraints/ilkrx_func.sdc $(FLOW_LIB)))
$(PEAK_BUILD)/flow/peak_repaired.odb: build/stamps/peak_repair
	$(call peak_run,eco/peak_repair.tcl,peak_repair)

$(eval $(call stamp_rule,peak_reroute,$(PEAK_BUILD)/flow/peak_repaired.odb eco/peak_route.tcl eco/settings.tcl \
  $(FLOW_LIB)))
$(PEAK_BUILD)/flow/peak_rerouted.odb: build/stamps/peak_reroute
	$(call peak_rounds,peak_repaired,peak_reroute,$@)

peak-repair: $(PEAK_BUILD)/flow/peak_rerouted.odb

$(PEAK_BUILD)/flow/peak.odb: $(PEAK_BUILD)/flow/peak_routed.odb
	cp $< $@

$(PEAK_BUILD)/flow/final.odb: export FLOW_INPUT := peak
$(PEAK_BUILD)/flow/final.odb: $(PEAK_BUILD)/flow/peak.odb
	$(call peak_run,flow/ilkrx/final.tcl,final)

# Release 1.1's views, written by the released scripts in the copy
PEAK_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(PEAK_BUILD)/handoff/ilkrx_$(corner).lib) \
              $(PEAK_BUILD)/handoff/ilkrx.gds $(PEAK_BUILD)/handoff/ilkrx.v \
              $(PEAK_BUILD)/handoff/ilkrx.scan_chains.txt

$(PEAK_BUILD)/handoff/ilkrx_%.lib: export HANDOFF_CORNER = $*
$(PEAK_BUILD)/handoff/ilkrx_%.lib: $(PEAK_BUILD)/flow/final.odb
	$(call peak_run,flow/ilkrx/handoff.tcl,handoff_$*)

$(PEAK_BUILD)/handoff/ilkrx.gds $(PEAK_BUILD)/handoff/ilkrx.v: $(PEAK_BUILD)/handoff/ilkrx.%: $(PEAK_BUILD)/flow/final.odb
	cp $(PEAK_BUILD)/flow/final.$* $@

$(PEAK_BUILD)/handoff/ilkrx.scan_chains.txt: $(PEAK_BUILD)/flow/final.odb
	cp $(PEAK_BUILD)/flow/scan_chains.txt $@

# Worst paths through the new logic, for the record
PEAK_REPORTS := $(PEAK_BUILD)/flow/reports/peak_paths_SS.rpt $(PEAK_BUILD)/flow/reports/peak_paths_FF.rpt

$(PEAK_BUILD)/flow/reports/peak_paths_SS.rpt: export PEAK_PATHS_CORNER = slow
$(PEAK_BUILD)/flow/reports/peak_paths_FF.rpt: export PEAK_PATHS_CORNER = fast
$(PEAK_BUILD)/flow/reports/peak_paths_%.rpt: $(PEAK_BUILD)/handoff/ilkrx_%.lib eco/peak_paths.tcl
	$(call peak_run,eco/peak_paths.tcl,peak_paths_$*)

peak: $(PEAK_VIEWS) $(PEAK_REPORTS)

PEAK_SIGNOFF := signoff run signoff/ilkrx_eco.toml -j $(THREADS)
PEAK_CHECK   := $(MAKE) --no-print-directory -C $(PEAK_TREE)
PEAK_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(corner)=build/handoff/ilkrx_$(corner).spef)

# Sign-off of release 1.1 with its own configuration, and every own check
# in the copy, on the ECO's database and views
signoff-peak: $(PEAK_VIEWS) $(PEAK_REPORTS) $(PEAK_BUILD)/flow/cone.tcl
	@status=0; \
	$(PEAK_SIGNOFF) --record || status=1; \
	$(PEAK_CHECK) check-reset XCHECK_NETLIST=build/flow/final.v || status=1; \
	$(PEAK_CHECK) check-slvt || status=1; \
	$(PEAK_CHECK) check-clock CLOCK_DB=build/flow/final.odb CLOCK_SPEF="$(PEAK_SPEF)" || status=1; \
	$(PEAK_CHECK) check-clock CLOCK_DB=build/flow/final.odb CLOCK_SPEF="$(PEAK_SPEF)" \
	  CLOCK_PORT=pclk CLOCK_PERIOD_PS=10000 || status=1; \
	$(PEAK_CHECK) check-rules > $(PEAK_BUILD)/handoff/ilkrx.rules.rpt 2>&1 || status=1; \
	cat $(PEAK_BUILD)/handoff/ilkrx.rules.rpt; \
	$(PEAK_CHECK) check-util || status=1; \
	$(PEAK_CHECK) check-scan SCAN_DB=build/flow/final.odb || status=1; \
	$(PEAK_CHECK) check-views || status=1; \
	$(PEAK_CHECK) check-peak-mutants || status=1; \
	$(PYTHON) eco/frozen.py $(PEAK_BUILD)/flow/reports/peak_removed_cells.txt eco/frozen.toml --check || status=1; \
	exit $$status

$(eval $(call stamp_rule,pass_peak,$(PEAK_VIEWS) $(PEAK_REPORTS) $(PEAK_SOURCES) $(wildcard signoff/*)))
build/passes/peak.status: build/passes/eco.status build/stamps/pass_peak
	@mkdir -p build/passes
	status=0; $(MAKE) --no-print-directory signoff-peak || status=$$?; \
	echo "exit $$status" > $@; \
	exit $$status


# Mutants of the BUFFER_PEAK logic against the bench, run in the patched copy
PEAK_ONLY ?=

check-peak-mutants:
	$(PYTHON) eco/peak_mutants.py build/checks/peak_mutants $(if $(PEAK_ONLY),--only $(PEAK_ONLY))

# The patched RTL and bench alone, for continuous integration
bench-peak: $(PEAK_TREE)/tree.done
	signoff run signoff/ilkrx_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_peak

# After a change of the ECO, the frozen table is written again from its
# list of swept cells and committed
peak-frozen:
	$(PYTHON) eco/frozen.py $(PEAK_BUILD)/flow/reports/peak_removed_cells.txt eco/frozen.toml
