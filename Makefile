FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES := 8

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
# a detailed route or a sign-off run waits for one of two heavy slots
HEAVY := $(ROOT)/scripts/heavy_slot.sh $(BUILD)/locks
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_OUT := $(BUILD)/platform/asap7_7m

# levels
# LEVEL names the level that the flow builds: erat, the six-way block, or
# erat8, the eight-way derivative. erat8 is built from its own source copy
# (make erat8-src) in folders of its own, so the two levels can run side by
# side. the targets erat8-STAGE run make LEVEL=erat8 STAGE
LEVEL ?= erat
ifeq ($(LEVEL),erat)
WORK := $(BUILD)/flow
VIEWS := $(BUILD)/views
CHECKS_WORK := $(BUILD)/checks
LEVEL_DESIGN := design.json
LEVEL_TARGET :=
LEVEL_CTS_SCRIPTS :=
LEVEL_CTS_HOOK :=
else ifeq ($(LEVEL),erat8)
WORK := $(BUILD)/flow_erat8
VIEWS := $(BUILD)/views_erat8
CHECKS_WORK := $(BUILD)/checks_erat8
LEVEL_DESIGN := build/erat8/src/design.json
LEVEL_TARGET := erat8-
LEVEL_CTS_SCRIPTS :=
LEVEL_CTS_HOOK :=
else
$(error LEVEL is erat or erat8, not $(LEVEL))
endif
RESULTS := $(WORK)/results/asap7/erat/base
LOGS := $(WORK)/logs/asap7/erat/base
STAMPS := $(WORK)/stamps
POWER_SOURCES := $(BUILD)/power/$(LEVEL)_power.toml
POWER_COMMITTED := signoff/$(LEVEL)_power.toml
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

ERAT_TOP_MAKE := 1
include flow/config.mk

# rtl
# the file list is the level's design.json's, unless RTL_FILES is given
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))["files"]))' 2>/dev/null)
RTL_ABS := $(abspath $(RTL_FILES))

# cells
# the platform's own list is replaced on the command line, so DFFHQx4 (no
# scan twin) can be added. RVT and SLVT are barred in synthesis only
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# the flow's own make runs one goal at a time: its stage goals have no order
# between them, and under make signoff's jobs they would run side by side
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) ERAT_WORK=$(WORK) \
	NUM_CORES=$(NUM_CORES) ERAT_RTL_FILES="$(RTL_ABS)"

# content stamps
# a stamp is rewritten only when the digest of its inputs changes, so a
# stage reruns when the content of an input changes, not its date. each
# make writes its digest to a temporary file of its own, because CI runs
# makes side by side on the placed tree, and with one shared file a make
# could compare or move a file that another had just truncated or removed
define stamp
	@mkdir -p $(STAMPS)
	@digest=$$(mktemp $(STAMPS)/$(1).XXXXXX) || exit 1; \
	{ $(foreach f,$(2),sha256sum $(f) &&) echo "$(3)"; } > $$digest || { rm -f $$digest; exit 1; }; \
	if cmp -s $$digest $(STAMPS)/$(1).sum; then rm $$digest; \
	else mv $$digest $(STAMPS)/$(1).sum; echo "stamp: $(1) inputs changed"; fi
endef

# the same in the folder that the first argument names, for a stamp outside
# a level's folders
define stamp_in
	@mkdir -p $(1)
	@digest=$$(mktemp $(1)/$(2).XXXXXX) || exit 1; \
	{ $(foreach f,$(3),sha256sum $(f) &&) echo "$(4)"; } > $$digest || { rm -f $$digest; exit 1; }; \
	if cmp -s $$digest $(1)/$(2).sum; then rm $$digest; \
	else mv $$digest $(1)/$(2).sum; echo "stamp: $(2) inputs changed"; fi
endef

.PHONY: eco1 eco1-picture signoff-eco1 check-eco1 eco1-liberty-check eco1-views eco1-src eco1-synth eco1-bench-base eco1-bench check-fourstate-eco1
.PHONY: FORCE platform synth floorplan place cts grt route final clock eco views signoff \
	check-fourstate check-slvt check-clock check-clock-cts check-clock-grt check-layers check-scan \
	ci-flow ci-grid ci-grid-VDD ci-grid-VSS check-floorplan check-floorplan-test check-spares-test spare-fit timing power-sources model bench \
	check-abstract check-abstract-test check-gds check-gds-test check-derive liberty-check
FORCE:

# platform
PLATFORM_SCRIPTS := scripts/platform/derive.tcl scripts/platform/check.tcl

# the platform serves both levels, so its stamp is the base's. another
# level keeps a copy of it, rewritten only when it differs, for its own
# synthesis stamp
PLATFORM_STAMP := $(BUILD)/flow/stamps/platform.sum

$(PLATFORM_STAMP): FORCE
	$(call stamp_in,$(BUILD)/flow/stamps,platform,$(PLATFORM_SCRIPTS),$(KIT_DIR))

ifneq ($(LEVEL),erat)
$(STAMPS)/platform.sum: $(PLATFORM_OUT)/derived
	@mkdir -p $(STAMPS)
	cmp -s $(PLATFORM_STAMP) $@ || cp $(PLATFORM_STAMP) $@

$(STAMPS)/synth.sum: $(STAMPS)/platform.sum
endif

$(PLATFORM_OUT)/derived: $(PLATFORM_STAMP)
	tclsh scripts/platform/derive.tcl $(KIT_DIR) $(PLATFORM_OUT) M7
	PLATFORM_DIR=$(PLATFORM_OUT) KIT_DIR=$(KIT_DIR) TOP_LAYER=M7 \
		$(OPENROAD) scripts/platform/check.tcl > $(BUILD)/platform/check.log 2>&1 \
		|| { tail -40 $(BUILD)/platform/check.log; exit 1; }
	@grep "check:" $(BUILD)/platform/check.log
	cp $< $@

platform: $(PLATFORM_OUT)/derived

# synthesis
SYNTH_INPUTS = $(RTL_ABS) flow/config.mk flow/synth.mk constraints/erat_func.sdc $(STAMPS)/platform.sum

$(STAMPS)/synth.sum: FORCE $(PLATFORM_OUT)/derived
	@test -n "$(RTL_ABS)" || { echo "no RTL files: give RTL_FILES or design.json"; exit 1; }
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(RTL_ABS))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	@mkdir -p $(WORK)
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth \
		> $(WORK)/synth.log 2>&1 || { tail -40 $(WORK)/synth.log; exit 1; }
	@grep -m1 -E "^ +[0-9]+ .* cells$$" $(WORK)/reports/asap7/erat/base/synth_stat.txt

synth: $(RESULTS)/1_synth.odb

# floorplan
FLOORPLAN_SCRIPTS := flow/core_size.tcl flow/macro_place.tcl flow/tapcell.tcl \
	flow/scan_swap.tcl flow/m7_reserve.tcl flow/pdn.tcl flow/pins.tcl

$(WORK)/floorplan/core_area.mk: $(RESULTS)/1_synth.odb flow/core_size.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	ERAT_SYNTH_ODB=$(RESULTS)/1_synth.odb ERAT_CORE_AREA_MK=$@ \
		$(OPENROAD) flow/core_size.tcl > $(WORK)/floorplan/core_size.log 2>&1 \
		|| { tail -20 $(WORK)/floorplan/core_size.log; exit 1; }
	@grep "core_size:" $(WORK)/floorplan/core_size.log

$(STAMPS)/floorplan.sum: FORCE $(RESULTS)/1_synth.odb $(WORK)/floorplan/core_area.mk
	$(call stamp,floorplan,$(RESULTS)/1_synth.odb $(WORK)/floorplan/core_area.mk $(FLOORPLAN_SCRIPTS) flow/config.mk flow/floorplan.mk constraints/erat_func.sdc,$(DONT_USE))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan \
		> $(WORK)/floorplan.log 2>&1 || { tail -40 $(WORK)/floorplan.log; exit 1; }

floorplan: $(RESULTS)/2_floorplan.odb

# placement
PLACE_SCRIPTS := flow/global_place_hooks.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/global_connect.tcl

$(STAMPS)/place.sum: FORCE $(RESULTS)/2_floorplan.odb
	$(call stamp,place,$(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) flow/config.mk flow/place.mk constraints/erat_func.sdc,$(DONT_USE))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-place \
		> $(WORK)/place.log 2>&1 || { tail -40 $(WORK)/place.log; exit 1; }

place: $(RESULTS)/3_place.odb

# clock tree, routing and final
# these stages run as the flow variant "layout", from a copy of the placed
# database, and each is rerun when the content of its inputs changes
LAYOUT := $(WORK)/results/asap7/erat/layout
LAYOUT_LOGS := $(WORK)/logs/asap7/erat/layout
ORFS_LAYOUT = $(ORFS) FLOW_VARIANT=layout DONT_USE_CELLS="$(DONT_USE)" $(LEVEL_CTS_HOOK)

CTS_SCRIPTS := flow/cts_macro_clocks.tcl flow/cts_repair.tcl $(LEVEL_CTS_SCRIPTS)
GRT_SCRIPTS := flow/grt_layers.tcl flow/grt_modes.tcl
FINAL_SCRIPTS := flow/final_corners.tcl

$(STAMPS)/cts.sum: FORCE $(RESULTS)/3_place.odb
	$(call stamp,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_SCRIPTS) flow/config.mk flow/cts.mk constraints/erat_func.sdc,$(DONT_USE))

$(LAYOUT)/4_cts.odb: $(STAMPS)/cts.sum
	@mkdir -p $(LAYOUT)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(LAYOUT)/
	$(ORFS_LAYOUT) do-cts > $(WORK)/cts.log 2>&1 || { tail -40 $(WORK)/cts.log; exit 1; }
	@grep "^cts_repair:" $(LAYOUT_LOGS)/4_1_cts.log
	@$(MAKE) --no-print-directory check-clock-cts

cts: $(LAYOUT)/4_cts.odb

# the tree's figures on placement estimates (clock wires as M5) and on
# global routes are reported without a verdict. on the release build the
# placement estimate put level-3 branches 11 to 15 ps off their routed
# delays both ways, and global route put every branch 24 to 44 ps late, so
# neither can pass or stop a tree. the clock stage after routing measures it
# on extracted wires, and sign-off's clock check holds it to the targets.
# a check that cannot measure still stops the flow
check-clock-cts:
	ERAT_ODB=$(LAYOUT)/4_cts.odb ERAT_SDC=constraints/erat_func.sdc ERAT_CLOCK_VERDICT=none \
		$(CHECK_OPENROAD) scripts/checks/clock_tree.tcl

check-clock-grt:
	ERAT_ODB=$(LAYOUT)/5_1_grt.odb ERAT_SDC=constraints/erat_func.sdc ERAT_CLOCK_ESTIMATE=global_routing \
		ERAT_CLOCK_VERDICT=none $(CHECK_OPENROAD) scripts/checks/clock_tree.tcl

$(STAMPS)/grt.sum: FORCE $(LAYOUT)/4_cts.odb
	$(call stamp,grt,$(LAYOUT)/4_cts.odb $(LAYOUT)/4_cts.sdc $(GRT_SCRIPTS) flow/config.mk flow/route.mk,$(DONT_USE))

$(LAYOUT)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS_LAYOUT) do-5_1_grt > $(WORK)/grt.log 2>&1 || { tail -40 $(WORK)/grt.log; exit 1; }
	@$(MAKE) --no-print-directory check-clock-grt

grt: $(LAYOUT)/5_1_grt.odb

$(LAYOUT)/5_route.odb: $(LAYOUT)/5_1_grt.odb
	$(HEAVY) $(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		> $(WORK)/route.log 2>&1 || { tail -40 $(WORK)/route.log; exit 1; }

route: $(LAYOUT)/5_route.odb

$(STAMPS)/final.sum: FORCE $(LAYOUT)/5_route.odb
	$(call stamp,final,$(LAYOUT)/5_route.odb $(FINAL_SCRIPTS) flow/config.mk flow/final.mk,$(DONT_USE))

# the GDS is streamed from the DEF in the variant's own folder, where the
# layer map of the derived platform finds its LEFs
$(LAYOUT)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS_LAYOUT) do-final do-gds > $(WORK)/final.log 2>&1 || { tail -40 $(WORK)/final.log; exit 1; }
	@grep "^final_corners:" $(LAYOUT_LOGS)/6_report.log
	$(call signoff_links,layout)

final: $(LAYOUT)/6_final.gds

# sign-off inputs
# the sign-off configuration reads the final database and GDS at the base
# variant's paths, which point at the latest of the layout and the ECO
define signoff_links
	ln -sfn ../$(1)/6_final.odb $(RESULTS)/6_final.odb
	ln -sfn ../$(1)/6_final.gds $(RESULTS)/6_final.gds
	ln -sfn ../$(1)/6_final.v $(RESULTS)/6_final.v
endef

# clock balance
# the tree is balanced on the extracted delays of its routed wires. the
# plan resizes named clock buffers on the layout's SPEF at SS, the clock
# check reads the tree and those buffers at SS and FF, and the round routes
# the changed nets again, extracts and reads once more. a skew still over the target
# is left to sign-off's clock check, and a reading without figures stops make
CLOCK := $(WORK)/results/asap7/erat/clock
CLOCK_LOGS := $(WORK)/logs/asap7/erat/clock
CLOCK_SCRIPTS := flow/clock_balance.tcl flow/clock_eco.tcl flow/wire_joints.tcl scripts/checks/clock_session.tcl scripts/checks/clock_tree.tcl

define clock_reading
	ERAT_ODB=$(1) ERAT_SPEF=$(2) ERAT_SDC=constraints/erat_func.sdc ERAT_CLOCK_VERDICT=none \
		ERAT_CLOCK_BUFFERS="$$(cut -d' ' -f1 $(CLOCK)/plan.txt)" \
		$(CHECK_OPENROAD) scripts/checks/clock_tree.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep "^clock_tree:" $(3)
	@grep -q "^clock_tree: REPORT core_clk slow skew" $(3)
endef

$(STAMPS)/clock.sum: FORCE $(LAYOUT)/6_final.gds
	$(call stamp,clock,$(LAYOUT)/6_final.odb $(CLOCK_SCRIPTS) flow/config.mk constraints/erat_func.sdc,$(DONT_USE))

# one round of the clock stage: the plan on a routed database and its
# SPEF, then the resized buffers legalized and routed again. arguments:
# start database, its SPEF, log stem
define clock_round
	ERAT_ODB=$(1) ERAT_SPEF=$(2) ERAT_CLOCK_PLAN=$(CLOCK)/plan.txt \
		DONT_USE_CELLS="$(DONT_USE)" $(CHECK_OPENROAD) flow/clock_balance.tcl > $(CLOCK)/balance.log 2>&1 \
		|| { grep "^clock_balance:" $(CLOCK)/balance.log; tail -5 $(CLOCK)/balance.log; exit 1; }
	@grep "^clock_balance:" $(CLOCK)/balance.log
	$(call clock_reading,$(1),$(2),$(CLOCK)/before.log)
	@if [ -s $(CLOCK)/plan.txt ]; then \
		rm -f $(CLOCK)/clock_failed_nets.txt $(CLOCK)/clock_clear.txt $(CLOCK_LOGS)/clock_eco.log; \
		for attempt in 1 2 3; do \
			echo "clock: attempt $$attempt"; \
			rm -f $(CLOCK)/clock_failed_nets.txt; \
			if $(HEAVY) $(ORFS) FLOW_VARIANT=clock DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/clock_eco.tcl \
				RUN_LOG_NAME_STEM=$(3)_attempt$$attempt ERAT_CLOCK_ODB=$(1) \
				ERAT_CLOCK_PLAN=$(CLOCK)/plan.txt ERAT_CLOCK_CLEAR=$(CLOCK)/clock_clear.txt > /dev/null 2>&1; then \
				cp $(CLOCK_LOGS)/$(3)_attempt$$attempt.log $(CLOCK_LOGS)/clock_eco.log; break; \
			fi; \
			grep "^clock_eco:\|^Error\|ERROR" $(CLOCK_LOGS)/$(3)_attempt$$attempt.log; \
			grep -q "DRT-1231" $(CLOCK_LOGS)/$(3)_attempt$$attempt.log || exit 1; \
			test -s $(CLOCK)/clock_failed_nets.txt || exit 1; \
			if [ $$attempt = 1 ]; then cp $(CLOCK)/clock_failed_nets.txt $(CLOCK)/clock_clear.txt; \
			else echo all > $(CLOCK)/clock_clear.txt; fi; \
		done; test -f $(CLOCK_LOGS)/clock_eco.log || { echo "clock: detailed route failed in every attempt"; exit 1; }; \
		grep "^clock_eco:\|DRT-0199\|Total number of violations" $(CLOCK_LOGS)/clock_eco.log; \
		grep -q "^clock_eco: done" $(CLOCK_LOGS)/clock_eco.log || exit 1; \
	else \
		echo "clock: the plan changes no buffer, the layout goes on as it is"; \
		cp $(1) $(CLOCK)/6_final.odb && cp $(2) $(CLOCK)/6_final.spef; \
	fi
	$(call clock_reading,$(CLOCK)/6_final.odb,$(CLOCK)/6_final.spef,$(CLOCK)/after.log)
endef

# a second round runs only when the first one's routed tree misses a target,
# since the plan judges the SPEF from before its own reroute. it starts from
# the first round's database and extraction, which are kept as round1_*
$(CLOCK)/6_final.odb: $(STAMPS)/clock.sum
	@mkdir -p $(CLOCK)
	rm -f $(CLOCK)/6_final.odb $(CLOCK)/6_final.spef $(CLOCK)/plan.txt $(CLOCK)/round1_*
	$(call clock_round,$(LAYOUT)/6_final.odb,$(LAYOUT)/6_final.spef,clock_eco)
	ERAT_ODB=$(CLOCK)/6_final.odb ERAT_SPEF=$(CLOCK)/6_final.spef ERAT_SDC=constraints/erat_func.sdc \
		$(CHECK_OPENROAD) scripts/checks/clock_tree.tcl > $(CLOCK)/verdict.log 2>&1; \
		status=$$?; grep "^clock_tree: \(PASS\|FAIL\)" $(CLOCK)/verdict.log; \
		if [ $$status -ne 0 ] && ! grep -q "^clock_tree: FAIL .*(over: " $(CLOCK)/verdict.log; then tail -20 $(CLOCK)/verdict.log; exit 1; fi; \
		if [ $$status -ne 0 ]; then \
			for file in 6_final.odb 6_final.spef 6_final.sdc plan.txt balance.log before.log after.log verdict.log; do \
				mv $(CLOCK)/$$file $(CLOCK)/round1_$$file || exit 1; \
			done; \
			echo "clock: second round"; \
		fi
	@if [ -f $(CLOCK)/round1_6_final.odb ]; then \
		$(MAKE) --no-print-directory clock-round2; \
	fi

.PHONY: clock-round2
clock-round2:
	$(call clock_round,$(CLOCK)/round1_6_final.odb,$(CLOCK)/round1_6_final.spef,clock_eco_round2)

clock: $(CLOCK)/6_final.odb

# eco
# one round of repair on the clock stage's routed database, written as the flow
# variant "eco". it is timed with sign-off's own SPEF where sign-off
# extracted that database, else with the SPEF of its final report
ECO := $(WORK)/results/asap7/erat/eco
ECO_LOGS := $(WORK)/logs/asap7/erat/eco
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)
ERAT_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE)"

$(STAMPS)/eco.sum: FORCE $(CLOCK)/6_final.odb
	$(call stamp,eco,$(CLOCK)/6_final.odb flow/eco.tcl flow/eco_accept.tcl flow/wire_joints.tcl flow/config.mk constraints/erat_func.sdc,$(DONT_USE))

$(ECO)/6_final.gds: $(STAMPS)/eco.sum
	@mkdir -p $(ECO)
	rm -f $(ECO)/6_1_fill.odb $(ECO)/eco_failed_nets.txt $(ECO)/eco_clear.txt $(ECO_LOGS)/eco.log
	@for attempt in 1 2 3; do \
		echo "eco: attempt $$attempt"; \
		rm -f $(ECO)/eco_failed_nets.txt; \
		if $(HEAVY) $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_attempt$$attempt \
			ERAT_ECO_ODB=$(CLOCK)/6_final.odb ERAT_PARASITICS=$(ERAT_PARASITICS) \
			ERAT_ECO_CLEAR=$(ECO)/eco_clear.txt > /dev/null 2>&1; then \
			cp $(ECO_LOGS)/eco_attempt$$attempt.log $(ECO_LOGS)/eco.log; break; \
		fi; \
		grep "^eco:\|^Error\|ERROR" $(ECO_LOGS)/eco_attempt$$attempt.log; \
		grep -q "DRT-1231" $(ECO_LOGS)/eco_attempt$$attempt.log || exit 1; \
		if [ $$attempt = 1 -a -s $(ECO)/eco_failed_nets.txt ]; then \
			cp $(ECO)/eco_failed_nets.txt $(ECO)/eco_clear.txt; \
		else \
			echo all > $(ECO)/eco_clear.txt; \
		fi; \
	done; test -f $(ECO_LOGS)/eco.log || { echo "eco: detailed route failed in every attempt"; exit 1; }
	@grep "^eco:" $(ECO_LOGS)/eco.log
	@grep -q "^eco: done" $(ECO_LOGS)/eco.log
	$(ORFS_ECO) do-6_report do-gds > $(WORK)/eco_final.log 2>&1 || { tail -40 $(WORK)/eco_final.log; exit 1; }
	@grep "^final_corners:" $(ECO_LOGS)/6_report.log
	$(call signoff_links,eco)

eco: $(ECO)/6_final.gds

# the round's acceptance on its own database and extraction, with the
# drivers that the case names set to weaker sizes
.PHONY: check-eco-accept-test
check-eco-accept-test: $(ECO)/6_1_fill.odb $(ECO)/eco_end.spef
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/tests/cases/eco_accept.tcl RUN_LOG_NAME_STEM=eco_accept_bad \
		ERAT_ECO_ODB=$(ECO)/6_1_fill.odb ERAT_ECO_SPEF=$(ECO)/eco_end.spef \
		ERAT_ECO_SIZES=$(ROOT)/tests/cases/eco_accept_bad.txt > /dev/null 2>&1; test $$? -ne 0
	@grep "^eco_accept:\|FAIL" $(ECO_LOGS)/eco_accept_bad.log
	@grep -q "^eco: FAIL slew _48043_/B" $(ECO_LOGS)/eco_accept_bad.log
	@grep -q "^eco: FAIL slew place11832/A" $(ECO_LOGS)/eco_accept_bad.log
	@grep -q "^eco: FAIL slew _47541_/B" $(ECO_LOGS)/eco_accept_bad.log
	@grep -q "^Error: .*failures on the round's own extraction" $(ECO_LOGS)/eco_accept_bad.log
	@echo "check-eco-accept-test: the weakened drivers are rejected"

# the joining of wires cut on their own pin shapes, on wires built over the
# SE bar of SDFHx1: a cut with no extension is joined over the same metal,
# one with a via on it is left and named
.PHONY: check-wire-joints-test
check-wire-joints-test: $(PLATFORM_OUT)/derived
	@mkdir -p $(BUILD)/tests
	ERAT_TECH_LEF=$(TECH_LEF) ERAT_CELL_LEF=$(PLATFORM_OUT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(CHECK_OPENROAD) tests/cases/wire_joints.tcl > $(BUILD)/tests/wire_joints.log 2>&1 \
		|| { grep "wire_joints" $(BUILD)/tests/wire_joints.log; tail -5 $(BUILD)/tests/wire_joints.log; exit 1; }
	@grep "^wire_joints" $(BUILD)/tests/wire_joints.log
	@grep -q "^wire_joints_case: every case as expected" $(BUILD)/tests/wire_joints.log

# eco 1
# the parity counters cleared by read. the RTL and testbench patches in eco/
# are applied to a copy under build/, never to the checkout, and the copy's
# file list names the patched sources. the bench-only copy takes the
# testbench patch alone, to run the new bench on the release 1.1 RTL
ECO1 := $(BUILD)/eco1
ECO1_PATCHES := eco/erat_eco1_rtl.patch eco/erat_eco1_tb.patch
ECO1_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

define eco1_copy
	rm -rf $(ECO1)/$(1)
	@mkdir -p $(ECO1)/$(1)
	cp -r rtl tb design.json $(ECO1)/$(1)/
	for patch in $(2); do patch -p1 -s -d $(ECO1)/$(1) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [sys.argv[2] + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO1)/$(1)/design.json build/eco1/$(1)/
endef

$(STAMPS)/eco1_src.sum: FORCE
	$(call stamp,eco1_src,$(ECO1_SOURCES) $(ECO1_PATCHES),)

$(ECO1)/src/design.json: $(STAMPS)/eco1_src.sum
	$(call eco1_copy,src,$(ECO1_PATCHES))

$(ECO1)/bench_only/design.json: $(STAMPS)/eco1_src.sum
	$(call eco1_copy,bench_only,eco/erat_eco1_tb.patch)

eco1-src: $(ECO1)/src/design.json $(ECO1)/bench_only/design.json

# synthesis of the patched copy, with the base's settings, as the flow
# variant "eco1", whose folder then takes the ECO's own databases
ECO1_RESULTS := $(WORK)/results/asap7/erat/eco1
ECO1_LOGS := $(WORK)/logs/asap7/erat/eco1
ORFS_ECO1 = $(ORFS) FLOW_VARIANT=eco1
ECO1_RTL = $$($(PYTHON_EXE) -c 'import json; print(" ".join("$(ROOT)/" + f for f in json.load(open("$(ECO1)/src/design.json"))["files"]))')

$(STAMPS)/eco1_synth.sum: FORCE $(ECO1)/src/design.json $(PLATFORM_OUT)/derived
	$(call stamp,eco1_synth,$(ECO1)/src/design.json $(ECO1)/src/rtl/*.sv flow/config.mk flow/synth.mk constraints/erat_func.sdc $(STAMPS)/platform.sum,$(SYNTH_DONT_USE))

$(ECO1_RESULTS)/1_synth.odb: $(STAMPS)/eco1_synth.sum
	@mkdir -p $(WORK)
	$(ORFS_ECO1) DONT_USE_CELLS="$(SYNTH_DONT_USE)" ERAT_RTL_FILES="$(ECO1_RTL)" \
		do-yosys-canonicalize do-yosys do-1_synth > $(WORK)/eco1_synth.log 2>&1 || { tail -40 $(WORK)/eco1_synth.log; exit 1; }
	@grep -m1 -E "^ +[0-9]+ .* cells$$" $(WORK)/reports/asap7/erat/eco1/synth_stat.txt

eco1-synth: $(ECO1_RESULTS)/1_synth.odb

# the ECO stage
# the changed registers' fan-in cones are copied from the patched netlist
# into the ECO round's routed database, and the old cones' dead gates are
# removed. this is an all-layer ECO, since the layout has no spare cells
ECO1_REGISTERS := ^u_config\.parity_count[01]\[[0-9]+\]$$
ECO1_LEFS := $(PLATFORM_OUT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_OUT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_OUT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram_256x64.lef

$(STAMPS)/eco1.sum: FORCE $(ECO)/6_final.gds $(ECO1_RESULTS)/1_synth.odb
	$(call stamp,eco1,$(ECO)/6_final.odb $(ECO)/6_final.spef $(RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v \
		flow/eco1_cone.py flow/eco1.tcl flow/eco_accept.tcl flow/wire_joints.tcl flow/config.mk flow/final.mk constraints/erat_func.sdc,$(DONT_USE) $(ECO1_REGISTERS))

$(ECO1_RESULTS)/6_final.gds: $(STAMPS)/eco1.sum
	@mkdir -p $(ECO1_LOGS)
	rm -f $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/eco1_cone.py --base $(RESULTS)/1_2_yosys.v --patched $(ECO1_RESULTS)/1_2_yosys.v \
		--lef $(ECO1_LEFS) --registers '$(ECO1_REGISTERS)' --plan $(ECO1_RESULTS)/eco1_plan.tcl \
		> $(ECO1_LOGS)/eco1_cone.log; status=$$?; cat $(ECO1_LOGS)/eco1_cone.log; test $$status -eq 0
	$(HEAVY) $(ORFS_ECO1) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
		ERAT_ECO_ODB=$(ECO)/6_final.odb ERAT_ECO_SPEF=$(ECO)/6_final.spef ERAT_ECO1_PLAN=$(ECO1_RESULTS)/eco1_plan.tcl \
		ERAT_ECO1_CHANGES=$(ECO1_RESULTS)/eco1_changes.txt > /dev/null 2>&1; \
		status=$$?; grep "^eco1:\|^Error\|ERROR\|DRT-0199\|Total number of violations" $(ECO1_LOGS)/eco1.log; test $$status -eq 0
	@grep -q "^eco1: done" $(ECO1_LOGS)/eco1.log
	$(ORFS_ECO1) DONT_USE_CELLS="$(DONT_USE)" do-6_report do-gds > $(WORK)/eco1_final.log 2>&1 || { tail -40 $(WORK)/eco1_final.log; exit 1; }
	@grep "^final_corners:" $(ECO1_LOGS)/6_report.log

eco1: $(ECO1_RESULTS)/6_final.gds

# sign-off of the ECO'd block, and the project's own checks on its
# database, each run whatever the others gave
signoff-eco1: eco1 $(POWER_SOURCES)
	status=0; \
	$(call record_run,signoff/erat_eco1.toml,$(BUILD)/signoff/erat_eco1); \
	$(HEAVY) signoff run signoff/erat_eco1.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/erat_eco1 || status=1; \
	$(MAKE) --no-print-directory check-eco1 || status=1; \
	exit $$status

check-eco1: $(ECO1)/src/design.json
	status=0; \
	ERAT_DESIGN=$(ECO1_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl || status=1; \
	ERAT_ODB=$(ECO1_RESULTS)/6_final.odb ERAT_SDC=constraints/erat_func.sdc $(CHECK_OPENROAD) scripts/checks/clock_tree.tcl || status=1; \
	ERAT_ODB=$(ECO1_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/checks/layer_use.tcl || status=1; \
	ERAT_NETLIST=$(ECO1_RESULTS)/6_final.v $(CHECK_OPENROAD) scripts/checks/scan_flush.tcl || status=1; \
	ERAT_ODB=$(ECO1_RESULTS)/6_final.odb ERAT_PLACED_ODB=$(RESULTS)/3_place.odb $(SPARE_CHECK) || status=1; \
	$(MAKE) --no-print-directory check-fourstate-eco1 || status=1; \
	exit $$status

# hand-off views of the ECO'd block, written and checked as the base's
ECO1_VIEWS := $(BUILD)/views_eco1

eco1-views: eco1
	@mkdir -p $(ECO1_VIEWS)
	$(ORFS_ECO1) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract \
		ERAT_VIEW=abstract ERAT_VIEW_ODB=$(ECO1_RESULTS)/6_final.odb ERAT_VIEWS=$(ECO1_VIEWS) > /dev/null 2>&1 \
		|| { grep "^views:" $(ECO1_LOGS)/views_abstract.log; exit 1; }
	@grep "^views:" $(ECO1_LOGS)/views_abstract.log
	test -s $(ECO1_VIEWS)/erat.lef -a -s $(ECO1_VIEWS)/erat.v -a -s $(ECO1_VIEWS)/erat_slow.spef -a -s $(ECO1_VIEWS)/erat_fast.spef
	grep -v "^set_driving_cell" constraints/erat_func.sdc > $(ECO1_VIEWS)/erat_func_model.sdc
	for corner in slow fast; do \
		$(ORFS_ECO1) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
			ERAT_VIEW=liberty ERAT_VIEW_ODB=$(ECO1_RESULTS)/6_final.odb ERAT_VIEWS=$(ECO1_VIEWS) \
			ERAT_SDC=$(ECO1_VIEWS)/erat_func_model.sdc > /dev/null 2>&1 \
			|| { grep "^views:" $(ECO1_LOGS)/views_$$corner.log; exit 1; }; \
		grep "^views:" $(ECO1_LOGS)/views_$$corner.log; \
		test -s $(ECO1_VIEWS)/erat_$$corner.lib || exit 1; \
	done
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_VIEWS)/erat.gds
	cp constraints/erat_func.sdc $(ECO1_VIEWS)/erat_func.sdc
	cp constraints/erat_shift.sdc $(ECO1_VIEWS)/erat_shift.sdc
	cp scripts/platform/derive.tcl $(ECO1_VIEWS)/derive_platform.tcl
	ERAT_ODB=$(ECO1_RESULTS)/6_final.odb ERAT_LAYER_REPORT=$(ECO1_VIEWS)/layer_use.csv \
		$(CHECK_OPENROAD) scripts/checks/layer_use.tcl > $(ECO1_VIEWS)/layer_use.log 2>&1; \
		grep "^layer_use:" $(ECO1_VIEWS)/layer_use.log
	@grep -q "^layer_use: PASS" $(ECO1_VIEWS)/layer_use.log
	$(MAKE) --no-print-directory check-gds check-derive check-abstract VIEWS=$(ECO1_VIEWS)

# the ECO'd block's Liberty views against its own timing, written to a
# table file of their own beside release 1.1's
eco1-liberty-check:
	ERAT_VIEWS=$(ECO1_VIEWS) ERAT_RECORD=$(ROOT)/runs/liberty_check_eco1_tables.txt ERAT_BUILD="$(LIBERTY_BUILD), ECO 1" \
		$(CHECK_OPENROAD) scripts/checks/liberty_ports.tcl > $(ECO1_VIEWS)/liberty_ports.log 2>&1; \
		status=$$?; grep "^liberty_ports:" $(ECO1_VIEWS)/liberty_ports.log; test $$status -eq 0

# picture of the level's routed block for the README and runs/
LEVEL_PICTURE = $(if $(filter erat8,$(LEVEL)),runs/erat8.png,runs/routed.png)

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen ERAT_ODB=$(RESULTS)/6_final.odb ERAT_PNG=$(ROOT)/$(LEVEL_PICTURE) \
		openroad -no_init -exit scripts/picture.tcl > $(WORK)/picture.log 2>&1 || { tail -5 $(WORK)/picture.log; exit 1; }
	@ls -l $(LEVEL_PICTURE)

# picture of the ECO's new cells for runs/eco1.rst
eco1-picture: eco1
	QT_QPA_PLATFORM=offscreen ERAT_ODB=$(ECO1_RESULTS)/6_final.odb ERAT_PNG=$(ROOT)/runs/eco1.png \
		openroad -no_init -exit scripts/picture_eco1.tcl > $(ECO1_LOGS)/picture.log 2>&1 || { tail -5 $(ECO1_LOGS)/picture.log; exit 1; }
	@grep "^picture_eco1:" $(ECO1_LOGS)/picture.log

# the patched testbench must fail on the release 1.1 RTL
eco1-bench-base: $(ECO1)/bench_only/design.json
	signoff run signoff/erat_eco1.toml -D copy=bench_only --only design,bench -j 8 \
		--out $(BUILD)/signoff/erat_eco1_bench_base > $(BUILD)/signoff/erat_eco1_bench_base.log 2>&1; \
		status=$$?; tail -n 30 $(BUILD)/signoff/erat_eco1_bench_base.log; test $$status -ne 0
	@grep -q "^SIGNOFF FAIL" $(BUILD)/signoff/erat_eco1_bench_base.log
	@echo "eco1-bench-base: the patched testbench fails on the release 1.1 RTL"

eco1-bench: $(ECO1)/src/design.json
	signoff run signoff/erat_eco1.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/erat_eco1_bench

check-fourstate-eco2: $(BUILD)/eco2/src/design.json
	python3 scripts/checks/fourstate.py --work $(BUILD)/checks/fourstate_eco2 \
		--rtl $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO2)/src/design.json"))["files"]))')

check-fourstate-eco1: $(ECO1)/src/design.json
	python3 scripts/checks/fourstate.py --work $(BUILD)/checks/fourstate_eco1 \
		--rtl $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO1)/src/design.json"))["files"]))')


# eco 2
# replacement mode 3 holds the selector. the copy takes ECO 1's patches and
# then ECO 2's, under build/eco2, and the bench-only copy ECO 1's RTL with
# both testbench patches
ECO2 := $(BUILD)/eco2
ECO2_PATCHES := eco/erat_eco1_rtl.patch eco/erat_eco1_tb.patch eco/erat_eco2_rtl.patch eco/erat_eco2_tb.patch
ECO2_BENCH_PATCHES := eco/erat_eco1_rtl.patch eco/erat_eco1_tb.patch eco/erat_eco2_tb.patch

define eco2_copy
	rm -rf $(ECO2)/$(1)
	@mkdir -p $(ECO2)/$(1)
	cp -r rtl tb design.json $(ECO2)/$(1)/
	for patch in $(2); do patch -p1 -s -d $(ECO2)/$(1) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [sys.argv[2] + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO2)/$(1)/design.json build/eco2/$(1)/
endef

$(STAMPS)/eco2_src.sum: FORCE
	$(call stamp,eco2_src,$(ECO1_SOURCES) $(ECO2_PATCHES),)

$(ECO2)/src/design.json: $(STAMPS)/eco2_src.sum
	$(call eco2_copy,src,$(ECO2_PATCHES))

$(ECO2)/bench_only/design.json: $(STAMPS)/eco2_src.sum
	$(call eco2_copy,bench_only,$(ECO2_BENCH_PATCHES))

.PHONY: eco2-src eco2-bench-base eco2-bench
eco2-src: $(ECO2)/src/design.json $(ECO2)/bench_only/design.json

# the patched testbench must fail on ECO 1's RTL
eco2-bench-base: $(ECO2)/bench_only/design.json
	signoff run signoff/erat_eco2.toml -D copy=bench_only --only design,bench -j 8 \
		--out $(BUILD)/signoff/erat_eco2_bench_base > $(BUILD)/signoff/erat_eco2_bench_base.log 2>&1; \
		status=$$?; tail -n 30 $(BUILD)/signoff/erat_eco2_bench_base.log; test $$status -ne 0
	@grep -q "^SIGNOFF FAIL" $(BUILD)/signoff/erat_eco2_bench_base.log
	@echo "eco2-bench-base: the patched testbench fails on ECO 1's RTL"

eco2-bench: $(ECO2)/src/design.json
	signoff run signoff/erat_eco2.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/erat_eco2_bench

# synthesis of the twice-patched copy, with the base's settings, as the flow
# variant "eco2"
ECO2_RESULTS := $(WORK)/results/asap7/erat/eco2
ECO2_LOGS := $(WORK)/logs/asap7/erat/eco2
ORFS_ECO2 = $(ORFS) FLOW_VARIANT=eco2
ECO2_RTL = $$($(PYTHON_EXE) -c 'import json; print(" ".join("$(ROOT)/" + f for f in json.load(open("$(ECO2)/src/design.json"))["files"]))')

$(STAMPS)/eco2_synth.sum: FORCE $(ECO2)/src/design.json $(PLATFORM_OUT)/derived
	$(call stamp,eco2_synth,$(ECO2)/src/design.json $(ECO2)/src/rtl/*.sv flow/config.mk flow/synth.mk constraints/erat_func.sdc $(STAMPS)/platform.sum,$(SYNTH_DONT_USE))

$(ECO2_RESULTS)/1_synth.odb: $(STAMPS)/eco2_synth.sum
	@mkdir -p $(WORK)
	$(ORFS_ECO2) DONT_USE_CELLS="$(SYNTH_DONT_USE)" ERAT_RTL_FILES="$(ECO2_RTL)" \
		do-yosys-canonicalize do-yosys do-1_synth > $(WORK)/eco2_synth.log 2>&1 || { tail -40 $(WORK)/eco2_synth.log; exit 1; }
	@grep -m1 -E "^ +[0-9]+ .* cells$$" $(WORK)/reports/asap7/erat/eco2/synth_stat.txt

# the plan on synthesized netlists alone, as CI runs it: ECO 1's synthesis
# stands in for the layout. it must find and prove the rewiring, and each bad
# input of tests/cases must stop it with its own check's FAIL line. a gate
# changed and a register renamed fail the unpatched check, and the found
# plan with its function inverted fails the patched check and the proof
ECO2_PLAN = $(PYTHON_EXE) flow/eco2_plan.py --base $(ECO1_RESULTS)/1_2_yosys.v --patched $(ECO2_RESULTS)/1_2_yosys.v \
	--liberty $(ECO2_LIBERTY) --spares '^spare_'
ECO2_PLAN_TESTS := $(BUILD)/tests/eco2_plan

# $(1) case, $(2) arguments of the plan, $(3) and $(4) lines that its log must hold
define eco2_plan_case
	$(ECO2_PLAN) $(2) --plan $(ECO2_PLAN_TESTS)/$(1).json --work $(ECO2_PLAN_TESTS)/$(1) \
		> $(ECO2_PLAN_TESTS)/$(1).log 2>&1; status=$$?; grep "^eco2_plan: FAIL" $(ECO2_PLAN_TESTS)/$(1).log; \
		if [ $$status -eq 0 ]; then echo "check-eco2-plan: the plan passed on the $(1) case"; exit 1; fi
	@for line in $(3) $(4); do grep -q "^eco2_plan: FAIL $$line" $(ECO2_PLAN_TESTS)/$(1).log || \
		{ echo "check-eco2-plan: the $(1) case did not fail with \"$$line\""; exit 1; }; done
endef

# incremental synthesis
# ABC lays out unchanged logic afresh on every run, and a parity tree of 52
# inputs laid out one way cannot be proved equal to one laid out another way
# within sign-off's conflict limit. the layout keeps ECO 1's logic, so
# sign-off compares it with ECO 1's synthesis in which the cones of the
# registers that ECO 2 changes come from the patched synthesis. the netlist
# must equal the patched synthesis at every compared point
ECO2_INCREMENTAL := $(ECO2_RESULTS)/1_2_yosys_incremental.v
ECO2_SYNTHESES = --base $(ECO1_RESULTS)/1_2_yosys.v --patched $(ECO2_RESULTS)/1_2_yosys.v --liberty $(ECO2_LIBERTY) --spares '^spare_'

$(ECO2_INCREMENTAL): $(ECO1_RESULTS)/1_synth.odb $(ECO2_RESULTS)/1_synth.odb flow/eco2_plan.py
	rm -f $@
	$(PYTHON_EXE) flow/eco2_plan.py $(ECO2_SYNTHESES) --incremental $@.tmp > $(WORK)/eco2_incremental.log 2>&1; \
		status=$$?; cat $(WORK)/eco2_incremental.log; test $$status -eq 0
	mv $@.tmp $@

.PHONY: eco2-incremental check-eco2-incremental
eco2-incremental: $(ECO2_INCREMENTAL)

# ECO 1's synthesis itself must fail the check, at the changed registers
check-eco2-incremental: $(ECO2_INCREMENTAL)
	$(PYTHON_EXE) flow/eco2_plan.py $(ECO2_SYNTHESES) --incremental-check $(ECO1_RESULTS)/1_2_yosys.v \
		> $(WORK)/eco2_incremental_bad.log 2>&1; status=$$?; tail -n 1 $(WORK)/eco2_incremental_bad.log; test $$status -ne 0
	@grep -q "^eco2_plan: FAIL .*1_2_yosys.v differs from the patched synthesis at 10 points" $(WORK)/eco2_incremental_bad.log
	@echo "check-eco2-incremental: the incremental synthesis is written and checked, and ECO 1's synthesis fails the check"

.PHONY: check-eco2-plan
check-eco2-plan: $(ECO1_RESULTS)/1_synth.odb $(ECO2_RESULTS)/1_synth.odb
	@mkdir -p $(ECO2_PLAN_TESTS)
	$(ECO2_PLAN) --layout $(ECO1_RESULTS)/1_2_yosys.v --plan $(ECO2_PLAN_TESTS)/synth.json --work $(ECO2_PLAN_TESTS)/synth \
		> $(ECO2_PLAN_TESTS)/synth.log 2>&1; status=$$?; tail -n 4 $(ECO2_PLAN_TESTS)/synth.log; test $$status -eq 0
	@grep -q "^eco2_plan: checked on .* fresh vectors: the patched layout equals the patched synthesis" $(ECO2_PLAN_TESTS)/synth.log
	@grep -q "^eco2_plan: proved by a SAT miter: the patched layout equals the patched synthesis" $(ECO2_PLAN_TESTS)/synth.log
	$(PYTHON_EXE) tests/cases/eco2_plan_bad.py nor $(ECO1_RESULTS)/1_2_yosys.v $(ECO2_PLAN_TESTS)/nor.v
	$(call eco2_plan_case,nor,--layout $(ECO2_PLAN_TESTS)/nor.v,"the unpatched layout differs")
	$(PYTHON_EXE) tests/cases/eco2_plan_bad.py rename $(ECO1_RESULTS)/1_2_yosys.v $(ECO2_PLAN_TESTS)/rename.v
	$(call eco2_plan_case,rename,--layout $(ECO2_PLAN_TESTS)/rename.v,"the unpatched layout differs")
	$(PYTHON_EXE) tests/cases/eco2_plan_bad.py invert $(ECO2_PLAN_TESTS)/synth.json $(ECO2_PLAN_TESTS)/invert_plan.json
	$(call eco2_plan_case,invert,--layout $(ECO1_RESULTS)/1_2_yosys.v --replay $(ECO2_PLAN_TESTS)/invert_plan.json,"the patched layout differs","the proof finds")
	@echo "check-eco2-plan: the plan holds and is proved on the synthesized netlists, and stops on each bad input"

.PHONY: eco2-synth eco2 signoff-eco2 check-eco2 eco2-views eco2-liberty-check eco2-picture eco2-masks check-fourstate-eco2
eco2-synth: $(ECO2_RESULTS)/1_synth.odb

# the metal-only stage
# the plan finds the points that the patched synthesis changes and the
# smallest rewiring of ECO 1's layout that gives them, built from spare
# gates. the edit takes free spares for it, the route runs on a scratch copy
# in which every other net is fixed, and its wires are spliced into the
# edited database. M7 and V6 are held, so the route stops at M6
ECO2_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_OUT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
	$(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
ECO2_TOP_LAYER := M6
ECO2_LEFS = $(TECH_LEF) $(ECO1_LEFS)
ECO2_SCRIPTS := flow/eco2_plan.py flow/eco2_edit.py

$(STAMPS)/eco2.sum: FORCE $(ECO1_RESULTS)/6_final.gds $(ECO2_RESULTS)/1_synth.odb
	$(call stamp,eco2,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_2_yosys.v \
		$(ECO2_SCRIPTS) flow/config.mk flow/final.mk,$(DONT_USE) $(ECO2_TOP_LAYER))

$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/eco2.sum
	@mkdir -p $(ECO2_LOGS)
	rm -f $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/eco2_plan.py --base $(ECO1_RESULTS)/1_2_yosys.v --patched $(ECO2_RESULTS)/1_2_yosys.v \
		--layout $(ECO1_RESULTS)/6_final.v --liberty $(ECO2_LIBERTY) --spares '^spare_' \
		--plan $(ECO2_RESULTS)/eco2_plan.json --work $(ECO2_RESULTS)/eco2_proof > $(ECO2_LOGS)/eco2_plan.log; \
		status=$$?; cat $(ECO2_LOGS)/eco2_plan.log; test $$status -eq 0
	ERAT_ECO2_PHASE=edit ERAT_ECO_ODB=$(ECO1_RESULTS)/6_final.odb ERAT_ECO2_PLAN=$(ECO2_RESULTS)/eco2_plan.json \
		ERAT_ECO2_EDITED=$(ECO2_RESULTS)/eco2_edited.odb ERAT_ECO2_CHANGES=$(ECO2_RESULTS)/eco2_changes.txt \
		openroad -python -exit -no_init -threads $(NUM_CORES) flow/eco2_edit.py > $(ECO2_LOGS)/eco2_edit.log 2>&1; \
		status=$$?; grep "^eco2_edit:" $(ECO2_LOGS)/eco2_edit.log; test $$status -eq 0
	ERAT_ECO2_PHASE=crop ERAT_ECO2_EDITED=$(ECO2_RESULTS)/eco2_edited.odb ERAT_ECO2_CHANGES=$(ECO2_RESULTS)/eco2_changes.txt \
		ERAT_ECO2_SCRATCH=$(ECO2_RESULTS)/eco2_scratch.odb \
		openroad -python -exit -no_init -threads $(NUM_CORES) flow/eco2_edit.py > $(ECO2_LOGS)/eco2_crop.log 2>&1; \
		status=$$?; grep "^eco2_edit:" $(ECO2_LOGS)/eco2_crop.log; test $$status -eq 0
	ERAT_ECO2_PHASE=route ERAT_ECO2_CHANGES=$(ECO2_RESULTS)/eco2_changes.txt ERAT_ECO2_SCRATCH=$(ECO2_RESULTS)/eco2_scratch.odb \
		ERAT_ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) ERAT_ECO2_LEFS="$(ECO2_LEFS)" \
		openroad -python -exit -no_init -threads $(NUM_CORES) flow/eco2_edit.py > $(ECO2_LOGS)/eco2_route.log 2>&1; \
		status=$$?; grep "^eco2_edit:\|ERROR\|DRT-0199" $(ECO2_LOGS)/eco2_route.log; test $$status -eq 0
	ERAT_ECO2_PHASE=splice ERAT_ECO2_EDITED=$(ECO2_RESULTS)/eco2_edited.odb ERAT_ECO2_CHANGES=$(ECO2_RESULTS)/eco2_changes.txt \
		ERAT_ECO2_SCRATCH=$(ECO2_RESULTS)/eco2_scratch.odb ERAT_ECO2_OUT=$(ECO2_RESULTS)/6_1_fill.odb \
		openroad -python -exit -no_init -threads $(NUM_CORES) flow/eco2_edit.py > $(ECO2_LOGS)/eco2_splice.log 2>&1; \
		status=$$?; grep "^eco2_edit:" $(ECO2_LOGS)/eco2_splice.log; test $$status -eq 0
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO2) DONT_USE_CELLS="$(DONT_USE)" do-6_report do-gds > $(WORK)/eco2_final.log 2>&1 || { tail -40 $(WORK)/eco2_final.log; exit 1; }
	@grep "^final_corners:" $(ECO2_LOGS)/6_report.log
	@grep -q "^final_corners: fast hold worst" $(ECO2_LOGS)/6_report.log
	@if grep -q "^final_corners: .* worst -" $(ECO2_LOGS)/6_report.log; then \
		echo "eco2: the change misses timing on its own extraction"; exit 1; fi

eco2: $(ECO2_RESULTS)/6_final.gds

# sign-off of ECO 2 and the project's checks on its database, the spare
# reserve among them, each run whatever the others gave
signoff-eco2: eco2 $(ECO2_INCREMENTAL) $(POWER_SOURCES)
	status=0; \
	$(call record_run,signoff/erat_eco2.toml,$(BUILD)/signoff/erat_eco2); \
	$(HEAVY) signoff run signoff/erat_eco2.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/erat_eco2 || status=1; \
	$(MAKE) --no-print-directory check-eco2 || status=1; \
	exit $$status

check-eco2: $(ECO2)/src/design.json
	status=0; \
	ERAT_DESIGN=$(ECO2_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl || status=1; \
	ERAT_ODB=$(ECO2_RESULTS)/6_final.odb ERAT_SDC=constraints/erat_func.sdc $(CHECK_OPENROAD) scripts/checks/clock_tree.tcl || status=1; \
	ERAT_ODB=$(ECO2_RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/checks/layer_use.tcl || status=1; \
	ERAT_NETLIST=$(ECO2_RESULTS)/6_final.v $(CHECK_OPENROAD) scripts/checks/scan_flush.tcl || status=1; \
	ERAT_ODB=$(ECO2_RESULTS)/6_final.odb ERAT_PLACED_ODB=$(RESULTS)/3_place.odb ERAT_SPARES_USED=$(ECO2_RESULTS)/eco2_changes.txt \
		$(SPARE_CHECK) || status=1; \
	$(MAKE) --no-print-directory check-spares-final-test || status=1; \
	$(MAKE) --no-print-directory check-fourstate-eco2 || status=1; \
	exit $$status

# hand-off views of ECO 2, written and checked as the base's
ECO2_VIEWS := $(BUILD)/views_eco2

eco2-views: eco2
	@mkdir -p $(ECO2_VIEWS)
	$(ORFS_ECO2) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract \
		ERAT_VIEW=abstract ERAT_VIEW_ODB=$(ECO2_RESULTS)/6_final.odb ERAT_VIEWS=$(ECO2_VIEWS) > /dev/null 2>&1 \
		|| { grep "^views:" $(ECO2_LOGS)/views_abstract.log; exit 1; }
	@grep "^views:" $(ECO2_LOGS)/views_abstract.log
	test -s $(ECO2_VIEWS)/erat.lef -a -s $(ECO2_VIEWS)/erat.v -a -s $(ECO2_VIEWS)/erat_slow.spef -a -s $(ECO2_VIEWS)/erat_fast.spef
	grep -v "^set_driving_cell" constraints/erat_func.sdc > $(ECO2_VIEWS)/erat_func_model.sdc
	for corner in slow fast; do \
		$(ORFS_ECO2) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
			ERAT_VIEW=liberty ERAT_VIEW_ODB=$(ECO2_RESULTS)/6_final.odb ERAT_VIEWS=$(ECO2_VIEWS) \
			ERAT_SDC=$(ECO2_VIEWS)/erat_func_model.sdc > /dev/null 2>&1 \
			|| { grep "^views:" $(ECO2_LOGS)/views_$$corner.log; exit 1; }; \
		grep "^views:" $(ECO2_LOGS)/views_$$corner.log; \
		test -s $(ECO2_VIEWS)/erat_$$corner.lib || exit 1; \
	done
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_VIEWS)/erat.gds
	cp constraints/erat_func.sdc $(ECO2_VIEWS)/erat_func.sdc
	cp constraints/erat_shift.sdc $(ECO2_VIEWS)/erat_shift.sdc
	cp scripts/platform/derive.tcl $(ECO2_VIEWS)/derive_platform.tcl
	ERAT_ODB=$(ECO2_RESULTS)/6_final.odb ERAT_LAYER_REPORT=$(ECO2_VIEWS)/layer_use.csv \
		$(CHECK_OPENROAD) scripts/checks/layer_use.tcl > $(ECO2_VIEWS)/layer_use.log 2>&1; \
		grep "^layer_use:" $(ECO2_VIEWS)/layer_use.log
	@grep -q "^layer_use: PASS" $(ECO2_VIEWS)/layer_use.log
	$(MAKE) --no-print-directory check-gds check-derive check-abstract VIEWS=$(ECO2_VIEWS)

# ECO 2's Liberty views against its own timing
eco2-liberty-check:
	ERAT_VIEWS=$(ECO2_VIEWS) ERAT_RECORD=$(ROOT)/runs/liberty_check_eco2_tables.txt ERAT_BUILD="$(LIBERTY_BUILD), ECO 2" \
		$(CHECK_OPENROAD) scripts/checks/liberty_ports.tcl > $(ECO2_VIEWS)/liberty_ports.log 2>&1; \
		status=$$?; grep "^liberty_ports:" $(ECO2_VIEWS)/liberty_ports.log; test $$status -eq 0

# masks that ECO 2 changed, by a GDS comparison with ECO 1's layout, for
# the specification's masks paragraph
eco2-masks: eco2
	$(PYTHON_EXE) scripts/mask_diff.py $(ECO1_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(ECO2_LOGS)/mask_diff.log 2>&1 \
		|| { tail -3 $(ECO2_LOGS)/mask_diff.log; exit 1; }
	( echo "# generated by 'make eco2-masks' (scripts/mask_diff.py): ECO 1's final GDS against ECO 2's"; \
		cat $(ECO2_LOGS)/mask_diff.log ) > runs/eco2_masks.txt
	@grep "layers that differ" runs/eco2_masks.txt

# picture of the ECO window with the used spares, for runs/eco2.rst
eco2-picture: eco2
	QT_QPA_PLATFORM=offscreen ERAT_ODB=$(ECO2_RESULTS)/6_final.odb ERAT_ECO2_CHANGES=$(ECO2_RESULTS)/eco2_changes.txt ERAT_PNG=$(ROOT)/runs/eco2.png \
		openroad -no_init -exit scripts/picture_eco2.tcl > $(ECO2_LOGS)/picture.log 2>&1 || { tail -5 $(ECO2_LOGS)/picture.log; exit 1; }
	@grep "^picture_eco2:" $(ECO2_LOGS)/picture.log

# views
# each Liberty file is written in a session with its corner alone, from a
# copy of the SDC without set_driving_cell, because the driving cell would
# be counted into every arc of the model. the abstract session comes first,
# since it writes the SPEF that the Liberty sessions read. the RC rules of
# the kit have one corner, so both SPEF files hold the same extraction
CHECK_OPENROAD := openroad -exit -no_init -threads 2

views: eco
	@mkdir -p $(VIEWS)
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_abstract \
		ERAT_VIEW=abstract ERAT_VIEW_ODB=$(RESULTS)/6_final.odb ERAT_VIEWS=$(VIEWS) > /dev/null 2>&1 \
		|| { grep "^views:" $(LAYOUT_LOGS)/views_abstract.log; exit 1; }
	@grep "^views:" $(LAYOUT_LOGS)/views_abstract.log
	test -s $(VIEWS)/erat.lef -a -s $(VIEWS)/erat.v -a -s $(VIEWS)/erat_slow.spef -a -s $(VIEWS)/erat_fast.spef
	grep -v "^set_driving_cell" constraints/erat_func.sdc > $(VIEWS)/erat_func_model.sdc
	for corner in slow fast; do \
		$(ORFS_LAYOUT) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
			ERAT_VIEW=liberty ERAT_VIEW_ODB=$(RESULTS)/6_final.odb ERAT_VIEWS=$(VIEWS) \
			ERAT_SDC=$(VIEWS)/erat_func_model.sdc > /dev/null 2>&1 \
			|| { grep "^views:" $(LAYOUT_LOGS)/views_$$corner.log; exit 1; }; \
		grep "^views:" $(LAYOUT_LOGS)/views_$$corner.log; \
		test -s $(VIEWS)/erat_$$corner.lib || exit 1; \
	done
	cp -L $(RESULTS)/6_final.gds $(VIEWS)/erat.gds
	cp constraints/erat_func.sdc $(VIEWS)/erat_func.sdc
	cp constraints/erat_shift.sdc $(VIEWS)/erat_shift.sdc
	cp scripts/platform/derive.tcl $(VIEWS)/derive_platform.tcl
	klayout -zz -r flow/picture.py -rd gds=$(VIEWS)/erat.gds \
		-rd lyp=$(PLATFORM_OUT)/KLayout/asap7.lyp -rd png=$(VIEWS)/erat.png
	ERAT_ODB=$(RESULTS)/6_final.odb ERAT_LAYER_REPORT=$(VIEWS)/layer_use.csv \
		$(CHECK_OPENROAD) scripts/checks/layer_use.tcl > $(VIEWS)/layer_use.log 2>&1; \
		grep "^layer_use:" $(VIEWS)/layer_use.log
	@grep -q "^layer_use: PASS" $(VIEWS)/layer_use.log
	$(MAKE) --no-print-directory check-gds check-derive check-abstract

# hand-off checks
# the abstract is read with the seven-layer technology alone and held to
# the floorplan's pins, straps and reservation. the GDS is held to the
# layer plan. the technology set-up script runs as handed off, from the
# views folder into a scratch folder, and must give the platform that the
# flow used
TECH_LEF := $(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef

check-abstract:
	ERAT_LEF=$(VIEWS)/erat.lef ERAT_TECH_LEF=$(TECH_LEF) \
		$(CHECK_OPENROAD) scripts/checks/abstract.tcl > $(VIEWS)/abstract.log 2>&1; \
		status=$$?; grep "^abstract:" $(VIEWS)/abstract.log; test $$status -eq 0
	@grep -q "^abstract: PASS" $(VIEWS)/abstract.log

# the abstract check must reject the bad abstract that
# tests/cases/abstract_bad.tcl makes from the good one, for each fault
check-abstract-test: $(VIEWS)/erat.lef
	@mkdir -p $(BUILD)/tests
	tclsh tests/cases/abstract_bad.tcl $(VIEWS)/erat.lef $(BUILD)/tests/abstract_bad.lef
	ERAT_LEF=$(BUILD)/tests/abstract_bad.lef ERAT_TECH_LEF=$(TECH_LEF) \
		$(CHECK_OPENROAD) scripts/checks/abstract.tcl > $(BUILD)/tests/abstract_bad.log 2>&1; \
		test $$? -ne 0
	@grep "FAIL" $(BUILD)/tests/abstract_bad.log
	@grep -q "FAIL an obstruction on reserved M7 track 300" $(BUILD)/tests/abstract_bad.log
	@grep -q "FAIL M7 is open over" $(BUILD)/tests/abstract_bad.log
	@grep -q "FAIL pin lookup0_req_valid on M5, not M4 or M6" $(BUILD)/tests/abstract_bad.log
	@grep -q "FAIL layer M8 is not in the seven-layer technology" $(BUILD)/tests/abstract_bad.log
	@echo "check-abstract-test: the bad abstract is rejected"

check-gds:
	$(PYTHON_EXE) scripts/checks/gds_layers.py $(VIEWS)/erat.gds --lyt $(KIT_DIR)/KLayout/asap7.lyt

check-gds-test: $(VIEWS)/erat.gds
	@mkdir -p $(BUILD)/tests
	$(PYTHON_EXE) tests/cases/gds_bad.py $(VIEWS)/erat.gds $(BUILD)/tests/gds_bad.gds
	$(PYTHON_EXE) scripts/checks/gds_layers.py $(BUILD)/tests/gds_bad.gds --lyt $(KIT_DIR)/KLayout/asap7.lyt \
		> $(BUILD)/tests/gds_bad.log 2>&1; test $$? -ne 0
	@cat $(BUILD)/tests/gds_bad.log
	@grep -q "FAIL 1 shapes on M8" $(BUILD)/tests/gds_bad.log
	@grep -q "FAIL M7 shapes on reserved tracks .* track 300" $(BUILD)/tests/gds_bad.log
	@echo "check-gds-test: the bad GDS is rejected"

DERIVE_SCRATCH := $(BUILD)/derive_scratch
DERIVED_FILES := lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl KLayout/asap7.lyt KLayout/asap7.lyp

check-derive:
	rm -rf $(DERIVE_SCRATCH)
	@mkdir -p $(DERIVE_SCRATCH)
	cd $(DERIVE_SCRATCH) && env -i PATH="$$PATH" tclsh $(VIEWS)/derive_platform.tcl $(KIT_DIR) $(DERIVE_SCRATCH)/asap7_7m M7 \
		> $(VIEWS)/derive.log 2>&1 || { cat $(VIEWS)/derive.log; exit 1; }
	@grep "^derive:" $(VIEWS)/derive.log
	PLATFORM_DIR=$(DERIVE_SCRATCH)/asap7_7m KIT_DIR=$(KIT_DIR) TOP_LAYER=M7 \
		$(CHECK_OPENROAD) scripts/platform/check.tcl >> $(VIEWS)/derive.log 2>&1 \
		|| { tail -20 $(VIEWS)/derive.log; exit 1; }
	@grep "^check:" $(VIEWS)/derive.log
	for file in $(DERIVED_FILES); do \
		cmp $(DERIVE_SCRATCH)/asap7_7m/$$file $(PLATFORM_OUT)/$$file || exit 1; \
	done
	@echo "check-derive: the set-up script run alone gives the flow's platform"

# liberty record
# the Liberty views are compared with the block's own timing on the netlist
# and SPEF of the same views, and the tables of runs/liberty_check.rst are
# rewritten. LIBERTY_BUILD names the build that the views came from
LIBERTY_BUILD ?= build of commit $(shell git rev-parse --short HEAD)

LEVEL_LIBERTY_RECORD = $(if $(filter erat8,$(LEVEL)),runs/liberty_check_erat8_tables.txt,runs/liberty_check_tables.txt)

liberty-check:
	ERAT_VIEWS=$(VIEWS) ERAT_RECORD=$(ROOT)/$(LEVEL_LIBERTY_RECORD) ERAT_BUILD="$(LIBERTY_BUILD)" \
		$(CHECK_OPENROAD) scripts/checks/liberty_ports.tcl > $(VIEWS)/liberty_ports.log 2>&1; \
		status=$$?; grep "^liberty_ports:" $(VIEWS)/liberty_ports.log; test $$status -eq 0

# sign-off
# everything is rebuilt to the ECO's GDS, then the sign-off command and the
# project's own checks run. every one runs, and a failure of any fails the
# target
SIGNOFF_ARGS ?= -j $(NUM_CORES)

# a release run compares its figures with runs/signoff.csv and cannot write
# them, so with SIGNOFF_RECORD=1 each level's figures are first recorded by
# a run of their own, over the checks that make them
SIGNOFF_RECORD ?=
RECORD_CHECKS := bench,size,placement,routing,power,slack,sdc,constrained,exceptions
define record_run
	if [ -n "$(SIGNOFF_RECORD)" ]; then \
		$(HEAVY) signoff run $(1) --record --only $(RECORD_CHECKS) -j $(NUM_CORES) --out $(2)_record || status=1; \
	fi
endef

# make signoff builds and signs off every level from one make: erat, then
# erat_eco1 and erat_eco2 on erat's databases, and beside them erat8. its
# own make runs four jobs and goes on past a failure, so every level is
# judged. detailed routes and sign-off runs wait for one of the two heavy
# slots (scripts/heavy_slot.sh), which keeps them within the machine's
# memory. signoff-level is one level's run
.PHONY: signoff-level signoff-erat signoff-erat8 erat8-src signoff-all
ifeq ($(LEVEL),erat)
signoff: $(PLATFORM_OUT)/derived
	$(MAKE) --no-print-directory -k -j 4 signoff-all

signoff-all: signoff-level signoff-eco1 signoff-eco2 signoff-erat8

signoff-erat: signoff-level signoff-eco1 signoff-eco2
endif

signoff-level: eco $(POWER_SOURCES)
	status=0; \
	$(call record_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT)); \
	$(HEAVY) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k check-fourstate check-slvt check-clock check-layers check-scan check-spares-final || status=1; \
	exit $$status

check-fourstate:
	python3 scripts/checks/fourstate.py --work $(CHECKS_WORK)/fourstate \
		--rtl $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))["files"]))')

check-slvt:
	ERAT_DESIGN=$(RESULTS)/6_final.odb $(CHECK_OPENROAD) scripts/checks/slvt_share.tcl

check-clock:
	ERAT_ODB=$(RESULTS)/6_final.odb ERAT_SDC=constraints/erat_func.sdc ERAT_WORK=$(CHECKS_WORK) \
		$(CHECK_OPENROAD) scripts/checks/clock_tree.tcl

check-layers:
	ERAT_ODB=$(RESULTS)/6_final.odb ERAT_LAYER_REPORT=$(CHECKS_WORK)/layer_use.csv \
		$(CHECK_OPENROAD) scripts/checks/layer_use.tcl

# the spare reserve of the final database against the placed one
SPARE_CHECK := openroad -python -exit -no_init -threads 2 scripts/checks/spare_reserve.py

.PHONY: check-spares-final check-spares-final-test
check-spares-final:
	@mkdir -p $(CHECKS_WORK)
	ERAT_ODB=$(RESULTS)/6_final.odb ERAT_PLACED_ODB=$(RESULTS)/3_place.odb $(SPARE_CHECK) > $(CHECKS_WORK)/spare_reserve.log 2>&1; \
		status=$$?; grep "^spare_reserve:" $(CHECKS_WORK)/spare_reserve.log; test $$status -eq 0

# without ECO 2's list of used spares, its database must fail the check
check-spares-final-test:
	@mkdir -p $(BUILD)/tests
	ERAT_ODB=$(ECO2_RESULTS)/6_final.odb ERAT_PLACED_ODB=$(RESULTS)/3_place.odb $(SPARE_CHECK) \
		> $(BUILD)/tests/spare_reserve_bad.log 2>&1; test $$? -ne 0
	@grep "^spare_reserve: FAIL" $(BUILD)/tests/spare_reserve_bad.log
	@grep -q "^spare_reserve: FAIL .* unused spare outputs not open" $(BUILD)/tests/spare_reserve_bad.log
	@echo "check-spares-final-test: ECO 2's used spares fail the check when they are not listed"

check-scan:
	ERAT_NETLIST=$(RESULTS)/6_final.v ERAT_WORK=$(CHECKS_WORK)/scan_flush \
		$(CHECK_OPENROAD) scripts/checks/scan_flush.tcl

# erat8
# the derivative's copy: the RTL and testbench of release 1.1 with the
# patches of ECO 1 and then the derivative's own, applied under
# build/erat8/src, never to the checkout. its design.json names the
# patched files
ERAT8 := $(BUILD)/erat8
ERAT8_PATCHES := eco/erat_eco1_rtl.patch eco/erat_eco1_tb.patch eco/erat8_ways.patch eco/erat8_tb.patch
ERAT8_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

$(BUILD)/stamps/erat8_src.sum: FORCE
	$(call stamp_in,$(BUILD)/stamps,erat8_src,$(ERAT8_SOURCES) $(ERAT8_PATCHES),)

$(ERAT8)/src/design.json: $(BUILD)/stamps/erat8_src.sum
	rm -rf $(ERAT8)/src
	@mkdir -p $(ERAT8)/src
	cp -r rtl tb design.json $(ERAT8)/src/
	for patch in $(ERAT8_PATCHES); do patch -p1 -s -d $(ERAT8)/src --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [sys.argv[2] + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ERAT8)/src/design.json build/erat8/src/

erat8-src: $(ERAT8)/src/design.json

# erat8-STAGE runs any target of one level (synth, place, eco, views,
# power-sources, signoff-level, the checks and the rest) for the derivative
ifeq ($(LEVEL),erat)
signoff-erat8: erat8-src $(PLATFORM_OUT)/derived
	$(MAKE) --no-print-directory LEVEL=erat8 signoff-level

erat8-%: erat8-src $(PLATFORM_OUT)/derived
	$(MAKE) --no-print-directory LEVEL=erat8 $*
endif

# checks
# the flow's effective settings are printed by the flow itself, so the
# floorplan check holds the values that the stages used
$(WORK)/settings.txt: FORCE
	@mkdir -p $(WORK)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
		print-MIN_CLK_ROUTING_LAYER print-PLATFORM_DIR print-TECH_LEF print-DIE_AREA \
		print-CORE_AREA print-NUM_CORES print-ASAP7_USE_VT print-DONT_USE_CELLS \
		print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y \
		| grep -v "^make" > $@

check-floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb $(WORK)/settings.txt
	ERAT_ODB=$(RESULTS)/2_floorplan.odb ERAT_STAGE=floorplan ERAT_SETTINGS=$(WORK)/settings.txt \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(WORK)/check_floorplan.log 2>&1; \
		grep "^check_floorplan:" $(WORK)/check_floorplan.log
	ERAT_ODB=$(RESULTS)/3_place.odb ERAT_STAGE=place ERAT_SETTINGS=$(WORK)/settings.txt \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(WORK)/check_place.log 2>&1; \
		grep "^check_floorplan:" $(WORK)/check_place.log
	@grep -q "^check_floorplan: PASS" $(WORK)/check_floorplan.log
	@grep -q "^check_floorplan: PASS" $(WORK)/check_place.log

# the floorplan check must reject the bad floorplan that
# tests/cases/floorplan_bad.tcl makes from the good one, for each of its
# four faults
check-floorplan-test: $(RESULTS)/2_floorplan.odb $(WORK)/settings.txt
	@mkdir -p $(BUILD)/tests
	ERAT_ODB=$(RESULTS)/2_floorplan.odb ERAT_BAD_ODB=$(BUILD)/tests/floorplan_bad.odb \
		$(CHECK_OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/tests/floorplan_bad.log 2>&1
	ERAT_ODB=$(BUILD)/tests/floorplan_bad.odb ERAT_STAGE=floorplan ERAT_SETTINGS=$(WORK)/settings.txt \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/check_floorplan_bad.log 2>&1; \
		test $$? -ne 0
	@grep "FAIL" $(BUILD)/tests/check_floorplan_bad.log
	@grep -q "FAIL .*not flush with the south core edge" $(BUILD)/tests/check_floorplan_bad.log
	@grep -q "FAIL port lookup0_req_valid on the north edge" $(BUILD)/tests/check_floorplan_bad.log
	@grep -q "FAIL .*shape on reserved M7 track 30" $(BUILD)/tests/check_floorplan_bad.log
	@grep -q "FAIL die aspect 1.18" $(BUILD)/tests/check_floorplan_bad.log
	@echo "check-floorplan-test: the bad floorplan is rejected"

# the place stage's spare check must reject a placement without its spare
# cells, one whose reserve tests/cases/spares_bad.tcl has damaged, and one
# whose reserve it has laid out again by the placer's script at
# SPARES_WIDE_PITCH um. every case runs with ERAT_SPARE_PITCH set to that
# pitch, which the check must ignore for the specified 30 um.
# SPARES_ODB names another placed database with spare cells
SPARES_ODB ?= $(RESULTS)/3_place.odb
SPARES_TEST := $(BUILD)/tests/$(LEVEL)_spares
SPARES_WIDE_PITCH := 45

check-spares-test: $(SPARES_ODB) $(WORK)/settings.txt
	@mkdir -p $(BUILD)/tests
	@for case in none damaged wide; do \
		ERAT_ODB=$(SPARES_ODB) ERAT_CASE=$$case ERAT_BAD_ODB=$(SPARES_TEST)_$$case.odb \
			ERAT_SPARE_PITCH=$(SPARES_WIDE_PITCH) \
			$(CHECK_OPENROAD) tests/cases/spares_bad.tcl > $(SPARES_TEST)_$$case.log 2>&1 \
			|| { tail -5 $(SPARES_TEST)_$$case.log; exit 1; }; \
		grep "^spares_bad:" $(SPARES_TEST)_$$case.log; \
		ERAT_ODB=$(SPARES_TEST)_$$case.odb ERAT_STAGE=place ERAT_SETTINGS=$(WORK)/settings.txt \
			ERAT_SPARE_PITCH=$(SPARES_WIDE_PITCH) \
			$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(SPARES_TEST)_$${case}_check.log 2>&1 \
			&& { echo "check-spares-test: the check passed on the $$case case"; exit 1; }; \
		grep "FAIL" $(SPARES_TEST)_$${case}_check.log; \
	done
	@grep -q "FAIL 0 spare groups, the rows call for" $(SPARES_TEST)_none_check.log
	@grep -q "FAIL 0 spare SDFHx1_ASAP7_75t_L" $(SPARES_TEST)_none_check.log
	@grep -q "FAIL no whole spare group, so no reach" $(SPARES_TEST)_none_check.log
	@grep -q "FAIL missing spare groups (1)" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL spare groups not abutted in one row: 0$$" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL 1 spare cells not FIRM: spare_0_nand2_1 (PLACED)" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL .* spare inputs off their group's tie net: spare_1_nor2_0/B" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL .* spare outputs not open: spare_1_inv_0/Y on spares_bad_load" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL chain 3 holds spare flop spare_2_flop_0" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL tie net .* of spare group 4 reaches spare_3_inv_0" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL 1 spare tie nets without dont_touch: spare_low_5$$" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL 1 spare gates or ties without dont_touch: spare_7_nand2_0$$" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL spare_6_inv_0 is a INVx2_ASAP7_75t_L, not INVx1_ASAP7_75t_L" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL spare flop spare_2_flop_0 is clocked from core_clk" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL a row point lies .* from the nearest spare group" $(SPARES_TEST)_damaged_check.log
	@grep -q "FAIL .* spare groups, the rows call for" $(SPARES_TEST)_wide_check.log
	@grep -q "FAIL a row point lies .* over the 30.0 um bound" $(SPARES_TEST)_wide_check.log
	@echo "check-spares-test: the three bad reserves are rejected"

# ECO 1's patched cones mapped by yosys and ABC onto the spare gates alone,
# proved equal to the cones, and held against the spare groups near the
# cells that ECO 1 added
ECO1_PLAN ?= $(ECO1_RESULTS)/eco1_plan.tcl
ECO1_CHANGES ?= $(ECO1_RESULTS)/eco1_changes.txt

spare-fit: $(SPARES_ODB)
	$(PYTHON_EXE) scripts/spare_fit.py --plan $(ECO1_PLAN) --changes $(ECO1_CHANGES) \
		--odb $(SPARES_ODB) --work $(BUILD)/spare_fit

# ci_checks.tcl and report_place.tcl run inside the flow (its "run"
# target), which loads the libraries of each corner. that target pipes
# through tee, so the verdict is read from the log. CI runs the floorplan
# targets beside this one, on the same databases
ci-flow: $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks ERAT_SDC=$(ROOT)/constraints/erat_func.sdc > /dev/null 2>&1
	@grep "^ci_checks:" $(LOGS)/ci_checks.log
	@grep -q "^ci_checks: PASS" $(LOGS)/ci_checks.log

# the supply grid is checked apart from ci_checks.tcl, in a session of its
# own for each net and without the libraries, because check_power_grid
# takes one to two minutes a net and CI checks the nets side by side
GRID_NETS := VDD VSS

ci-grid: $(addprefix ci-grid-,$(GRID_NETS))

$(addprefix ci-grid-,$(GRID_NETS)): ci-grid-%: $(RESULTS)/3_place.odb
	ERAT_ODB=$(RESULTS)/3_place.odb ERAT_NET=$* openroad -exit -no_init -threads 1 flow/ci_grid.tcl \
		> $(WORK)/ci_grid_$*.log 2>&1; grep "^ci_grid:" $(WORK)/ci_grid_$*.log
	@grep -q "^ci_grid: PASS" $(WORK)/ci_grid_$*.log

timing: $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(ROOT)/flow/report_place.tcl \
		RUN_LOG_NAME_STEM=report_place ERAT_SDC=$(ROOT)/constraints/erat_func.sdc \
		ERAT_ODB=$(RESULTS)/3_place.odb ERAT_REPORT=$(WORK)/timing_place.rpt > /dev/null 2>&1
	@grep "^report_place:" $(LOGS)/report_place.log

# the IR-drop feed points that sign-off reads are generated from the
# floorplan and committed. sign-off compares the committed file with the
# one built here
$(POWER_SOURCES): $(RESULTS)/2_floorplan.odb flow/power_sources.tcl
	@mkdir -p $(dir $@)
	( echo "# generated by 'make $(LEVEL_TARGET)power-sources' (flow/power_sources.tcl) from the floorplan database:"; \
	  echo "# the north and south ends of every M7 supply strap, where the top level feeds the block"; \
	  echo "[power]"; \
	  ERAT_ODB=$(RESULTS)/2_floorplan.odb $(CHECK_OPENROAD) flow/power_sources.tcl 2>/dev/null \
	  | sed -n '/^sources\./,/^\]/p' ) > $@.new
	@grep -q "^sources.VDD" $@.new && grep -q "^sources.VSS" $@.new
	mv $@.new $@

power-sources: $(POWER_SOURCES)
	cp $(POWER_SOURCES) $(POWER_COMMITTED)

# verification
# the model and the testbench bring their own rules (model-run, bench-run)
# in these files. without them the targets fail
-include model/model.mk
-include tb/bench.mk

model: model-run
bench: bench-run
