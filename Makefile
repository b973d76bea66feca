include tools/tools.mk

THREADS ?= 8
BUILD ?= build
RTL_FILES ?= rtl/penichel_pkg.sv $(filter-out rtl/penichel_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
NETLIST := $(SYNTH_DIR)/penichel_utc.synth.v
PLACED := $(LAYOUT_DIR)/3_2_detail_place
SIGNOFF_CONFIG := signoff/penichel_utc_compact.toml

.PHONY: synth floorplan place cts route eco vt hold-removal final gds views views-commit hold-report hold-report-fault signoff release picture equivalence early check-floorplan bench ci FORCE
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
FLOW_ENV := FLOW_DIR=$(CURDIR)/flow FLOW_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) FLOW_RESULTS=$(abspath $(LAYOUT_DIR)) FLOW_THREADS=$(THREADS) \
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

$(LAYOUT_DIR)/3_1_scan_stitch.odb: $(call stamp,$(LAYOUT_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call run_stage,scan_stitch,3_1_scan_stitch)

# Spare modules join the placed design on a lattice, outside the macros, halos and channels.
$(LAYOUT_DIR)/3_1_spares.odb: $(call stamp,$(LAYOUT_DIR)/3_1_scan_stitch.odb flow/spares.tcl $(FLOW_COMMON))
	$(call run_stage,spares,3_1_spares)

$(PLACED).odb: $(call stamp,$(LAYOUT_DIR)/3_1_spares.odb flow/detail_place.tcl $(FLOW_COMMON))
	$(call run_stage,detail_place,3_2_detail_place)

# The placement stage writes its DEF and its netlist beside the database.
$(PLACED).def $(PLACED).v: $(PLACED).odb ;

floorplan: $(LAYOUT_DIR)/2_5_pdn.odb

place: $(PLACED).odb

# CLOCK TREE, ROUTING AND FINAL VIEWS
# From the clock tree on, every stage times setup at SS and hold at FF.
FINAL_DIR := $(BUILD)/final
CORNER_COMMON := flow/setup_corners.tcl flow/checks.tcl $(FUNC_SDC)
run_corner_stage = mkdir -p $(LAYOUT_DIR) && $(FLOW_ENV) FLOW_FINAL=$(abspath $(FINAL_DIR)) $(3) \
    $(call layout,flow/$(1).tcl,$(LAYOUT_DIR)/$(2).log)

$(LAYOUT_DIR)/4_cts.odb: $(call stamp,$(PLACED).odb flow/cts.tcl flow/spare_clocks.tcl $(CORNER_COMMON))
	$(call run_corner_stage,cts,4_cts)

$(LAYOUT_DIR)/5_1_global_route.odb: $(call stamp,$(LAYOUT_DIR)/4_cts.odb flow/global_route.tcl $(LAYOUT_HOOKS)/bus_layers.tcl $(CORNER_COMMON))
	$(call run_corner_stage,global_route,5_1_global_route)

$(LAYOUT_DIR)/5_2_route.odb: $(call stamp,$(LAYOUT_DIR)/5_1_global_route.odb flow/route.tcl $(LAYOUT_HOOKS)/bus_layers.tcl $(CORNER_COMMON))
	$(call run_corner_stage,route,5_2_route)

# The last hold misses on the extracted routed wires are mended by a scripted ECO on the routed
# database.
$(LAYOUT_DIR)/5_3_eco.odb: $(call stamp,$(LAYOUT_DIR)/5_2_route.odb flow/eco.tcl $(LAYOUT_HOOKS)/bus_layers.tcl $(CORNER_COMMON))
	$(call run_corner_stage,eco,5_3_eco)

# THRESHOLD VOLTAGE
# Every cell of the data paths and every register goes to RVT, and the paths under the setup
# floor at SS get LVT and then SLVT back, with both modes timed on the extracted routed wires. A
# swap keeps the footprint, so the routing stays. The clock network is left as it is. A second
# session reports the standard-cell leakage at TT before and after, and a third the macro clock
# leads on the stage's extracted wires.
SHIFT_SDC := constraints/shift.sdc

$(LAYOUT_DIR)/5_4_vt.odb: $(call stamp,$(LAYOUT_DIR)/5_3_eco.odb flow/vt_recover.tcl flow/vt_leakage.tcl flow/clock_lead.tcl $(SHIFT_SDC) $(CORNER_COMMON))
	$(call run_corner_stage,vt_recover,5_4_vt,FLOW_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC))
	$(call run_corner_stage,vt_leakage,5_4_vt_leakage)
	$(call run_corner_stage,clock_lead,5_4_vt_clock_lead,FLOW_LEAD_STAGE=5_4_vt)
	grep -h '^vt ' $(LAYOUT_DIR)/5_4_vt.log $(LAYOUT_DIR)/5_4_vt_leakage.log
	grep -h '^macro lead 5_4_vt: FF' $(LAYOUT_DIR)/5_4_vt_clock_lead.log

# HOLD CELL REMOVAL
# The threshold-voltage stage slows the launching registers and the data paths, so some hold
# cells are no longer needed. Each one that every endpoint it feeds can spare in both modes is
# taken out, its nets joined and routed again on the routed database.
$(LAYOUT_DIR)/5_5_hold_removal.odb: $(call stamp,$(LAYOUT_DIR)/5_4_vt.odb flow/hold_removal.tcl $(LAYOUT_HOOKS)/bus_layers.tcl $(SHIFT_SDC) $(CORNER_COMMON))
	$(call run_corner_stage,hold_removal,5_5_hold_removal,FLOW_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC))
	grep -h '^removal' $(LAYOUT_DIR)/5_5_hold_removal.log

$(LAYOUT_DIR)/6_final.odb: $(call stamp,$(LAYOUT_DIR)/5_5_hold_removal.odb flow/finish.tcl $(CORNER_COMMON))
	$(call run_corner_stage,finish,6_final)

# The final stage writes the sign-off DEF and the hand-off netlist, SDC and SPEF beside it.
$(FINAL_DIR)/penichel_utc.def: $(LAYOUT_DIR)/6_final.odb ;

$(FINAL_DIR)/penichel_utc.gds: $(call stamp,$(LAYOUT_DIR)/6_final.odb flow/gds.tcl)
	$(call run_corner_stage,gds,6_gds)

# HAND-OFF VIEWS
# The abstract, the netlists with and without supply pins, and a timing model for the functional
# mode at SS and at FF and for scan shift at SS, each in a session of its own. The hand-off SDC of
# a mode stands alone: its port budgets count from the block's clock ports, where sign-off counts
# them from the mean clock arrival at the registers. The models are built from it without its
# driving cells, and the port resets' checks leave out the clock latency that their bound ignores.
# The abstract and the models are committed under views/, each with a first line
# that names this target and without the writer's own stamp line; the sign-off run compares them
# with the ones built here.
VIEWS_DIR := $(BUILD)/views
VIEW_MODELS := $(VIEWS_DIR)/penichel_utc_func_ss.lib $(VIEWS_DIR)/penichel_utc_func_ff.lib \
    $(VIEWS_DIR)/penichel_utc_shift_ss.lib
run_views = mkdir -p $(VIEWS_DIR) && $(FLOW_ENV) FLOW_FINAL=$(abspath $(FINAL_DIR)) FLOW_VIEWS=$(abspath $(VIEWS_DIR)) \
    FLOW_MODE=$(1) FLOW_CORNER=$(2) $(call layout,flow/views.tcl,$(LAYOUT_DIR)/7_views_$(1)_$(2).log)

$(VIEWS_DIR)/penichel_utc_%.sdc: $(call stamp,constraints/%.sdc)
	mkdir -p $(VIEWS_DIR)
	sed -e '/^source .*sdc.tcl$$/d' -e '/^set \(core\|fabric\)_edge /d' \
	    -e 's/^# Port delays count from the mean clock arrival.*/# Port delays count from the clock ports./' \
	    -e 's/{\*}\$$core_edge/-clock core_clk/' -e 's/{\*}\$$fabric_edge/-clock hclk/' constraints/$*.sdc > $@
	! grep -q -E 'source|at_mean_arrival|_edge' $@

$(VIEWS_DIR)/model_%.sdc: $(VIEWS_DIR)/penichel_utc_%.sdc
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_DIR)/penichel_utc_func_ss.lib $(VIEWS_DIR)/penichel_utc.lef: $(call stamp,$(LAYOUT_DIR)/6_final.odb flow/views.tcl) $(VIEWS_DIR)/model_func.sdc
	$(call run_views,func,ss)
	(echo '/* Generated by make views from the routed block: functional mode at SS. */'; grep -v 'generated-by:' $(VIEWS_DIR)/penichel_utc_func_ss.lib.raw) > $(VIEWS_DIR)/penichel_utc_func_ss.lib
	(echo '# Generated by make views from the routed block: abstract.'; grep -v 'generated-by:' $(VIEWS_DIR)/penichel_utc.lef.raw) > $(VIEWS_DIR)/penichel_utc.lef

$(VIEWS_DIR)/penichel_utc_func_ff.lib: $(call stamp,$(LAYOUT_DIR)/6_final.odb flow/views.tcl) $(VIEWS_DIR)/model_func.sdc
	$(call run_views,func,ff)
	(echo '/* Generated by make views from the routed block: functional mode at FF. */'; grep -v 'generated-by:' $@.raw) > $@

$(VIEWS_DIR)/penichel_utc_shift_ss.lib: $(call stamp,$(LAYOUT_DIR)/6_final.odb flow/views.tcl) $(VIEWS_DIR)/model_shift.sdc
	$(call run_views,shift,ss)
	(echo '/* Generated by make views from the routed block: scan shift at SS. */'; grep -v 'generated-by:' $@.raw) > $@

# Hand-off: GDS, abstract, timing models, netlists, SPEF and SDC. The kit has one set of
# extraction rules, so one SPEF serves both corners. Each view is read back once.
views: $(FINAL_DIR)/penichel_utc.gds $(VIEWS_DIR)/penichel_utc.lef $(VIEW_MODELS) \
        $(VIEWS_DIR)/penichel_utc_func.sdc $(VIEWS_DIR)/penichel_utc_shift.sdc
	cp $(FINAL_DIR)/penichel_utc.gds $(FINAL_DIR)/penichel_utc.spef $(VIEWS_DIR)/
	FLOW_VIEWS=$(abspath $(VIEWS_DIR)) $(call layout,flow/views_read.tcl,$(VIEWS_DIR)/read_layout.log)
	grep '^views:' $(VIEWS_DIR)/read_layout.log
	FLOW_VIEWS=$(abspath $(VIEWS_DIR)) sta -no_init -no_splash -exit flow/views_read_timer.tcl > $(VIEWS_DIR)/read_timer.log 2>&1 || (tail -5 $(VIEWS_DIR)/read_timer.log; exit 1)
	grep '^views:' $(VIEWS_DIR)/read_timer.log
	ls -l $(VIEWS_DIR)

# The committed copies of the abstract and the models.
views-commit: views
	mkdir -p views
	cp $(VIEWS_DIR)/penichel_utc.lef $(VIEW_MODELS) views/

cts: $(LAYOUT_DIR)/4_cts.odb

route: $(LAYOUT_DIR)/5_2_route.odb

eco: $(LAYOUT_DIR)/5_3_eco.odb

vt: $(LAYOUT_DIR)/5_4_vt.odb

hold-removal: $(LAYOUT_DIR)/5_5_hold_removal.odb

final: $(FINAL_DIR)/penichel_utc.def

gds: $(FINAL_DIR)/penichel_utc.gds

# The whole sign-off runs while the project's checks run on the same layout; either failing fails
# the target.
signoff: $(FINAL_DIR)/penichel_utc.gds views
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory project-checks THREADS=4 || status=1; \
	wait $$run || status=1; \
	grep -h -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(BUILD)/signoff/full.log; \
	exit $$status

# RELEASE
# The whole sign-off with the release bars, then the project's checks, on the layout and views
# built from this checkout. A release compares its figures with runs/signoff.csv, which a whole
# run of its own records (signoff run ... --record).
release: $(FINAL_DIR)/penichel_utc.gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(BUILD)/signoff/release || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# A release compares its figures with runs/signoff.csv, which a whole run records.
.PHONY: record

record: $(FINAL_DIR)/penichel_utc.gds views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/record

# PICTURE
picture: $(BUILD)/picture/penichel_utc.png $(BUILD)/picture/penichel_utc_routed.png

$(BUILD)/picture/penichel_utc.png: $(call stamp,$(PLACED).def flow/picture.tcl)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE_PNG=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1

# The routed picture is drawn from the final DEF with the same script.
$(BUILD)/picture/penichel_utc_routed.png: $(call stamp,$(FINAL_DIR)/penichel_utc.def flow/picture.tcl)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FINAL_DIR))/penichel_utc.def PICTURE_PNG=$(abspath $@) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture_routed.log 2>&1

# PIN ORDER
# The pin table is generated from the routed DEF and committed with its generator. The generator
# stops when a through-bus bit is off its height; the fault target moves one bit up by a track.
# Both read the routed DEF as it stands and never rebuild it.
.PHONY: pin-order pin-order-fault
PIN_ORDER_DIR := $(BUILD)/pin_order
ROUTED_DEF := $(FINAL_DIR)/penichel_utc.def
PIN_ORDER_RUN ?= r11

pin-order:
	test -f $(ROUTED_DEF) || (echo "no routed DEF at $(ROUTED_DEF)"; false)
	mkdir -p $(PIN_ORDER_DIR)
	PIN_ORDER_RUN=$(PIN_ORDER_RUN) PIN_ORDER_DEF=$(abspath $(ROUTED_DEF)) PIN_ORDER_RST=$(abspath $(PIN_ORDER_DIR))/pin_order.rst \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl > $(PIN_ORDER_DIR)/pin_order.log 2>&1 \
	    || (tail -5 $(PIN_ORDER_DIR)/pin_order.log; exit 1)
	cp $(PIN_ORDER_DIR)/pin_order.rst doc/pin_order.rst

# Every edge of the final DEF must hold release 1.4's pins in release 1.4's order.
pin-order-check:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/pin_order_check.py flow/pins_release_1.4.tsv $(FINAL_DEF) > $(CHECKS_DIR)/pin_order_check.log 2>&1; \
	    $(call verdict,pin_order_1.4,$(CHECKS_DIR)/pin_order_check.log)

pin-order-check-fault:
	mkdir -p $(CHECKS_DIR)
	sed -E '/^    - tbus_in\[7\] /,/PLACED|FIXED/s/\( ([0-9]+) 8592 \)/( \1 9200 )/' $(FINAL_DEF) > $(CHECKS_DIR)/pin_order_fault.def
	! cmp -s $(FINAL_DEF) $(CHECKS_DIR)/pin_order_fault.def
	python3 scripts/pin_order_check.py flow/pins_release_1.4.tsv $(CHECKS_DIR)/pin_order_fault.def > $(CHECKS_DIR)/pin_order_fault.log 2>&1; \
	    $(call expect_failure,pin_order_1.4,$(CHECKS_DIR)/pin_order_fault.log,tbus_in[7] moved above tbus_in[8])

# The pin table of release 1.4, which the pin stage follows edge by edge and in order.
pin-table:
	mkdir -p $(PIN_ORDER_DIR)
	git show 7fa8825:views/penichel_utc.lef > $(PIN_ORDER_DIR)/release_1.4.lef
	python3 scripts/pin_table.py $(PIN_ORDER_DIR)/release_1.4.lef flow/pins_release_1.4.tsv

pin-order-fault:
	test -f $(ROUTED_DEF) || (echo "no routed DEF at $(ROUTED_DEF)"; false)
	mkdir -p $(PIN_ORDER_DIR)
	rm -f $(PIN_ORDER_DIR)/fault.rst
	sed -E '/^    - tbus_in\[7\] /,/PLACED|FIXED/s/\( ([0-9]+) 8592 \)/( \1 8656 )/' $(ROUTED_DEF) > $(PIN_ORDER_DIR)/fault.def
	! cmp -s $(ROUTED_DEF) $(PIN_ORDER_DIR)/fault.def
	PIN_ORDER_RUN=$(PIN_ORDER_RUN) PIN_ORDER_DEF=$(abspath $(PIN_ORDER_DIR))/fault.def PIN_ORDER_RST=$(abspath $(PIN_ORDER_DIR))/fault.rst \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl > $(PIN_ORDER_DIR)/fault.log 2>&1; \
	    status=$$?; grep -h '^pin_order' $(PIN_ORDER_DIR)/fault.log; \
	    if [ $$status -ne 0 ] && [ ! -e $(PIN_ORDER_DIR)/fault.rst ]; then echo "caught: pin_order fails on tbus_in[7] a track high"; \
	    else echo "MISSED: pin_order does not fail on tbus_in[7] a track high"; false; fi

# EQUIVALENCE
# The netlist of the last stage, scan flops, port buffers and repair included, against the RTL.
EQUIV_DIR := $(BUILD)/equivalence

equivalence: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(call stamp,$(PLACED).v $(RTL_FILES))
	$(call equivalence,$(EQUIV_DIR),$(PLACED).v,$(SYNTH_DIR)/stages,$(RTL_FILES))
	touch $@

# The routed netlist that the release hands off, against the RTL, with the same job. FINAL_DIR,
# SYNTH_DIR (for the hints) and RTL_FILES point it at another release.
.PHONY: equivalence-final
EQUIV_FINAL_DIR := $(BUILD)/equivalence_final

equivalence-final:
	test -s $(FINAL_DIR)/penichel_utc.v || { echo "no routed netlist at $(FINAL_DIR)"; false; }
	$(call equivalence,$(EQUIV_FINAL_DIR),$(FINAL_DIR)/penichel_utc.v,$(SYNTH_DIR)/stages,$(RTL_FILES))

# SIGN-OFF RUNS
early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED).def

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# UNIT BENCHES
# Every bench under tb/unit runs on the simulator from unknown state. It passes when its last line
# is TEST PASS or BENCH PASS and it printed no error.
.PHONY: unit unit-fault
UNIT_DIR := $(BUILD)/unit
UNIT_BENCHES := $(basename $(notdir $(sort $(wildcard tb/unit/*_tb.sv))))
UNIT_MODELS := $(sort $(wildcard macros/*.v)) tb/unit/cells/ICGx1_ASAP7_75t_L.sv

# unit_run BENCH, LOG, RTL files
define unit_run
$(call simulate,$(1),$(2),$(3) $(UNIT_MODELS) tb/unit/$(1).sv); run=$$?; \
if [ $$run -eq 0 ] && tail -1 $(2) | grep -q -E '^(TEST|BENCH) PASS$$' && ! grep -q -E '^(ERROR|TEST FAIL|BENCH FAIL)' $(2); \
then echo "PASS unit $(1)"; else echo "FAIL unit $(1): run status $$run, log $(2)"; false; fi
endef

unit:
	mkdir -p $(UNIT_DIR)
	status=0; for bench in $(UNIT_BENCHES); do \
	    { $(call unit_run,$$bench,$(UNIT_DIR)/$$bench.log,$(RTL_FILES)); } || status=1; done; exit $$status

# Each fault damages the transmitter disable logic, the allocation engine or its length unit in a copy
# of the RTL, and passes only when the bench named with it fails there. handed_walk_dropped,
# triple_bit_lost and table_address_bit_lost are survivors of the sign-off's mutant draw that the
# top-level bench does not reach.
UNIT_FAULT_DIR := $(UNIT_DIR)/fault
UNIT_FAULT_HOLD := s/silence <= tx_disable_next \| \(silence & !start\);/silence <= tx_disable_next;/
UNIT_FAULT_BUSY := s/line_busy <= active \| burst_fire/line_busy <= (active \&\& !silence) | burst_fire/
UNIT_FAULT_HANDED := s/assign walk_abandon = walk_state != K_IDLE \&\& !walk_kept/assign walk_abandon = walk_state != K_IDLE/
UNIT_FAULT_ACCEPTED := s/assign walk_kept = walk_handed \|\| .*;/assign walk_kept = walk_handed;/; \
    s/assign length_kept = length_handed \|\| .*;/assign length_kept = length_handed;/
UNIT_FAULT_UNCOUNTED := s/assign stream_count = walk_coop \&\& /assign stream_count = walk_coop \&\& !walk_coop \&\& /
UNIT_FAULT_TRIPLE := s/divisor_triple <= \{1.b0, divisor_next, 1.b0\} \+ \{2.b00, divisor_next\};/divisor_triple <= ({1\x27b0, divisor_next, 1\x27b0} + {2\x27b00, divisor_next}) \& ~10\x27d64;/
UNIT_FAULT_TABLE := s/\.addr_in \(table_address\[1\]\)/.addr_in ({1\x27b0, table_address[1][6:0]})/
UNIT_FAULT_EQD := s/assign eqd_event = cfg_eqd_write \& \(locked \| lock_load\);/assign eqd_event = cfg_eqd_write \& locked;/
UNIT_FAULT_LATE := s/assign cfg_tx_disable_next = .*/assign cfg_tx_disable_next = cfg_tx_disable;/; \
    s/cfg_tx_disable <= cfg_tx_disable_next;/if (write_ok \& decoded_register[CTRL]) cfg_tx_disable <= command_wdata[2];/

# unit_fault NAME, RTL file, edit, BENCH, description
define unit_fault
rm -rf $(UNIT_FAULT_DIR)/$(1) && mkdir -p $(UNIT_FAULT_DIR)/$(1)/rtl
cp $(RTL_FILES) $(UNIT_FAULT_DIR)/$(1)/rtl/
sed -E -i '$(3)' $(UNIT_FAULT_DIR)/$(1)/rtl/$(2)
! cmp -s rtl/$(2) $(UNIT_FAULT_DIR)/$(1)/rtl/$(2)
$(call unit_run,$(4),$(UNIT_FAULT_DIR)/$(1)/$(4).log,$(addprefix $(UNIT_FAULT_DIR)/$(1)/,$(RTL_FILES))); \
if [ $$? -ne 0 ]; then echo "caught: unit $(4) fails on $(5)"; else echo "MISSED: unit $(4) passes on $(5)"; false; fi
endef

unit-fault:
	$(call unit_fault,silence_not_held,output_stage.sv,$(UNIT_FAULT_HOLD),output_stage_tb,a silence that ends when the bit clears)
	$(call unit_fault,busy_silenced,output_stage.sv,$(UNIT_FAULT_BUSY),correction_pause_tb,line_busy dropped by the silence)
	$(call unit_fault,bit_late,ahb_register_file.sv,$(UNIT_FAULT_LATE),ahb_regs_tb,CTRL[2] taken one edge after its write)
	$(call unit_fault,handed_walk_dropped,alloc_engine.sv,$(UNIT_FAULT_HANDED),alloc_engine_lead_tb,a handed-over burst's walk dropped at an engine_en clear)
	$(call unit_fault,accepted_burst_dropped,alloc_engine.sv,$(UNIT_FAULT_ACCEPTED),alloc_engine_lead_tb,a burst's walk and length dropped by an engine_en clear in the cycle of its hand-over)
	$(call unit_fault,stream_reads_uncounted,alloc_engine.sv,$(UNIT_FAULT_UNCOUNTED),alloc_engine_lead_tb,stream reads left out of the walk's sum)
	$(call unit_fault,eqd_lock_lost,alloc_engine.sv,$(UNIT_FAULT_EQD),alloc_engine_lead_tb,an EQD write in the lock cycle left out)
	$(call unit_fault,triple_bit_lost,engine_length.sv,$(UNIT_FAULT_TRIPLE),engine_length_tb,bit 6 of 3K stuck at 0 in the length unit)
	$(call unit_fault,table_address_bit_lost,alloc_engine.sv,$(UNIT_FAULT_TABLE),alloc_engine_lead_tb,bit 7 of the second table's address stuck at 0)

# FLOORPLAN AND SCAN TARGETS
# The check must pass on the placed design and fail on two damaged copies: one whose first queue
# macro is turned away from its channel, and one whose die is a row taller than the frozen one.
check-floorplan: $(PLACED).odb
	FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(PLACED).def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(LAYOUT_DIR)/check_floorplan.log; test $$status -eq 0
	sed -E '0,/^( +- [^ ]+ fakeram_256x128 .*\)) FN ;$$/s//\1 N ;/' $(PLACED).def > $(LAYOUT_DIR)/turned_macro.def
	! cmp -s $(PLACED).def $(LAYOUT_DIR)/turned_macro.def
	FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(LAYOUT_DIR)/turned_macro.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_turned_macro.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LAYOUT_DIR)/check_turned_macro.log; test $$status -ne 0
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;$$/DIEAREA ( 0 0 ) ( \1 151200 ) ;/' $(PLACED).def > $(LAYOUT_DIR)/taller_die.def
	! cmp -s $(PLACED).def $(LAYOUT_DIR)/taller_die.def
	FLOW_DIR=$(CURDIR)/flow CHECK_DEF=$(LAYOUT_DIR)/taller_die.def \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_taller_die.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LAYOUT_DIR)/check_taller_die.log; test $$status -ne 0

# HOLD BY CLASS
# Worst hold paths at FF on the final layout by class, in each mode, for the run records.
hold-report: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	for mode in func shift; do \
	    HOLD_DEF=$(FINAL_DEF) HOLD_SPEF=$(FINAL_SPEF) HOLD_SDC=constraints/$$mode.sdc \
	    openroad -no_init -no_splash -threads 4 -exit scripts/hold_report.tcl > $(CHECKS_DIR)/hold_$$mode.log 2>&1 \
	    || { grep -h '^FAIL' $(CHECKS_DIR)/hold_$$mode.log; exit 1; }; \
	    echo "mode $$mode"; sed -n '/^Class/,$$p' $(CHECKS_DIR)/hold_$$mode.log; done

# The fault holds scan_en at 1 on its port in shift, as release 1.2 did, which leaves the hops
# behind the clock gates without a hold path in the timer.
hold-report-fault: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	sed -E 's/^set_case_analysis 1 \[get_pins -of_objects \[all_registers -edge_triggered\] -filter "lib_pin_name == SE.*$$/set_case_analysis 1 [get_ports scan_en]/' \
	    constraints/shift.sdc > $(CHECKS_DIR)/shift_port_case.sdc
	! cmp -s constraints/shift.sdc $(CHECKS_DIR)/shift_port_case.sdc
	HOLD_DEF=$(FINAL_DEF) HOLD_SPEF=$(FINAL_SPEF) HOLD_SDC=$(CHECKS_DIR)/shift_port_case.sdc \
	    openroad -no_init -no_splash -threads 4 -exit scripts/hold_report.tcl > $(CHECKS_DIR)/hold_fault.log 2>&1; \
	    $(call expect_failure,hold_report,$(CHECKS_DIR)/hold_fault.log,scan_en held at 1 on its port in shift)

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) bench
	$(MAKE) unit
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equivalence

# PROJECT CHECKS
# Targets that the sign-off command does not measure, each on the netlist and DEF that the layout
# flow writes last. Every check prints one PASS or FAIL line; a run that ends badly or prints
# neither fails. Each *-fault target runs the check on a damaged copy and passes only when the
# check fails there.
.PHONY: project-checks project-check-faults scan-shift four-state check-slvt check-tbus-flops bus-plan cell-roles clock-lead \
    scan-shift-fault four-state-fault check-slvt-fault check-tbus-flops-fault bus-plan-fault cell-roles-fault cell-roles-spare-fault \
    cell-roles-gated-fault clock-lead-fault clock-lead-lockup-fault \
    workload-activity

CHECKS_DIR := $(BUILD)/checks
FINAL_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/penichel_utc.v) $(PLACED).v)
FINAL_DEF ?= $(firstword $(wildcard $(BUILD)/final/penichel_utc.def) $(PLACED).def)
FINAL_SPEF ?= $(wildcard $(BUILD)/final/penichel_utc.spef)

define verdict
status=$$?; grep -h -E '^(PASS|FAIL) $(1)' $(2); \
if [ $$status -eq 0 ] && grep -q -E '^PASS $(1)' $(2) && ! grep -q -E '^FAIL $(1)' $(2); then true; \
else echo "FAIL $(1): run status $$status, log $(2)"; false; fi
endef

define expect_failure
status=$$?; grep -h -E '^FAIL $(1)' $(2); \
if [ $$status -ne 0 ] && grep -q -E '^FAIL $(1)' $(2); then echo "caught: $(1) fails on $(3)"; \
else echo "MISSED: $(1) does not fail on $(3)"; false; fi
endef

project-checks:
	status=0; for check in scan-shift four-state check-slvt check-tbus-flops bus-plan cell-roles clock-lead pin-order-check; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

project-check-faults: scan-shift-fault four-state-fault check-slvt-fault check-tbus-flops-fault bus-plan-fault cell-roles-fault pin-order-check-fault \
    cell-roles-spare-fault cell-roles-gated-fault clock-lead-fault clock-lead-lockup-fault

# Cell models
# Zero-delay models of the standard cells, built from the Liberty views that synthesis reads.
# The clock-gate cell has no function there, so its model comes from the bench cells.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
GATE_MODELS := $(CELL_MODELS) tb/unit/cells/ICGx1_ASAP7_75t_L.sv $(sort $(wildcard macros/*.v))

$(CELL_MODELS): tools/tools.mk
	mkdir -p $(dir $@)
	yosys -q -l $@.log -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > /dev/null

# Scan shift
scan-shift: $(FINAL_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_shift
	tclsh scripts/scan_shift.tcl $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift/chains.f > $(CHECKS_DIR)/scan_shift/chains.log 2>&1 || \
	    { grep -h '^FAIL' $(CHECKS_DIR)/scan_shift/chains.log || echo "FAIL scan_shift: chain trace ended badly, log $(CHECKS_DIR)/scan_shift/chains.log"; false; }
	tail -1 $(CHECKS_DIR)/scan_shift/chains.log
	$(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan_shift/sim.log,-f $(CHECKS_DIR)/scan_shift/chains.f tb/scan_shift_tb.sv $(FINAL_NETLIST) $(GATE_MODELS)); \
	    $(call verdict,scan_shift,$(CHECKS_DIR)/scan_shift/sim.log)

# The fault takes scan enable off one through-bus flop, which then captures its functional input.
scan-shift-fault: $(FINAL_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_shift_fault
	sed -E '/u_through_bus\.middle_q\[5\]/,/;/s/\.SE\([^)]*\)/.SE(1'\''b0)/' $(FINAL_NETLIST) > $(CHECKS_DIR)/scan_shift_fault/netlist.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift_fault/netlist.v
	tclsh scripts/scan_shift.tcl $(CHECKS_DIR)/scan_shift_fault/netlist.v $(CHECKS_DIR)/scan_shift_fault/chains.f > $(CHECKS_DIR)/scan_shift_fault/chains.log 2>&1
	$(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan_shift_fault/sim.log,-f $(CHECKS_DIR)/scan_shift_fault/chains.f tb/scan_shift_tb.sv $(CHECKS_DIR)/scan_shift_fault/netlist.v $(GATE_MODELS)); \
	    $(call expect_failure,scan_shift,$(CHECKS_DIR)/scan_shift_fault/sim.log,scan enable cut at one flop)

# Four-state reset
four-state: $(FINAL_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/four_state
	$(call simulate,four_state_tb,$(CHECKS_DIR)/four_state/sim.log,tb/four_state_tb.sv $(FINAL_NETLIST) $(GATE_MODELS)); \
	    $(call verdict,four_state,$(CHECKS_DIR)/four_state/sim.log)

# The fault cuts xgem_ready[0] from its port buffer, so the output floats.
four-state-fault: $(FINAL_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/four_state_fault
	sed -E 's/\.Y\(xgem_ready\[0\]\)/.Y(four_state_cut)/' $(FINAL_NETLIST) > $(CHECKS_DIR)/four_state_fault/netlist.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS_DIR)/four_state_fault/netlist.v
	$(call simulate,four_state_tb,$(CHECKS_DIR)/four_state_fault/sim.log,tb/four_state_tb.sv $(CHECKS_DIR)/four_state_fault/netlist.v $(GATE_MODELS)); \
	    $(call expect_failure,four_state,$(CHECKS_DIR)/four_state_fault/sim.log,xgem_ready[0] floating)

# SLVT share
check-slvt: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_slvt.tcl $(FINAL_DEF) > $(CHECKS_DIR)/check_slvt.log 2>&1; \
	    $(call verdict,check_slvt,$(CHECKS_DIR)/check_slvt.log)

# The fault moves every single-drive scan flop and AO32 cell to SLVT.
check-slvt-fault: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	sed -E 's/ (SDFHx1|AO32x1)_ASAP7_75t_L / \1_ASAP7_75t_SL /' $(FINAL_DEF) > $(CHECKS_DIR)/slvt_fault.def
	tclsh scripts/check_slvt.tcl $(CHECKS_DIR)/slvt_fault.def > $(CHECKS_DIR)/check_slvt_fault.log 2>&1; \
	    $(call expect_failure,check_slvt,$(CHECKS_DIR)/check_slvt_fault.log,SLVT flops and AO32 cells)

# Through-bus flops
check-tbus-flops: $(FINAL_NETLIST)
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_tbus_flops.tcl $(FINAL_NETLIST) > $(CHECKS_DIR)/check_tbus_flops.log 2>&1; \
	    $(call verdict,check_tbus_flops,$(CHECKS_DIR)/check_tbus_flops.log)

# The fault puts a latch in place of one middle-station flop.
check-tbus-flops-fault: $(FINAL_NETLIST)
	mkdir -p $(CHECKS_DIR)
	sed -E 's/^ SDF[HL]x[0-9]_ASAP7_75t_S?L (\\u_through_bus\.middle_q\[5\])/ DHLx1_ASAP7_75t_L \1/' $(FINAL_NETLIST) > $(CHECKS_DIR)/tbus_fault.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS_DIR)/tbus_fault.v
	tclsh scripts/check_tbus_flops.tcl $(CHECKS_DIR)/tbus_fault.v > $(CHECKS_DIR)/check_tbus_flops_fault.log 2>&1; \
	    $(call expect_failure,check_tbus_flops,$(CHECKS_DIR)/check_tbus_flops_fault.log,a latch in the middle station)

# Bus plan
# A placed database gives only an estimate, which fails. bus-plan-doc puts the table of a passing
# run into doc/bus_plan.rst, between the two comment lines that mark it.
BUS_PLAN_RUN ?= r14

bus-plan: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/bus_plan.rst
	BUS_PLAN_DEF=$(FINAL_DEF) BUS_PLAN_SPEF=$(FINAL_SPEF) BUS_PLAN_SDC=$(FUNC_SDC) BUS_PLAN_TABLE=$(CHECKS_DIR)/bus_plan.txt \
	    BUS_PLAN_RST=$(CHECKS_DIR)/bus_plan.rst BUS_PLAN_RUN=$(BUS_PLAN_RUN) \
	    timeout 3600 openroad -no_init -no_splash -threads 4 -exit scripts/bus_plan.tcl > $(CHECKS_DIR)/bus_plan.log 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/bus_plan.txt 2>/dev/null; grep -h '^bus_plan:' $(CHECKS_DIR)/bus_plan.log; (exit $$status); \
	    $(call verdict,bus_plan,$(CHECKS_DIR)/bus_plan.log)

.PHONY: bus-plan-doc
bus-plan-doc: bus-plan
	test -s $(CHECKS_DIR)/bus_plan.rst
	grep -c '^\.\. Generated by scripts/bus_plan.tcl' doc/bus_plan.rst | grep -qx 1
	grep -c '^\.\. End of the generated table' doc/bus_plan.rst | grep -qx 1
	awk -v table=$(CHECKS_DIR)/bus_plan.rst \
	    '/^\.\. End of the generated table/ { skip = 0 } \
	    !skip { print } \
	    /^\.\. Generated by scripts\/bus_plan.tcl/ { print ""; while ((getline line < table) > 0) print line; print ""; skip = 1 }' \
	    doc/bus_plan.rst > $(CHECKS_DIR)/bus_plan_doc.rst
	mv $(CHECKS_DIR)/bus_plan_doc.rst doc/bus_plan.rst

# The fault renames the middle through-bus station, so one station matches nothing.
bus-plan-fault: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	sed 's/u_through_bus\.middle_q/u_through_bus.lost_q/g' $(FINAL_DEF) > $(CHECKS_DIR)/bus_plan_fault.def
	BUS_PLAN_DEF=$(CHECKS_DIR)/bus_plan_fault.def BUS_PLAN_SPEF= BUS_PLAN_SDC=$(FUNC_SDC) BUS_PLAN_TABLE=$(CHECKS_DIR)/bus_plan_fault.txt \
	    timeout 3600 openroad -no_init -no_splash -threads 4 -exit scripts/bus_plan.tcl > $(CHECKS_DIR)/bus_plan_fault.log 2>&1; \
	    status=$$?; grep -h '^bus_plan:' $(CHECKS_DIR)/bus_plan_fault.log; (exit $$status); \
	    $(call expect_failure,bus_plan,$(CHECKS_DIR)/bus_plan_fault.log,a renamed middle station)
	sed -E '/^NETS /,/^END NETS/{/^ +NEW M6 [^;]*$$/d}' $(FINAL_DEF) > $(CHECKS_DIR)/bus_plan_layers.def
	BUS_PLAN_DEF=$(CHECKS_DIR)/bus_plan_layers.def BUS_PLAN_SPEF= BUS_PLAN_SDC=$(FUNC_SDC) BUS_PLAN_TABLE=$(CHECKS_DIR)/bus_plan_layers.txt \
	    timeout 3600 openroad -no_init -no_splash -threads 4 -exit scripts/bus_plan.tcl > $(CHECKS_DIR)/bus_plan_layers.log 2>&1; \
	    status=$$?; grep -h '^bus_plan:' $(CHECKS_DIR)/bus_plan_layers.log; (exit $$status); \
	    $(call expect_failure,bus_plan,$(CHECKS_DIR)/bus_plan_layers.log,signal wires on M6 cut back to their first segment)

# Cell roles
# Cells of the layout by role, hold repair cells by the endpoints they serve, cells by threshold
# voltage, and the standard cells' power at TT in the functional mode with the workload's
# activity. The activity comes from the bench's workload run on the RTL of this checkout, built
# once, whatever layout the check reads.
WORKLOAD_DIR := $(BUILD)/workload
WORKLOAD_SAIF := $(WORKLOAD_DIR)/workload.saif
BENCH_FILES := tb/penichel_model_pkg.sv tb/penichel_utc_tb.sv
WORKLOAD_SOURCES := $(RTL_FILES) $(sort $(wildcard macros/*.v)) tb/unit/cells/ICGx1_ASAP7_75t_L.sv $(BENCH_FILES) scripts/workload_dump.sv
WORKLOAD_PLUSARGS := +test=workload +period_ns=1.0

workload-activity: $(WORKLOAD_SAIF)

$(WORKLOAD_SAIF): $(call stamp,$(WORKLOAD_SOURCES))
	rm -rf $(WORKLOAD_DIR)
	mkdir -p $(WORKLOAD_DIR)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -j 4 --Mdir $(WORKLOAD_DIR)/obj -o workload \
	    $(addprefix $(CURDIR)/,$(WORKLOAD_SOURCES)) > $(WORKLOAD_DIR)/build.log 2>&1 || (tail -20 $(WORKLOAD_DIR)/build.log; exit 1)
	cd $(WORKLOAD_DIR) && timeout 600 ./obj/workload $(WORKLOAD_PLUSARGS) > run.log 2>&1 || (tail -20 run.log; exit 1)
	grep -q '^BENCH PASS$$' $(WORKLOAD_DIR)/run.log
	! grep -q -E '^BENCH (FAIL|ERROR)' $(WORKLOAD_DIR)/run.log
	test -s $@

# Bounds of release 1.3 (specification, Targets of release 1.3): at most 1900 hold repair cells
# and 150 of them at macro inputs, against release 1.2's 2359 and 638, and the standard-cell
# leakage at TT, spares included, at most release 1.2's 33.47 uW.
CELL_ROLES_HOLD_MAX ?= 1900
CELL_ROLES_MACRO_HOLD_MAX ?= 150
CELL_ROLES_LEAKAGE_MAX_UW ?= 33.47
CELL_ROLES_SLVT_MAX_PCT ?= 28
CELL_ROLES_ACTIVITY_MIN_PCT ?= 95
# Spare bounds of the specification (Release 1.3, Spare cells): spares take at most 2% of the
# standard-cell area, and every register lies within 50 um of a complete spare module. A one-gate
# fix at that distance costs about 190 ps of setup slack at SS. Release 2.0 holds the PHY
# registers' D pins and the register file's outputs to the same reach, and takes release 1.4's
# change as its test case: its 22 spare cells by kind, within the reach of every PHY register
# input and CTRL bit.
CELL_ROLES_SPARE_AREA_MAX_PCT ?= 2
CELL_ROLES_SPARE_REACH_UM ?= 50
CELL_ROLES_CHANGE_CASE ?= ao22 6 nand2 4 nor2 3 inverter 7 flop 2
cell_roles = CELL_ROLES_DEF=$(1) CELL_ROLES_NETLIST=$(if $(7),$(7),$(FINAL_NETLIST)) CELL_ROLES_SPEF=$(FINAL_SPEF) CELL_ROLES_SDC=$(FUNC_SDC) \
    CELL_ROLES_SAIF=$(WORKLOAD_SAIF) CELL_ROLES_TABLE=$(2) CELL_ROLES_HOLD_MAX=$(4) CELL_ROLES_LEAKAGE_MAX_UW=$(5) \
    CELL_ROLES_MACRO_HOLD_MAX=$(if $(6),$(6),$(CELL_ROLES_MACRO_HOLD_MAX)) \
    CELL_ROLES_SLVT_MAX_PCT=$(CELL_ROLES_SLVT_MAX_PCT) CELL_ROLES_ACTIVITY_MIN_PCT=$(CELL_ROLES_ACTIVITY_MIN_PCT) \
    CELL_ROLES_SPARE_AREA_MAX_PCT=$(CELL_ROLES_SPARE_AREA_MAX_PCT) CELL_ROLES_SPARE_REACH_UM=$(CELL_ROLES_SPARE_REACH_UM) \
    CELL_ROLES_CHANGE_CASE="$(CELL_ROLES_CHANGE_CASE)" timeout 1800 sta -no_init -no_splash -exit scripts/cell_roles.tcl > $(3) 2>&1

cell-roles: $(FINAL_DEF) $(WORKLOAD_SAIF)
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/cell_roles.txt
	$(call cell_roles,$(FINAL_DEF),$(CHECKS_DIR)/cell_roles.txt,$(CHECKS_DIR)/cell_roles.log,$(CELL_ROLES_HOLD_MAX),$(CELL_ROLES_LEAKAGE_MAX_UW)); \
	    status=$$?; cat $(CHECKS_DIR)/cell_roles.txt 2>/dev/null; (exit $$status); \
	    $(call verdict,cell_roles,$(CHECKS_DIR)/cell_roles.log)

# The fault gives one hold buffer an inverter's master in a copy of the DEF, so the cell fits no
# role. The bounds are lifted for this run, so that only the damage can fail it.
cell-roles-fault: $(FINAL_DEF) $(WORKLOAD_SAIF)
	mkdir -p $(CHECKS_DIR)
	sed -E '0,/^( +- hold[0-9]+ )BUF[0-9a-z]+_ASAP7_75t_(L|R|SL) /s//\1INVx1_ASAP7_75t_\2 /' $(FINAL_DEF) > $(CHECKS_DIR)/cell_roles_fault.def
	! cmp -s $(FINAL_DEF) $(CHECKS_DIR)/cell_roles_fault.def
	$(call cell_roles,$(CHECKS_DIR)/cell_roles_fault.def,$(CHECKS_DIR)/cell_roles_fault.txt,$(CHECKS_DIR)/cell_roles_fault.log,1e9,1e9,1e9); \
	    status=$$?; grep -h -E '^FAIL cell_roles' $(CHECKS_DIR)/cell_roles_fault.log; \
	    if [ $$status -ne 0 ] && grep -q -E '^FAIL cell_roles: .*fit no role: 1,' $(CHECKS_DIR)/cell_roles_fault.log; then \
	    echo "caught: cell_roles fails on a hold buffer with an inverter's master"; \
	    else echo "MISSED: cell_roles does not fail on a hold buffer with an inverter's master"; false; fi

# The spare fault moves every spare cell to the south-west corner of the core in a copy of the
# DEF, so registers in the north-east, the PHY registers and the register file lie far beyond the
# reach, and release 1.4's change finds no spare beside them. The other bounds are lifted.
cell-roles-spare-fault: $(FINAL_DEF) $(WORKLOAD_SAIF)
	mkdir -p $(CHECKS_DIR)
	sed -E 's/^( +- spare_[0-9]+_[a-z0-9_]+ [A-Za-z0-9_]+ .*\+ (PLACED|FIXED) )\( -?[0-9]+ -?[0-9]+ \)/\1( 2160 2160 )/' $(FINAL_DEF) > $(CHECKS_DIR)/cell_roles_spare_fault.def
	! cmp -s $(FINAL_DEF) $(CHECKS_DIR)/cell_roles_spare_fault.def
	$(call cell_roles,$(CHECKS_DIR)/cell_roles_spare_fault.def,$(CHECKS_DIR)/cell_roles_spare_fault.txt,$(CHECKS_DIR)/cell_roles_spare_fault.log,1e9,1e9,1e9); \
	    status=$$?; grep -h -E '^FAIL cell_roles' $(CHECKS_DIR)/cell_roles_spare_fault.log; \
	    if [ $$status -ne 0 ] && grep -q -E '^FAIL cell_roles: .*farthest register from a spare module \(um\) [0-9.]+ over the bound' $(CHECKS_DIR)/cell_roles_spare_fault.log \
	    && grep -q -E '^FAIL cell_roles: .*farthest PHY input from a spare module \(um\) [0-9.]+ over the bound' $(CHECKS_DIR)/cell_roles_spare_fault.log \
	    && grep -q -E '^FAIL cell_roles: .*farthest register-file output from a spare module \(um\) [0-9.]+ over the bound' $(CHECKS_DIR)/cell_roles_spare_fault.log \
	    && grep -q -E "^FAIL cell_roles: .*PHY register inputs and CTRL bits without release 1.4's change within the reach: ([0-9]+) of \1," $(CHECKS_DIR)/cell_roles_spare_fault.log; then \
	    echo "caught: cell_roles fails on every spare module moved to one corner, from the registers, PHY inputs, register-file outputs and the change case"; \
	    else echo "MISSED: cell_roles does not fail on every spare module moved to one corner in each of its reach checks"; false; fi

# The gated-leaf fault moves one spare flop's clock pin, in a copy of the netlist, onto the leaf of
# a profile register, which the profile's clock gate drives. The other bounds are lifted. The
# extracted wires still put the pin on its old leaf, so the parasitic count stops the run as well.
cell-roles-gated-fault: $(FINAL_DEF) $(WORKLOAD_SAIF)
	mkdir -p $(CHECKS_DIR)
	leaf=$$(grep -m 1 -E '^ +SDF[A-Za-z0-9_]+ \\u_regs\.u_registers\.g_profile\[[0-9]+\]\.preamble_q\[[0-9]+\]\S* +\(\.CLK\(' $(FINAL_NETLIST) \
	    | sed -E 's/.*\(\.CLK\(([^)]*)\).*/\1/' | sed 's/[\\&|]/\\&/g') && test -n "$$leaf" && \
	    sed -E "0,/^( +SDFHx1_ASAP7_75t_R spare_[0-9]+_flop +\(\.CLK\()[^)]*\)/s||\1$$leaf)|" $(FINAL_NETLIST) > $(CHECKS_DIR)/cell_roles_gated_fault.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS_DIR)/cell_roles_gated_fault.v
	$(call cell_roles,$(FINAL_DEF),$(CHECKS_DIR)/cell_roles_gated_fault.txt,$(CHECKS_DIR)/cell_roles_gated_fault.log,1e9,1e9,1e9,$(CHECKS_DIR)/cell_roles_gated_fault.v); \
	    status=$$?; grep -h -E '^FAIL cell_roles' $(CHECKS_DIR)/cell_roles_gated_fault.log; \
	    if [ $$status -ne 0 ] && grep -q -E '^FAIL cell_roles: .*spare flops on a gated or other leaf, not on an ungated core_clk leaf: 1, first spare_[0-9]+_flop on \S+ behind the clock gate ' $(CHECKS_DIR)/cell_roles_gated_fault.log; then \
	    echo "caught: cell_roles fails on a spare flop moved onto a gated leaf"; \
	    else echo "MISSED: cell_roles does not fail on a spare flop moved onto a gated leaf"; false; fi

# Macro clock leads
# Each macro's lead at FF and SS against the range derived for it (specification, Release 1.3),
# and the spread of the core_clk registers' clock arrival at FF, on the final layout with its
# extracted wires. The spread is the latest less the earliest arrival, midway between early and
# late, over the clock pins of the rising-edge core_clk registers, without the east and middle
# through-bus stations, which are clocked ahead on purpose. Also the distance from chain 0's
# lockup latch to the flop that it feeds, at most 20 um (specification, Targets of release 1.3).
CLOCK_LEAD_SPREAD_MAX_PS ?= 30
CLOCK_LEAD_LOCKUP_MAX_UM ?= 20
clock_lead = CLOCK_LEAD_DEF=$(1) CLOCK_LEAD_SPEF=$(FINAL_SPEF) CLOCK_LEAD_SDC=$(FUNC_SDC) \
    CLOCK_LEAD_SPREAD_MAX_PS=$(CLOCK_LEAD_SPREAD_MAX_PS) CLOCK_LEAD_LOCKUP_MAX_UM=$(CLOCK_LEAD_LOCKUP_MAX_UM) \
    timeout 3600 openroad -no_init -no_splash -threads 4 -exit scripts/clock_lead.tcl > $(2) 2>&1

clock-lead: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	$(call clock_lead,$(FINAL_DEF),$(CHECKS_DIR)/clock_lead.log); \
	    status=$$?; sed -n '/^Macro /,/^register arrival/p' $(CHECKS_DIR)/clock_lead.log; (exit $$status); \
	    $(call verdict,clock_lead,$(CHECKS_DIR)/clock_lead.log)

# The fault gives every buffer of the macro branches a weak RVT master in a copy of the DEF, so
# that the macros are clocked late. Only a lead out of its range at FF counts as caught.
clock-lead-fault: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	sed -E 's/^( +- clkbuf_early_macro_[0-9]+_[0-9]+ )BUFx16f_ASAP7_75t_S?L /\1BUFx2_ASAP7_75t_R /' $(FINAL_DEF) > $(CHECKS_DIR)/clock_lead_fault.def
	! cmp -s $(FINAL_DEF) $(CHECKS_DIR)/clock_lead_fault.def
	$(call clock_lead,$(CHECKS_DIR)/clock_lead_fault.def,$(CHECKS_DIR)/clock_lead_fault.log); \
	    status=$$?; grep -h -E '^FAIL clock_lead' $(CHECKS_DIR)/clock_lead_fault.log; \
	    if [ $$status -ne 0 ] && grep -q -E '^FAIL clock_lead: .*lead [0-9.-]+ ps at FF outside' $(CHECKS_DIR)/clock_lead_fault.log; then \
	    echo "caught: clock_lead fails on weak RVT buffers on the macro branches"; \
	    else echo "MISSED: clock_lead does not fail on weak RVT buffers on the macro branches"; false; fi

# The lockup fault moves chain 0's lockup latch to the north-east corner of the core in a copy of
# the DEF, about 400 um from the flop that it feeds.
clock-lead-lockup-fault: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	sed -E 's/^( +- scan_lockup_0 [A-Za-z0-9_]+ \+ PLACED )\( -?[0-9]+ -?[0-9]+ \)/\1( 290000 145000 )/' $(FINAL_DEF) > $(CHECKS_DIR)/clock_lead_lockup_fault.def
	! cmp -s $(FINAL_DEF) $(CHECKS_DIR)/clock_lead_lockup_fault.def
	$(call clock_lead,$(CHECKS_DIR)/clock_lead_lockup_fault.def,$(CHECKS_DIR)/clock_lead_lockup_fault.log); \
	    status=$$?; grep -h -E '^(FAIL clock_lead|lockup latch)' $(CHECKS_DIR)/clock_lead_lockup_fault.log; \
	    if [ $$status -ne 0 ] && grep -q -E '^FAIL clock_lead: .*lockup latch [0-9.]+ um from its next flop' $(CHECKS_DIR)/clock_lead_lockup_fault.log; then \
	    echo "caught: clock_lead fails on the lockup latch moved to the far corner"; \
	    else echo "MISSED: clock_lead does not fail on the lockup latch moved to the far corner"; false; fi

# REPEATABLE PROOFS
# These read the layout, views and RTL as they stand and never rebuild them. FINAL_DIR, VIEWS_DIR
# and MODEL_DIR point the model comparison at another release, for example
#   make model-compare FINAL_DIR=build/other/final VIEWS_DIR=build/other/views MODEL_DIR=build/other/views
# and ENCODER_RTL points the mutant proof at another copy of the encoder.
.PHONY: mutant-proof mutant-proof-fault mutant-checker model-compare model-compare-fault model-compare-inputs

# Mutant survivor: the clock gate of parity row 2
# The mutant ties the clock-gate enable of parity row 2 to 1, on a copy of the encoder. The open
# proof compares the encoder with that copy by one step of induction over the rows masked by
# their live flags. The fault target keeps row 2's content while its live flag is clear, which
# is not equivalent, and passes only when the proof fails there.
MUTANT_DIR := $(BUILD)/mutant
MUTANT_ROTATORS ?= 3
ENCODER_RTL := rtl/ldpc_encoder.sv
ENCODER_PARTS := rtl/ldpc_parity_row.sv rtl/ldpc_rotator.sv rtl/sram_rf_128x64.sv
MUTANT_EDIT := /: g_body/,/\);/s/\.enable    \(term_hit\[i\] \|\| shift\),/.enable    (term_hit[i] || shift || i == 2),/
CONTROL_EDIT := /: g_body/,/\);/s/\.keep      \(live\[i\] && !shift\),/.keep      ((live[i] || i == 2) \&\& !shift),/
run_mutant_proof = mkdir -p $(1)/proof && PROOF_DIR=$(1)/proof PROOF_GOLD=$(ENCODER_RTL) PROOF_GATE=$(1)/ldpc_encoder.sv \
    PROOF_FILES="$(ENCODER_PARTS)" PROOF_ROTATORS=$(MUTANT_ROTATORS) \
    timeout 3600 yosys -c scripts/mutant_proof.tcl > $(1)/proof.log 2>&1

mutant-proof:
	rm -rf $(MUTANT_DIR)/mutant && mkdir -p $(MUTANT_DIR)/mutant
	sed -E '$(MUTANT_EDIT)' $(ENCODER_RTL) > $(MUTANT_DIR)/mutant/ldpc_encoder.sv
	test "$$(diff $(ENCODER_RTL) $(MUTANT_DIR)/mutant/ldpc_encoder.sv | grep -c '^>')" -eq 1
	$(call run_mutant_proof,$(MUTANT_DIR)/mutant); \
	    $(call verdict,mutant_proof,$(MUTANT_DIR)/mutant/proof.log)

mutant-proof-fault:
	rm -rf $(MUTANT_DIR)/control && mkdir -p $(MUTANT_DIR)/control
	sed -E -e '$(MUTANT_EDIT)' -e '$(CONTROL_EDIT)' $(ENCODER_RTL) > $(MUTANT_DIR)/control/ldpc_encoder.sv
	test "$$(diff $(ENCODER_RTL) $(MUTANT_DIR)/control/ldpc_encoder.sv | grep -c '^>')" -eq 2
	$(call run_mutant_proof,$(MUTANT_DIR)/control); \
	    $(call expect_failure,mutant_proof,$(MUTANT_DIR)/control/proof.log,row 2 keeping its content while its live flag is clear)

# The equivalence checker's own attempt on the same mutant: the whole block synthesized from a
# copy of the RTL with the mutant, against the RTL. It ends without an answer, so the target
# fails; mutant-proof stands in for it.
mutant-checker:
	rm -rf $(MUTANT_DIR)/checker && mkdir -p $(MUTANT_DIR)/checker/rtl $(MUTANT_DIR)/checker/synth
	cp $(RTL_FILES) $(MUTANT_DIR)/checker/rtl/
	sed -E '$(MUTANT_EDIT)' $(ENCODER_RTL) > $(MUTANT_DIR)/checker/rtl/ldpc_encoder.sv
	test "$$(diff $(ENCODER_RTL) $(MUTANT_DIR)/checker/rtl/ldpc_encoder.sv | grep -c '^>')" -eq 1
	$(call synthesize,$(MUTANT_DIR)/checker/synth,$(FUNC_SDC),$(addprefix $(MUTANT_DIR)/checker/,$(RTL_FILES)))
	$(call equivalence_synthesized,$(MUTANT_DIR)/checker/proof,$(MUTANT_DIR)/checker/synth/penichel_utc.synth.v,$(MUTANT_DIR)/checker/synth/stages,$(RTL_FILES))

# Timing models against flat timing
# The routed netlist with its SPEF, and each committed functional model in a wrapper, are timed
# with the same port constraints, those of the model's SDC without derates, at SS and at FF, each
# in a session of its own. The flat side also keeps the block's inner exceptions. A port end where
# the model has more slack than the flat block by over MODEL_BOUND_PS fails, and so does a port
# end that the flat block times and the model does not. Every port is held to the bound, the port
# resets too. The fault target takes 50 ps off the clock-to-output arcs of phy_valid, and in a
# second copy off the setup check of core_rst_n, in the SS model.
MODEL_COMPARE_DIR := $(BUILD)/model_compare
MODEL_DIR ?= views
MODEL_BOUND_PS ?= 1
model_session = MODEL_SIDE=$(1) MODEL_CORNER=$(2) MODEL_NETLIST=$(FINAL_DIR)/penichel_utc.v MODEL_SPEF=$(FINAL_DIR)/penichel_utc.spef \
    MODEL_LIB=$(3) MODEL_SDC=$(MODEL_COMPARE_DIR)/ports.sdc MODEL_INNER_SDC=$(MODEL_COMPARE_DIR)/inner.sdc MODEL_TABLE=$(4) \
    timeout 1800 sta -no_init -no_splash -exit scripts/model_timing.tcl > $(basename $(4)).log 2>&1 \
    || (tail -5 $(basename $(4)).log; echo "FAIL model_compare: the $(1) session at $(2) ended badly"; exit 1)

model-compare-inputs:
	for file in $(FINAL_DIR)/penichel_utc.v $(FINAL_DIR)/penichel_utc.spef $(VIEWS_DIR)/model_func.sdc \
	    $(MODEL_DIR)/penichel_utc_func_ss.lib $(MODEL_DIR)/penichel_utc_func_ff.lib; do \
	    test -s $$file || { echo "FAIL model_compare: no $$file"; exit 1; }; done
	mkdir -p $(MODEL_COMPARE_DIR)
	grep -v -E '^set_timing_derate|get_cells|get_pins|\$$bridge_' $(VIEWS_DIR)/model_func.sdc > $(MODEL_COMPARE_DIR)/ports.sdc
	grep -E 'get_cells|get_pins|\$$bridge_' $(VIEWS_DIR)/model_func.sdc > $(MODEL_COMPARE_DIR)/inner.sdc

model-compare: model-compare-inputs
	rm -f $(MODEL_COMPARE_DIR)/flat_*.txt $(MODEL_COMPARE_DIR)/model_*.txt
	$(call model_session,flat,ss,,$(MODEL_COMPARE_DIR)/flat_ss.txt)
	$(call model_session,model,ss,$(MODEL_DIR)/penichel_utc_func_ss.lib,$(MODEL_COMPARE_DIR)/model_ss.txt)
	$(call model_session,flat,ff,,$(MODEL_COMPARE_DIR)/flat_ff.txt)
	$(call model_session,model,ff,$(MODEL_DIR)/penichel_utc_func_ff.lib,$(MODEL_COMPARE_DIR)/model_ff.txt)
	tclsh scripts/model_compare.tcl $(MODEL_BOUND_PS) ss $(MODEL_COMPARE_DIR)/flat_ss.txt $(MODEL_COMPARE_DIR)/model_ss.txt \
	    ff $(MODEL_COMPARE_DIR)/flat_ff.txt $(MODEL_COMPARE_DIR)/model_ff.txt > $(MODEL_COMPARE_DIR)/compare.log 2>&1; \
	    status=$$?; grep -v -E '^(PASS|FAIL) ' $(MODEL_COMPARE_DIR)/compare.log; (exit $$status); \
	    $(call verdict,model_compare,$(MODEL_COMPARE_DIR)/compare.log)

# shorten_arcs PIN, GROUP, OUT: a copy of the SS model with 50 ps off every value in PIN's table
# groups whose name matches GROUP.
define shorten_arcs
awk '/pin\("$(1)"\)/ { in_pin = 1 } \
    in_pin && /^    }/ { in_pin = 0 } \
    in_table && /}/ { in_table = 0 } \
    in_table { line = $$0; $$0 = ""; \
        while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
            $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 50); line = substr(line, RSTART + RLENGTH) } \
        $$0 = $$0 line } \
    { print } \
    in_pin && /$(2)/ { in_table = 1 }' \
    $(MODEL_DIR)/penichel_utc_func_ss.lib > $(3)
test "$$(diff $(MODEL_DIR)/penichel_utc_func_ss.lib $(3) | grep -c '^>')" -gt 0
endef

model-compare-fault: model-compare-inputs
	test -s $(MODEL_COMPARE_DIR)/flat_ss.txt || { $(call model_session,flat,ss,,$(MODEL_COMPARE_DIR)/flat_ss.txt); }
	$(call shorten_arcs,phy_valid,cell_(rise|fall),$(MODEL_COMPARE_DIR)/fast_arc_ss.lib)
	$(call model_session,model,ss,$(MODEL_COMPARE_DIR)/fast_arc_ss.lib,$(MODEL_COMPARE_DIR)/fast_arc_ss.txt)
	tclsh scripts/model_compare.tcl $(MODEL_BOUND_PS) ss $(MODEL_COMPARE_DIR)/flat_ss.txt $(MODEL_COMPARE_DIR)/fast_arc_ss.txt \
	    > $(MODEL_COMPARE_DIR)/fault.log 2>&1; \
	    $(call expect_failure,model_compare,$(MODEL_COMPARE_DIR)/fault.log,phy_valid 50 ps faster in the SS model)
	$(call shorten_arcs,core_rst_n,(rise|fall)_constraint,$(MODEL_COMPARE_DIR)/short_reset_ss.lib)
	$(call model_session,model,ss,$(MODEL_COMPARE_DIR)/short_reset_ss.lib,$(MODEL_COMPARE_DIR)/short_reset_ss.txt)
	tclsh scripts/model_compare.tcl $(MODEL_BOUND_PS) ss $(MODEL_COMPARE_DIR)/flat_ss.txt $(MODEL_COMPARE_DIR)/short_reset_ss.txt \
	    > $(MODEL_COMPARE_DIR)/fault_reset.log 2>&1; \
	    $(call expect_failure,model_compare,$(MODEL_COMPARE_DIR)/fault_reset.log,the setup check of core_rst_n 50 ps short in the SS model)
