include tools/tools.mk

BUILD := build/flow
THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS := $(THREADS)
STAGE := python3 flow/stage.py
RTL_FILES ?= $(shell python3 scripts/design_files.py)
FLOW_COMMON := flow/setup.tcl flow/settings.tcl constraints/func.sdc $(wildcard $(FLOW_HOOKS)/*.tcl)
PLACED_DEF := $(BUILD)/5_place.def
ROUTED_DEF := $(BUILD)/6_final.def
FINAL_NETLIST := $(BUILD)/6_final.v
PYTHON_EXE ?= python3
HANDOFF := build/handoff

.PHONY: synth units floorplan place equiv cts route eco gds signoff handoff early check-floorplan check-pins image \
	clock-report ci check-routed equiv-rtl check-latency check-reset-x check-scan check-slvt check-route-length checks \
	routed-checks handoff-check scan-hops clock-branches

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

# spare cluster sites over the floorplan's rows
$(BUILD)/spare_sites.txt: $(BUILD)/2_floorplan.def scripts/spares.py
	python3 scripts/spares.py sites $(BUILD)/2_floorplan.def $@

place: floorplan
	$(MAKE) $(BUILD)/spare_sites.txt
	$(STAGE) 5_place --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/4_scan.odb $(BUILD)/spare_sites.txt $(FLOW_COMMON) flow/scan.tcl flow/spares.tcl flow/place.tcl \
		--outputs $(BUILD)/5_place.odb $(PLACED_DEF) $(BUILD)/5_place.v -- $(PNR) flow/place.tcl

equiv:
	@test -f $(BUILD)/5_place.v || { echo "equiv: $(BUILD)/5_place.v is not built, run make place" >&2; exit 1; }
	$(EQUIV) $(BUILD)/synth/ndpsync.v $(BUILD)/5_place.v $(BUILD)/equiv

equiv-rtl:
	@test -f $(FINAL_NETLIST) || { echo "equiv-rtl: $(FINAL_NETLIST) is not built, run make eco" >&2; exit 1; }
	$(EQUIV) rtl $(FINAL_NETLIST) $(BUILD)/equiv_rtl $(BUILD)/synth/stages

# The scan chains are stitched again by clock branch after the tree (release 1.1 on); SCAN_RESTITCH=0 keeps
# the stitch by location of release 1.0. The flag file carries the choice into the stage's inputs.
SCAN_RESTITCH ?= 1
$(BUILD)/scan_restitch.flag: FORCE
	@mkdir -p $(BUILD)
	@echo $(SCAN_RESTITCH) | cmp -s - $@ || echo $(SCAN_RESTITCH) > $@

.PHONY: FORCE
FORCE:

cts: place $(BUILD)/scan_restitch.flag
	$(STAGE) 6_1_cts --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/5_place.odb $(BUILD)/scan_restitch.flag $(FLOW_COMMON) flow/clock.tcl flow/scan.tcl flow/cts.tcl \
		--outputs $(BUILD)/6_1_cts.odb -- $(PNR) flow/cts.tcl
	$(STAGE) 6_2_repair --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/6_1_cts.odb $(FLOW_COMMON) flow/clock.tcl flow/cts_repair.tcl \
		--outputs $(BUILD)/6_2_repair.odb -- $(PNR) flow/cts_repair.tcl

route: cts
	$(STAGE) 6_3_route --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/6_2_repair.odb $(FLOW_COMMON) flow/clock.tcl flow/route.tcl \
		--outputs $(BUILD)/6_3_route.odb $(BUILD)/6_3_route.def -- $(PNR) flow/route.tcl

eco: route
	$(STAGE) 6_4_eco --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/6_3_route.odb $(FLOW_COMMON) flow/clock.tcl flow/eco.tcl \
		--outputs $(BUILD)/6_final.odb $(ROUTED_DEF) $(FINAL_NETLIST) $(BUILD)/6_final.spef -- $(PNR) flow/eco.tcl

gds: eco
	$(STAGE) 6_5_gds --fail-on '^def2gds: [0-9]' --inputs $(ROUTED_DEF) scripts/def2gds.py \
		--outputs $(BUILD)/6_final.gds -- $(PYTHON_EXE) scripts/def2gds.py $(ROUTED_DEF) $(BUILD)/6_final.gds

clock-report: eco
	$(STAGE) 6_6_clock_report --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(FLOW_COMMON) flow/clock.tcl flow/clock_report.tcl \
		--outputs $(BUILD)/reports/6_final_clock_tree.rpt -- $(PNR) flow/clock_report.tcl

# The checks all run, and the target fails at the end if any of them failed.
# SIGNOFF_FLAGS takes --record or --release; SIGNOFF_JOBS the cores.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: gds clock-report
	status=0; \
	signoff run signoff/ndpsync.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) routed-checks || status=1; \
	exit $$status

routed-checks:
	status=0; \
	scripts/check_latency.sh || status=1; \
	scripts/check_reset_x.sh $(FINAL_NETLIST) || status=1; \
	scripts/check_scan.sh $(FINAL_NETLIST) || status=1; \
	python3 scripts/route_length.py $(ROUTED_DEF) || status=1; \
	python3 scripts/slvt_share.py $(ROUTED_DEF) || status=1; \
	python3 scripts/check_pins.py $(ROUTED_DEF) flow/pin_order.txt || status=1; \
	python3 scripts/check_floorplan.py $(ROUTED_DEF) flow/settings.tcl || status=1; \
	python3 scripts/check_clock_slew.py $(BUILD)/reports/6_final_clock_tree.rpt || status=1; \
	python3 scripts/check_netlist.py --names $(FINAL_NETLIST) || status=1; \
	python3 scripts/check_spares.py $(ROUTED_DEF) || status=1; \
	exit $$status

# what the top's owner receives, and all that the folder keeps
HANDOFF_FILES := ndpsync.odb ndpsync.def ndpsync.gds ndpsync.lef ndpsync_slow.lib ndpsync_typical.lib \
	ndpsync_fast.lib ndpsync.v ndpsync.spef pin_order.txt ndpsync_func.sdc ndpsync_shift.sdc ndpsync_spares.csv

handoff: gds
	rm -rf $(filter-out $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)),$(wildcard $(HANDOFF)/*))
	HANDOFF_MODE=func $(STAGE) 7_handoff --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(FLOW_COMMON) flow/handoff.tcl \
		--outputs $(HANDOFF)/ndpsync.lef $(HANDOFF)/ndpsync_func.sdc $(BUILD)/ndpsync_model.sdc \
		-- $(PNR) flow/handoff.tcl
	HANDOFF_MODE=shift $(STAGE) 7_handoff_shift --fail-on '$(PNR_FATAL)' \
		--inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(FLOW_COMMON) constraints/shift.sdc flow/handoff.tcl \
		--outputs $(HANDOFF)/ndpsync_shift.sdc -- $(PNR) flow/handoff.tcl
	for corner in slow typical fast; do \
		HANDOFF_CORNER=$$corner $(STAGE) 7_handoff_$$corner --fail-on '$(PNR_FATAL)' \
			--inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/ndpsync_model.sdc $(FLOW_COMMON) \
			flow/handoff_timing.tcl --outputs $(HANDOFF)/ndpsync_$$corner.lib \
			-- $(PNR) flow/handoff_timing.tcl || exit 1; \
	done
	cp $(BUILD)/6_final.odb $(HANDOFF)/ndpsync.odb
	cp $(ROUTED_DEF) $(HANDOFF)/ndpsync.def
	cp $(BUILD)/6_final.gds $(HANDOFF)/ndpsync.gds
	cp $(FINAL_NETLIST) $(HANDOFF)/ndpsync.v
	cp $(BUILD)/6_final.spef $(HANDOFF)/ndpsync.spef
	cp flow/pin_order.txt $(HANDOFF)/
	python3 scripts/check_spares.py $(ROUTED_DEF) --map $(HANDOFF)/ndpsync_spares.csv

HANDOFF_CHECK := $(BUILD)/handoff_check

handoff-check: handoff
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for view in abstract def odb slow typical fast; do \
		HANDOFF_VIEW=$$view HANDOFF_DIR=$(HANDOFF) HANDOFF_DUMP=$(HANDOFF_CHECK)/$$view.txt \
			$(PNR) flow/handoff_check.tcl > $(HANDOFF_CHECK)/$$view.log 2>&1 \
			|| { echo "handoff-check: the router stopped on the $$view view"; status=1; }; \
	done; \
	python3 scripts/check_spares.py $(HANDOFF)/ndpsync.def --map $(HANDOFF_CHECK)/spares.csv > $(HANDOFF_CHECK)/spares.log \
		|| { echo "handoff-check: the spare map could not be drawn from the delivered DEF"; status=1; }; \
	python3 scripts/handoff_compare.py --handoff $(HANDOFF) --routed $(BUILD) --dumps $(HANDOFF_CHECK) || status=1; \
	exit $$status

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

check-routed:
	python3 scripts/check_routed.py $(ROUTED_DEF) $(BUILD)/reports/6_final_drc.rpt $(BUILD)/reports/6_final_timing.rpt
	python3 scripts/check_netlist.py --names $(FINAL_NETLIST)
	python3 scripts/check_spares.py $(ROUTED_DEF)

ci:
	signoff run signoff/ndpsync.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) eco
	$(MAKE) check-routed
	$(MAKE) equiv
	$(MAKE) equiv-rtl
	$(MAKE) early
	$(MAKE) checks

# clock branches and scan hops of the routed layout, for the run records
scan-hops:
	$(PNR) flow/report_scan_hops.tcl

clock-branches:
	BRANCH_STAGE=6_3_route $(PNR) flow/report_clock_branches.tcl
	BRANCH_STAGE=6_final $(PNR) flow/report_clock_branches.tcl
