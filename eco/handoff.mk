# Hand-off views of both levels for chip integration, in build/handoff/LEVEL/
#
# HANDOFF_FROM names the databases: eco (the kit-update ECO's, on the updated
# kit) or frozen (the flow's own, on the installed kit). The views are made
# from whichever signed off last; until the ECO's does, the choice is made on
# make's command line.
HANDOFF_FROM ?= eco
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF

ifeq ($(HANDOFF_FROM),eco)
HANDOFF_SAMPLER_FINAL := build/dcn_sampler_eco/final
HANDOFF_TOP_FINAL := build/dcn_top_eco/final
HANDOFF_SAMPLER_VIEWS := build/dcn_sampler_eco/views
HANDOFF_VIEW_FILES := $(ECO_SAMPLER_VIEWS)
HANDOFF_HOME = $(CURDIR)/$(KIT_UPDATE_HOME)
HANDOFF_KIT_INPUTS = $(ECO_KIT_INPUTS)
else ifeq ($(HANDOFF_FROM),frozen)
HANDOFF_SAMPLER_FINAL := build/dcn_sampler/final
HANDOFF_TOP_FINAL := build/dcn_top/final
HANDOFF_SAMPLER_VIEWS := build/dcn_sampler/views
HANDOFF_VIEW_FILES := $(BACKEND_SAMPLER_VIEWS)
HANDOFF_HOME = $(FLOW_HOME)
HANDOFF_KIT_INPUTS :=
else
$(error HANDOFF_FROM must be eco or frozen, not $(HANDOFF_FROM))
endif

.PHONY: handoff

handoff: $(HANDOFF_DIR)/dcn_sampler/manifest.txt $(HANDOFF_DIR)/dcn_top/manifest.txt

# Files that both levels hand off alike: GDS, netlist, the SDC of both modes,
# and the extracted SPEF under each corner's name (the kit has one set of
# extraction rules, so the three are the same wire)
# $(1) design, $(2) final folder
define handoff_common
@rm -rf $(HANDOFF_DIR)/$(1)
@mkdir -p $(HANDOFF_DIR)/$(1)
@cp $(2)/$(1).gds $(2)/$(1).v $(HANDOFF_DIR)/$(1)/
@cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
@for corner in $(HANDOFF_CORNERS); do cp $(2)/$(1).spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; done
endef

# The list of files with their checksums, written last
# $(1) design, $(2) final folder
define handoff_manifest
@{ echo "# $(1) hand-off views from $(2) ($(HANDOFF_FROM)), made by make handoff"; \
  cd $(HANDOFF_DIR)/$(1) && sha256sum $$(ls | grep -v '^manifest.txt$$'); } > $(HANDOFF_DIR)/$(1).manifest
@mv $(HANDOFF_DIR)/$(1).manifest $(HANDOFF_DIR)/$(1)/manifest.txt
@echo "$(1): hand-off views in $(HANDOFF_DIR)/$(1)"
endef

# Partition: its views, which the top was built and timed with (LEF and one
# model a corner, each corner in its own session and without driving cells)
$(HANDOFF_DIR)/dcn_sampler.sha256: $(HANDOFF_SAMPLER_FINAL)/dcn_sampler.gds $(HANDOFF_SAMPLER_FINAL)/dcn_sampler.v \
  $(HANDOFF_SAMPLER_FINAL)/dcn_sampler.spef $(HANDOFF_VIEW_FILES) constraints/dcn_sampler.func.sdc \
  constraints/dcn_sampler.shift.sdc flow-inputs
	@flow/stamp.sh $@ "from=$(HANDOFF_FROM)" $(filter-out flow-inputs,$^)

$(HANDOFF_DIR)/dcn_sampler/manifest.txt: $(HANDOFF_DIR)/dcn_sampler.sha256
	@echo "dcn_sampler: hand-off from $(HANDOFF_FROM)"
	$(call handoff_common,dcn_sampler,$(HANDOFF_SAMPLER_FINAL))
	@cp $(HANDOFF_SAMPLER_VIEWS)/dcn_sampler.lef $(HANDOFF_DIR)/dcn_sampler/
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SAMPLER_VIEWS)/dcn_sampler_$$corner.lib $(HANDOFF_SAMPLER_VIEWS)/dcn_sampler_$$corner.insertion \
	    $(HANDOFF_DIR)/dcn_sampler/; \
	done
	$(call handoff_manifest,dcn_sampler,$(HANDOFF_SAMPLER_FINAL))

# Top: LEF and one model a corner written here, with the partition's model of
# the same corner (eco/handoff_views.tcl)
$(HANDOFF_DIR)/dcn_top.sha256: $(HANDOFF_TOP_FINAL)/dcn_top.gds $(HANDOFF_TOP_FINAL)/dcn_top.odb \
  $(HANDOFF_TOP_FINAL)/dcn_top.v $(HANDOFF_TOP_FINAL)/dcn_top.spef $(HANDOFF_DIR)/dcn_sampler/manifest.txt \
  eco/handoff_views.tcl $(HANDOFF_KIT_INPUTS) flow/dcn_top/design.tcl flow/common/checks.tcl \
  constraints/dcn_top.func.sdc constraints/dcn_top.shift.sdc flow-inputs
	@flow/stamp.sh $@ "from=$(HANDOFF_FROM) threads=$(FLOW_THREADS)" $(filter-out flow-inputs,$^)

$(HANDOFF_DIR)/dcn_top/manifest.txt: $(HANDOFF_DIR)/dcn_top.sha256
	@echo "dcn_top: hand-off from $(HANDOFF_FROM)"
	$(call handoff_common,dcn_top,$(HANDOFF_TOP_FINAL))
	@mkdir -p $(HANDOFF_DIR)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  FLOW_HOME=$(HANDOFF_HOME) FLOW_DESIGN=dcn_top FLOW_VIEW_CORNER=$$corner \
	    FLOW_INPUT=$(HANDOFF_TOP_FINAL)/dcn_top.odb FLOW_SPEF=$(HANDOFF_TOP_FINAL)/dcn_top.spef \
	    FLOW_PARTITION_VIEWS=$(HANDOFF_DIR)/dcn_sampler FLOW_SDC=constraints/dcn_top.func.sdc \
	    FLOW_REPORTS=$(HANDOFF_DIR)/dcn_top \
	    $(FLOW_OPENROAD) eco/handoff_views.tcl > $(HANDOFF_DIR)/logs/dcn_top_$$corner.log 2>&1 \
	    || { tail -n 40 $(HANDOFF_DIR)/logs/dcn_top_$$corner.log; exit 1; }; \
	done
	$(call handoff_manifest,dcn_top,$(HANDOFF_TOP_FINAL))
