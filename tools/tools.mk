# Synthesis, layout, simulation and equivalence tools, and the command lines that run them.
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Layout steps that only the router offers, one Tcl file a step, sourced by the flow scripts.
LAYOUT_HOOKS := tools/hooks

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach flavor,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64,\
    $(LIB_DIR)/$(macro).lib)

# synthesize OUT_DIR, SDC, RTL files
define synthesize
$(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# layout SCRIPT, LOG: one flow stage in a fresh session
define layout
$(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || (grep -E 'ERROR|Error' $(2) | tail -5; tail -20 $(2); exit 1)
endef

# equivalence_job DIR: the job file for DIR/in/netlist.v against DIR/in/reference.v.
define equivalence_job
printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: 'penichel_utc'" \
    "verilog_design2_top: 'penichel_utc'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['core_clk', 'hclk']" \
    "control_rule: off" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "reset: {core_rst_n: 0, hresetn: 0}" \
    "reset_cycles: 4" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "threads: $(THREADS)" \
    "budget_wall_s: 1800" > $(1)/job.yaml
endef

# equivalence DIR, NETLIST, STAGES, RTL files: the netlist against the RTL.
# The scan chains are stitched in layout, so scan_out leaves the reference and becomes an inner
# wire of the netlist's copy, and scan_en is held at 0.
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. Only exit 0 is a pass; 2 means no answer.
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
sed -E -e '/^module penichel_utc/,/\);/{/^ +scan_out,$$/d}' -e 's/^ output (\[[0-9]+:0\] )?scan_out;/ wire \1scan_out;/' $(2) > $(1)/in/netlist.v
! grep -q -E '^ output .*scan_out;' $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
$(SYNTH_TOOL) ref --top penichel_utc $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
    --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
$(call equivalence_job,$(1))
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
tail -5 $(1)/eqcheck.log
endef
comma := ,

# equivalence_synthesized DIR, NETLIST, STAGES, RTL files: a netlist straight from synthesis,
# before scan stitching, against the RTL. Both still drive scan_out, so it stays a port.
define equivalence_synthesized
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
$(SYNTH_TOOL) ref --top penichel_utc $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
    --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
$(call equivalence_job,$(1))
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
tail -5 $(1)/eqcheck.log
endef

# equivalence_differs DIR: true when the check in DIR found a difference, and not when it gave
# no answer.
equivalence_differs = grep -q 'NOT-EQUIVALENT' $(1)/eqcheck.log

# simulate TOP, LOG, SOURCES AND PLUSARGS: a four-state run from unknown state, zero delay and
# no timing checks, ended by the wall-clock limit if the bench's own watchdog never fires.
SIM_SECONDS ?= 1800
define simulate
timeout $(SIM_SECONDS) $(SIM_TOOL) sim --top $(1) -nospecify --threads 4 --build-threads 4 $(3) > $(2) 2>&1
endef
