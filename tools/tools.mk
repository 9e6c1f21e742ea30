# Tool commands

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(TOOLS_DIR)/..)

THREADS ?= 4
REVISION ?= base
BUILD ?= $(ROOT)/build

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
LEF_DIR ?= $(PLATFORM_DIR)/lef

# The first Vt named gives the flops, latches and clock gates.
VT_LIST ?= LVT RVT SLVT
VT_TAG_LVT = L
VT_TAG_RVT = R
VT_TAG_SLVT = SL
OTHER_VT_TAGS = $(foreach vt,$(wordlist 2,$(words $(VT_LIST)),$(VT_LIST)),$(VT_TAG_$(vt)))

# Slow-corner libraries of one Vt
slow_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

MACROS ?= fakeregfile_128x64 fakeram_256x128 fakeram7_64x256
CELL_LIBS ?= $(foreach vt,$(VT_LIST),$(call slow_libs,$(vt)))
MACRO_LIBS ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF ?= $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Barred cells
SEQUENTIAL_CELLS = DFF* DHL* DLL* ICG*
DONT_USE ?= DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* \
            $(foreach tag,$(OTHER_VT_TAGS),$(addsuffix _ASAP7_75t_$(tag),$(SEQUENTIAL_CELLS)))

# RTL by level
# Named files come first, and every other module is found in the search folders by its file name, the first folder
# first. The eight-slice tops of both grades read release 1.1's copies of the units that the four-slice top takes
# with a slice count, and the four-slice top (cse_top4) reads those units from rtl/.
GRADE ?= 1125
GRADE_TAG ?= $(if $(filter 1125,$(GRADE)),,_$(GRADE))
RTL_DIR ?= $(ROOT)/rtl
RELEASED_RTL_DIR ?= $(RTL_DIR)/release-1.1
RTL_SEARCH ?= $(RTL_DIR)
TOP_RTL_SEARCH ?= $(RELEASED_RTL_DIR) $(RTL_DIR)
SLICE_SOURCES ?= $(RTL_DIR)/cse_config_pkg.sv $(RTL_DIR)/cse_slice.sv $(RTL_DIR)/cse_packer_$(REVISION).sv
TOP_SOURCES ?= $(RTL_DIR)/cse_config_pkg.sv $(RTL_DIR)/cse_top.sv
TOP4_SOURCES ?= $(RTL_DIR)/cse_config_pkg.sv $(RTL_DIR)/cse_top4.sv
RTL_FILES = $(wildcard $(addsuffix /*.sv,$(RTL_SEARCH)))
TOP_RTL_FILES = $(wildcard $(addsuffix /*.sv,$(TOP_RTL_SEARCH)))
CONSTRAINTS_DIR ?= $(ROOT)/constraints
SIGNOFF_SDC_DIR ?= /opt/signoff

SLICE_DIR = $(BUILD)/cse_slice$(GRADE_TAG)-$(REVISION)
TOP_DIR = $(BUILD)/cse_top$(GRADE_TAG)-$(REVISION)
TOP4_DIR = $(BUILD)/cse_top4-$(REVISION)

# Liberty of the placed slice, once there is one
SLICE_LIB ?=

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl

# Arguments: top, output folder, sources, black boxes, constraints, macro libraries, search folders
define synth_steps
	@rm -rf $(2) && mkdir -p $(2)
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_BLACKBOXES='$(4)' SYNTH_SDC='$(5)' \
	  SYNTH_MACRO_LIBS='$(6)' SYNTH_LIBS='$(CELL_LIBS)' SYNTH_SEARCH='$(7)' \
	  SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(CELL_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_THREADS='$(THREADS)' \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "Warning\|FLOW-040\|PROOF-001\|^synth: " $(2)/synth.log
endef

.PHONY: synth-slice synth-top synth-top4

synth-slice: $(SLICE_DIR)/synth/synth.v
synth-top: $(TOP_DIR)/synth/synth.v
synth-top4: $(TOP4_DIR)/synth/synth.v

# Write a content stamp of a synthesis run's inputs
# The stamp changes only when the content of the inputs or the settings changes, so new dates alone redo nothing.
define synth_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out TOOLS_FORCE,$^); echo '$(DONT_USE) $(VT_LIST) $(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: TOOLS_FORCE
TOOLS_FORCE:

$(SLICE_DIR)/stamps/synth.sum: $(SLICE_SOURCES) $(RTL_FILES) $(CONSTRAINTS_DIR)/cse_slice$(GRADE_TAG).func.sdc $(SYNTH_SCRIPT) TOOLS_FORCE
	$(synth_stamp)

$(TOP_DIR)/stamps/synth.sum: $(TOP_SOURCES) $(TOP_RTL_FILES) $(CONSTRAINTS_DIR)/cse_top$(GRADE_TAG).func.sdc $(SYNTH_SCRIPT) \
    $(SLICE_LIB) TOOLS_FORCE
	$(synth_stamp)

$(TOP4_DIR)/stamps/synth.sum: $(TOP4_SOURCES) $(RTL_FILES) $(CONSTRAINTS_DIR)/cse_top4.func.sdc $(SYNTH_SCRIPT) \
    $(SLICE_LIB) TOOLS_FORCE
	$(synth_stamp)

$(SLICE_DIR)/synth/synth.v: $(SLICE_DIR)/stamps/synth.sum
	$(call synth_steps,cse_slice,$(@D),$(SLICE_SOURCES),,$(CONSTRAINTS_DIR)/cse_slice$(GRADE_TAG).func.sdc,$(MACRO_LIBS),$(RTL_SEARCH))

$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/stamps/synth.sum
	$(call synth_steps,cse_top,$(@D),$(TOP_SOURCES),cse_slice,$(CONSTRAINTS_DIR)/cse_top$(GRADE_TAG).func.sdc,$(SLICE_LIB),$(TOP_RTL_SEARCH))

$(TOP4_DIR)/synth/synth.v: $(TOP4_DIR)/stamps/synth.sum
	$(call synth_steps,cse_top4,$(@D),$(TOP4_SOURCES),cse_slice,$(CONSTRAINTS_DIR)/cse_top4.func.sdc,$(SLICE_LIB),$(RTL_SEARCH))

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs
# in in/. The scan outputs come off both sides, because the RTL ties them.
EQUIV = eqcheck
EQUIV_BUDGET ?= 3600
SLICE_NETLIST ?= $(SLICE_DIR)/synth/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth/synth.v

# Arguments: top, netlist, folder, sources, black boxes, macro libraries, clocks, synthesis stages, search folders
define equiv_steps
	@echo "equiv: $(2) against the RTL of $(1)"
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(6)) $(addprefix -y ,$(9)) \
	  $(addprefix --blackbox ,$(5)) --ignore-assertions --remove-port scan_out --threads $(THREADS) \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	@tclsh $(TOOLS_DIR)/eqcheck/strip_outputs.tcl $(1) $(2) $(3)/in/net.v scan_out
	@cp -r $(8) $(3)/in/stages
	@tclsh $(TOOLS_DIR)/eqcheck/write_job.tcl -top $(1) -clocks "$(7)" -libs "$(CELL_LIBS) $(6)" \
	  -findings $(3)/in/ref.findings -budget $(EQUIV_BUDGET) -threads $(THREADS) > $(3)/job.yaml
	@cd $$(readlink -f $(3)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	  echo "equiv: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

.PHONY: equiv-slice equiv-top equiv-top4

equiv-slice: $(SLICE_NETLIST)
	$(call equiv_steps,cse_slice,$(SLICE_NETLIST),$(SLICE_DIR)/equiv,$(SLICE_SOURCES),,$(MACRO_LIBS),clk,$(SLICE_DIR)/synth/stages,$(RTL_SEARCH))

equiv-top: $(TOP_NETLIST)
	$(call equiv_steps,cse_top,$(TOP_NETLIST),$(TOP_DIR)/equiv,$(TOP_SOURCES),cse_slice,$(SLICE_LIB),clk clk_export,$(TOP_DIR)/synth/stages,$(TOP_RTL_SEARCH))

# The four-slice top against its RTL
TOP4_NETLIST ?= $(TOP4_DIR)/final.v

equiv-top4: $(TOP4_NETLIST)
	$(call equiv_steps,cse_top4,$(TOP4_NETLIST),$(TOP4_DIR)/equiv,$(TOP4_SOURCES),cse_slice,$(SLICE_LIB),clk clk_export,$(TOP4_DIR)/synth/stages,$(RTL_SEARCH))

# Place and route
# Usage: $(call pnr_run,SCRIPT,LOG)
PNR = laypnr
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Simulation
# Usage: $(call sim_run,FILE_LIST,TOP,SEED)
SIM = poppy
sim_run = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# Netlist runs leave the kit's timing checks out, which would slow them about a hundredfold
SIM_NETLIST_OPTIONS = +nospecify

# Check that the four tools are installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; done
	@echo "check-tools: $(SYNTH), $(PNR), $(SIM) and $(EQUIV) are installed"
