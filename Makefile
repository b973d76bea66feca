include tools/tools.mk

THREADS ?= 8
BUILD ?= build
RTL_FILES ?= rtl/penichel_pkg.sv $(filter-out rtl/penichel_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
NETLIST := $(SYNTH_DIR)/penichel_utc.synth.v
PLACED := $(LAYOUT_DIR)/3_2_detail_place
SIGNOFF_CONFIG := signoff/penichel_utc.toml

.PHONY: synth floorplan place picture eqcheck early check-floorplan bench ci FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage depends on the checksums of its inputs, and a checksum file is rewritten only when
# the content changes, so touching a file or rebuilding it unchanged redoes nothing.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum < $< | cmp -s - $@ || md5sum < $< > $@

FORCE:

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))

# LAYOUT STAGES
FLOW_ENV := FLOW_DIR=$(CURDIR)/flow FLOW_RESULTS=$(abspath $(LAYOUT_DIR)) FLOW_THREADS=$(THREADS) \
    FLOW_SDC=$(CURDIR)/$(FUNC_SDC) FLOW_NETLIST=$(abspath $(NETLIST))
FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(FUNC_SDC)
run_stage = mkdir -p $(LAYOUT_DIR) && $(FLOW_ENV) $(call layout,flow/$(1).tcl,$(LAYOUT_DIR)/$(2).log)

$(LAYOUT_DIR)/2_1_floorplan.odb: $(call stamp,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON))
	$(call run_stage,floorplan,2_1_floorplan)

$(LAYOUT_DIR)/2_2_macros.odb: $(call stamp,$(LAYOUT_DIR)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON))
	$(call run_stage,macros,2_2_macros)

$(LAYOUT_DIR)/2_3_pins.odb: $(call stamp,$(LAYOUT_DIR)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON))
	$(call run_stage,pins,2_3_pins)

$(LAYOUT_DIR)/2_4_scan.odb: $(call stamp,$(LAYOUT_DIR)/2_3_pins.odb flow/scan_swap.tcl $(FLOW_COMMON))
	$(call run_stage,scan_swap,2_4_scan)

$(LAYOUT_DIR)/2_5_pdn.odb: $(call stamp,$(LAYOUT_DIR)/2_4_scan.odb flow/pdn.tcl $(FLOW_COMMON))
	$(call run_stage,pdn,2_5_pdn)

$(LAYOUT_DIR)/3_1_global_place.odb: $(call stamp,$(LAYOUT_DIR)/2_5_pdn.odb flow/global_place.tcl $(FLOW_COMMON))
	$(call run_stage,global_place,3_1_global_place)

$(PLACED).odb: $(call stamp,$(LAYOUT_DIR)/3_1_global_place.odb flow/detail_place.tcl $(FLOW_COMMON))
	$(call run_stage,detail_place,3_2_detail_place)

# The placement stage writes its DEF and its netlist beside the database.
$(PLACED).def $(PLACED).v: $(PLACED).odb ;

floorplan: $(LAYOUT_DIR)/2_5_pdn.odb

place: $(PLACED).odb

# PICTURE
picture: $(BUILD)/picture/penichel_utc.png

$(BUILD)/picture/penichel_utc.png: $(call stamp,$(PLACED).def flow/picture.tcl)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_PNG=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1

# EQUIVALENCE
# The netlist of the last stage, scan flops, port buffers and repair included, against the RTL.
EQUIV_DIR := $(BUILD)/eqcheck

eqcheck: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(call stamp,$(PLACED).v $(RTL_FILES))
	$(call equivalence,$(EQUIV_DIR),$(PLACED).v,$(SYNTH_DIR)/stages,$(RTL_FILES))
	touch $@

# SIGN-OFF RUNS
early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED).def

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-bench

# FLOORPLAN AND SCAN TARGETS
# The check must pass on the placed design and fail on a copy whose first queue macro is turned
# away from its channel.
check-floorplan: $(PLACED).odb
	FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(PLACED).def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(LAYOUT_DIR)/check_floorplan.log; test $$status -eq 0
	sed -E '0,/^( +- [^ ]+ fakeram_256x128 .*\)) FN ;$$/s//\1 N ;/' $(PLACED).def > $(LAYOUT_DIR)/turned_macro.def
	! cmp -s $(PLACED).def $(LAYOUT_DIR)/turned_macro.def
	FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(LAYOUT_DIR)/turned_macro.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_turned_macro.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LAYOUT_DIR)/check_turned_macro.log; test $$status -ne 0

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) bench
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) eqcheck
