# ============================================================================
# handoff.mk : hand-off views of both levels and the UPF check
# ============================================================================

BUILD                  ?= build
HANDOFF_DIR            ?= $(BUILD)/handoff
HANDOFF_LOGS           ?= $(BUILD)/handoff_logs
HANDOFF_FLOW_HOME      ?= $(or $(FLOW_HOME),/opt/orfs/flow)
HANDOFF_PYTHON         ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD       ?= openroad -no_init -threads 3 -exit
HANDOFF_SLICE_RESULTS  := $(BUILD)/rns_slice/results/asap7/rns_slice/base
HANDOFF_TOP_RESULTS    := $(BUILD)/rns_top/results/asap7/rns_top/base
HANDOFF_SLICE_VIEW_DIR := $(BUILD)/rns_slice/views
HANDOFF_TOP_VIEW_DIR   := $(BUILD)/rns_top/views
HANDOFF_RCX_RULES      := $(HANDOFF_FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff check-upf check-upf-fault

# ============================================================================
# Inputs
# ============================================================================

HANDOFF_INPUTS      := $(addprefix $(HANDOFF_SLICE_RESULTS)/6_final.,odb gds spef v) \
                       $(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb gds spef v) \
                       constraints/rns_slice.sdc constraints/rns_top.sdc upf/rns_top.upf $(HANDOFF_RCX_RULES)
HANDOFF_SLICE_VIEWS := $(addprefix $(HANDOFF_SLICE_VIEW_DIR)/rns_slice,.lef _ss.lib _tt.lib _ff.lib)
HANDOFF_TOP_VIEWS   := $(addprefix $(HANDOFF_TOP_VIEW_DIR)/rns_top,.lef _ss.lib _tt.lib _ff.lib)

# Views are copied and never written here, so that the hand-off carries the
# views that the top was built and signed off with. Arguments: file, make
# target that writes it.
handoff_need = test -s $(1) || { echo "HANDOFF FAIL missing $(1)$(if $(2),: run make -C flow $(2))"; missing=1; };

# ============================================================================
# Hand-off
# ============================================================================

HANDOFF_FILES := $(addprefix rns_slice/rns_slice,.gds .lef _ss.lib _tt.lib _ff.lib .v _pg.v .spef \
                   _func.sdc _shift.sdc) \
                 $(addprefix rns_top/rns_top,.gds .lef _ss.lib _tt.lib _ff.lib .v _pg.v .spef \
                   _func.sdc _func_off.sdc _shift.sdc .upf)

HANDOFF_NOTES := \
  --note "One SPEF per level serves every corner: the kit's extraction rules ($(HANDOFF_RCX_RULES)) hold a single model." \
  --note "Each mode's SDC is the constraint file as read on the final layout with its SPEF and propagated clocks. Port budgets refer to the register nearest the mean clock arrival at SS, TT and FF." \
  --note "Times are in ps and capacitances in fF, the units of the kit's Liberty views." \
  --note "Liberty views are the flow's, one corner a session, from the routed layout with its SPEF." \
  --note "The top's GDS holds the slice layout as cell rns_slice. Netlists leave out fillers, taps and decaps, and the _pg netlists carry supply pins."

# The plain netlist written here must equal the flow's own 6_final.v, or the
# final database is not the one that the flow finished.
handoff_netlist = RNS_ODB=$(2)/6_final.odb RNS_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  RNS_PG_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_pg.v $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl \
  > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_netlist.log; exit 1; }; \
  cmp -s $(HANDOFF_DIR)/$(1)/$(1).v $(2)/6_final.v || \
  { echo "HANDOFF FAIL $(2)/6_final.odb does not give $(2)/6_final.v"; exit 1; }

# Arguments: level, final results, modes
handoff_sdc = for mode in $(3); do \
  SIGNOFF_MODE=$$mode FLOW_HOME=$(HANDOFF_FLOW_HOME) RNS_DESIGN=$(1) RNS_ODB=$(2)/6_final.odb \
    RNS_SPEF=$(2)/6_final.spef RNS_SDC=constraints/$(1).sdc RNS_SLICE_VIEWS=$(HANDOFF_SLICE_VIEW_DIR) \
    RNS_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl \
    > $(HANDOFF_LOGS)/$(1)_$$mode.log 2>&1 && test -s $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || \
    { tail -5 $(HANDOFF_LOGS)/$(1)_$$mode.log; echo "HANDOFF FAIL $(1) $$mode SDC"; exit 1; }; \
  done

handoff:
	@missing=0; \
	$(foreach file,$(HANDOFF_INPUTS),$(call handoff_need,$(file))) \
	$(foreach file,$(HANDOFF_SLICE_VIEWS),$(call handoff_need,$(file),slice-views)) \
	$(foreach file,$(HANDOFF_TOP_VIEWS),$(call handoff_need,$(file),top-views)) \
	exit $$missing
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/rns_slice $(HANDOFF_DIR)/rns_top $(HANDOFF_LOGS)

# ---------------------------------------------------------------- layout
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_SLICE_RESULTS)/6_final.gds
	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(HANDOFF_DIR)/rns_slice/rns_slice.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/rns_top/rns_top.gds

# ---------------------------------------------------------------- abstracts and timing views
	cp $(HANDOFF_SLICE_VIEWS) $(HANDOFF_DIR)/rns_slice/
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF_DIR)/rns_top/

# ---------------------------------------------------------------- netlists
	$(call handoff_netlist,rns_slice,$(HANDOFF_SLICE_RESULTS))
	$(call handoff_netlist,rns_top,$(HANDOFF_TOP_RESULTS))

# ---------------------------------------------------------------- parasitics
# A kit with a model for each corner would need one extraction a corner
	test "$$(grep -c '^DensityModel' $(HANDOFF_RCX_RULES))" = 1 || \
	  { echo "HANDOFF FAIL $(HANDOFF_RCX_RULES) holds several models: extract one SPEF per corner"; exit 1; }
	cp $(HANDOFF_SLICE_RESULTS)/6_final.spef $(HANDOFF_DIR)/rns_slice/rns_slice.spef
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/rns_top/rns_top.spef

# ---------------------------------------------------------------- constraints by mode
	$(call handoff_sdc,rns_slice,$(HANDOFF_SLICE_RESULTS),func shift)
	$(call handoff_sdc,rns_top,$(HANDOFF_TOP_RESULTS),func func_off shift)

# ---------------------------------------------------------------- power intent
	cp upf/rns_top.upf $(HANDOFF_DIR)/rns_top/rns_top.upf
	python3 scripts/check_upf.py $(HANDOFF_DIR)/rns_top/rns_top.upf --netlist $(HANDOFF_DIR)/rns_top/rns_top.v \
	  --pg-netlist $(HANDOFF_DIR)/rns_top/rns_top_pg.v --work $(HANDOFF_LOGS)/upf

# ---------------------------------------------------------------- manifest
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --files $(HANDOFF_FILES) \
	  --sources $(HANDOFF_SLICE_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_NOTES)
	grep -v "^#" $(HANDOFF_DIR)/MANIFEST.tsv | cut -f 1,2

# ============================================================================
# UPF check and its failing case
# ============================================================================

# No UPF tool is installed, so the UPF is read as Tcl and its names are
# looked up in the top's final netlists, written afresh from the database.
UPF_DIR := $(BUILD)/checks/upf

upf_netlists = mkdir -p $(1) && RNS_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb RNS_NETLIST=$(1)/rns_top.v \
  RNS_PG_NETLIST=$(1)/rns_top_pg.v $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(1)/netlist.log 2>&1 \
  || { tail -5 $(1)/netlist.log; echo "UPF CHECK FAIL no netlist from $(HANDOFF_TOP_RESULTS)/6_final.odb"; exit 1; }

upf_check = python3 scripts/check_upf.py $(1) --netlist $(2)/rns_top.v --pg-netlist $(2)/rns_top_pg.v --work $(2)/work

# A planted fault must fail for its own reason, so the log is searched for
# the expected failure line. Arguments: command, log, pattern.
upf_must_fail = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 0 ]; then echo "$(2): the faulty UPF passed"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { echo "$(2): failed for another reason than the fault"; exit 1; }

check-upf:
	$(call upf_netlists,$(UPF_DIR))
	$(call upf_check,upf/rns_top.upf,$(UPF_DIR))

# The clamp of rep_single is misspelt in the UPF's list of control pins,
# so every slice's strategy names a cell that the netlist doesn't have
check-upf-fault:
	$(call upf_netlists,$(UPF_DIR)/misspelt)
	sed 's/ rep_single / rep_singel /' upf/rns_top.upf > $(UPF_DIR)/misspelt/rns_top.upf
	grep -q rep_singel $(UPF_DIR)/misspelt/rns_top.upf || { echo "check-upf-fault: the misspelling is not planted"; exit 1; }
	$(call upf_must_fail,$(call upf_check,$(UPF_DIR)/misspelt/rns_top.upf,$(UPF_DIR)/misspelt),$(UPF_DIR)/misspelt/result.txt,^  ISO_SLICE[0-7] instance u_clamp[0-7]/u_rep_singel not in the netlist$$)
