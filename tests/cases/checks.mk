# Bad inputs for the project's own checks. Each target builds one under
# build/checks-cases from a design input and runs its check, which must fail.
# usage: make -f tests/cases/checks.mk all (or one target), from the root

PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads 2
RESULTS ?= build/flow/results/asap7/erat/base
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
CTS_ODB ?= build/flow/results/asap7/erat/layout/4_cts.odb
ROUTED_ODB ?= $(RESULTS)/6_final.odb
SCAN_NETLIST ?= $(RESULTS)/6_final.v
CASES := build/checks-cases

RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The check's own lines are printed. A pass on a bad input stops make.
define expect_fail
	@$(1) > $(CASES)/$@.log 2>&1; status=$$?; grep -h "^$(2)" $(CASES)/$@.log; \
	if [ $$status -eq 0 ]; then echo "$@: the check passed on a bad input"; exit 1; fi; \
	echo "$@: failed, as it must"
endef

.PHONY: all fourstate-unknown slvt-heavy clock-late-sink layers-reserved-shape \
	scan-broken-link scan-tied-enable scan-spare-flop scan-unstitched

all: fourstate-unknown slvt-heavy clock-late-sink layers-reserved-shape \
	scan-broken-link scan-tied-enable scan-spare-flop scan-unstitched

# scan_out driven unknown
fourstate-unknown:
	@mkdir -p $(CASES)/fourstate
	sed -e "s/assign scan_out = 16'd0;/assign scan_out = 16'bx;/" rtl/erat.sv > $(CASES)/fourstate/erat.sv
	@grep -q "16'bx" $(CASES)/fourstate/erat.sv || { echo "$@: no scan_out tie in rtl/erat.sv"; exit 1; }
	$(call expect_fail,$(PYTHON_EXE) scripts/checks/fourstate.py --work $(CASES)/fourstate \
		--rtl $(patsubst rtl/erat.sv,$(CASES)/fourstate/erat.sv,$(RTL_FILES)),fourstate:)

# every second LVT cell made SLVT
slvt-heavy:
	@mkdir -p $(CASES)
	awk '$$1 ~ /_ASAP7_75t_L$$/ && ++count % 2 == 0 { sub(/_L$$/, "_SL", $$1) } { print }' \
		$(SYNTH_NETLIST) > $(CASES)/slvt_heavy.v
	$(call expect_fail,ERAT_DESIGN=$(CASES)/slvt_heavy.v $(OPENROAD) scripts/checks/slvt_share.tcl,slvt_share:)

# six delay cells before one flop's clock pin
clock-late-sink:
	@mkdir -p $(CASES)
	ERAT_ODB=$(CTS_ODB) ERAT_CASE_OUT=$(CASES)/late_sink.odb $(OPENROAD) tests/cases/clock_tree/late_sink.tcl | grep late_sink
	$(call expect_fail,ERAT_ODB=$(CASES)/late_sink.odb $(OPENROAD) scripts/checks/clock_tree.tcl,clock_tree:)

# a signal wire and via on reserved M7 track 300
layers-reserved-shape:
	@mkdir -p $(CASES)
	ERAT_ODB=$(ROUTED_ODB) ERAT_CASE_OUT=$(CASES)/reserved_shape.odb $(OPENROAD) tests/cases/layer_use/reserved_shape.tcl | grep reserved_shape
	$(call expect_fail,ERAT_ODB=$(CASES)/reserved_shape.odb ERAT_LAYER_REPORT=$(CASES)/layer_use.csv \
		$(OPENROAD) scripts/checks/layer_use.tcl,layer_use:)

# chain 3 cut after its first flop
scan-broken-link:
	@mkdir -p $(CASES)
	ERAT_NETLIST=$(SCAN_NETLIST) ERAT_CASE=link ERAT_CASE_OUT=$(CASES)/scan_link.v $(OPENROAD) tests/cases/scan_flush/break_chain.tcl | grep break_chain
	$(call expect_fail,ERAT_NETLIST=$(CASES)/scan_link.v ERAT_WORK=$(CASES)/scan_link \
		$(OPENROAD) scripts/checks/scan_flush.tcl,scan_flush:)

# the second flop of chain 3 with its scan enable tied low
scan-tied-enable:
	@mkdir -p $(CASES)
	ERAT_NETLIST=$(SCAN_NETLIST) ERAT_CASE=enable ERAT_CASE_OUT=$(CASES)/scan_enable.v $(OPENROAD) tests/cases/scan_flush/break_chain.tcl | grep break_chain
	$(call expect_fail,ERAT_NETLIST=$(CASES)/scan_enable.v ERAT_WORK=$(CASES)/scan_enable \
		$(OPENROAD) scripts/checks/scan_flush.tcl,scan_flush:)

# a spare flop put into chain 3 after its first flop. it shifts like any
# other, so the trace must name it
scan-spare-flop:
	@mkdir -p $(CASES)
	ERAT_NETLIST=$(SCAN_NETLIST) ERAT_CASE=spare ERAT_CASE_OUT=$(CASES)/scan_spare.v $(OPENROAD) tests/cases/scan_flush/break_chain.tcl | grep break_chain
	$(call expect_fail,ERAT_NETLIST=$(CASES)/scan_spare.v ERAT_WORK=$(CASES)/scan_spare \
		$(OPENROAD) scripts/checks/scan_flush.tcl,scan_flush:)
	@grep -q "FAIL chain 3 holds spare flop" $(CASES)/$@.log

# the synthesized netlist, which has no chains
scan-unstitched:
	$(call expect_fail,ERAT_NETLIST=$(SYNTH_NETLIST) ERAT_WORK=$(CASES)/scan_synth \
		$(OPENROAD) scripts/checks/scan_flush.tcl,scan_flush:)
