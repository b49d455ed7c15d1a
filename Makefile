include tools/tools.mk

BUILD := build/flow
THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS := $(THREADS)
STAGE := python3 flow/stage.py
RTL_FILES ?= $(shell python3 scripts/design_files.py)
FLOW_COMMON := flow/setup.tcl flow/settings.tcl constraints/func.sdc
PLACED_DEF := $(BUILD)/5_place.def
ROUTED_DEF := $(BUILD)/6_final.def

.PHONY: synth units floorplan place equiv cts route eco signoff early check-floorplan check-pins image ci \
	check-latency check-reset-x check-scan check-slvt check-route-length checks

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files; design.json lists them" >&2; exit 1; }
	$(STAGE) synth --fail-on '$(SYNTH_FATAL)' \
		--inputs $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) --outputs $(BUILD)/synth/ndpsync.v -- \
		$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth constraints/func.sdc $(THREADS) $(RTL_FILES)
	python3 scripts/check_netlist.py --depth 0 $(BUILD)/synth/ndpsync.v

units:
	SYNTH_UNITS=1 $(STAGE) units --fail-on '$(SYNTH_FATAL)' \
		--inputs $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) --outputs $(BUILD)/units/ndpsync.v -- \
		$(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/units constraints/func.sdc $(THREADS) $(RTL_FILES)
	python3 scripts/check_netlist.py --count-only --depth 3 $(BUILD)/units/ndpsync.v

floorplan: synth
	$(STAGE) 2_floorplan --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/synth/ndpsync.v $(FLOW_COMMON) flow/floorplan.tcl flow/pin_order.txt \
		--outputs $(BUILD)/2_floorplan.odb -- $(PNR) flow/floorplan.tcl
	$(STAGE) 3_power_grid --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/power_grid.tcl \
		--outputs $(BUILD)/3_power_grid.odb -- $(PNR) flow/power_grid.tcl
	$(STAGE) 4_scan --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/3_power_grid.odb $(FLOW_COMMON) flow/scan_swap.tcl \
		--outputs $(BUILD)/4_scan.odb -- $(PNR) flow/scan_swap.tcl

place: floorplan
	$(STAGE) 5_place --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/4_scan.odb $(FLOW_COMMON) flow/scan.tcl flow/place.tcl $(wildcard $(FLOW_HOOKS)/5_place.tcl) \
		--outputs $(BUILD)/5_place.odb $(PLACED_DEF) $(BUILD)/5_place.v -- $(PNR) flow/place.tcl

equiv:
	@test -f $(BUILD)/5_place.v || { echo "equiv: $(BUILD)/5_place.v is not built, run make place" >&2; exit 1; }
	$(EQUIV) $(BUILD)/synth/ndpsync.v $(BUILD)/5_place.v $(BUILD)/equiv

cts route eco signoff:
	@echo "$@: this stage is not part of the flow yet; the flow ends at placement (make place)" >&2
	@exit 1

early:
	@test -f $(PLACED_DEF) || { echo "early: $(PLACED_DEF) is not built, run make place" >&2; exit 1; }
	signoff run signoff/ndpsync.toml --early $(PLACED_DEF)

check-pins:
	python3 scripts/check_pins.py $(PLACED_DEF) flow/pin_order.txt

check-floorplan: check-pins
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/settings.tcl

image:
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl

check-latency:
	scripts/check_latency.sh

check-reset-x: place
	scripts/check_reset_x.sh $(BUILD)/5_place.v

check-scan: place
	scripts/check_scan.sh

check-slvt: place
	python3 scripts/slvt_share.py $(PLACED_DEF)

check-route-length:
	python3 scripts/route_length.py $(ROUTED_DEF)

checks: check-latency check-reset-x check-scan check-slvt check-floorplan

ci:
	signoff run signoff/ndpsync.toml --only lock,design,bench,mutants -j 8
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) checks
