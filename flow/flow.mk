# Implementation flow of dcn_sampler and dcn_top, from synthesis through placement

FLOW_THREADS := 4
FLOW_OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_BANNED := build/kit_update/banned_cells.txt

# Cells kept out. The platform's own list is replaced on make's command line, so
# it is repeated here. DFFHQx4 has no scan twin. Yosys does not take its flops
# from the first library named, so RVT and SLVT flops are kept out of synthesis.
FLOW_DONT_USE_PLACE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* $(shell cat $(FLOW_BANNED))
FLOW_DONT_USE_SYNTH = $(FLOW_DONT_USE_PLACE) SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

FLOW_COMMON := flow/stamp.sh flow/common/load.tcl flow/common/libraries.tcl flow/common/checks.tcl flow/common/pins.tcl

.PHONY: sampler-synth sampler-floorplan sampler-gpl sampler-place sampler-abstract
.PHONY: top-synth top-floorplan top-place flow-inputs

sampler-synth: build/dcn_sampler/synth/dcn_sampler.v
sampler-floorplan: build/dcn_sampler/scan/dcn_sampler.odb
sampler-gpl: build/dcn_sampler/gpl/dcn_sampler.odb
sampler-place: build/dcn_sampler/place/dcn_sampler.odb
sampler-abstract: build/dcn_sampler/abstract/dcn_sampler.lef
top-synth: build/dcn_top/synth/dcn_top.v
top-floorplan: build/dcn_top/scan/dcn_top.odb
top-place: build/dcn_top/place/dcn_top.odb

# Every stamp is checked on every call, and rewritten only when the content of
# its inputs changed, so a stage reruns only then.
flow-inputs:

# The kit update's list of banned cells, derived afresh on every call
$(FLOW_BANNED): kit-banned-list

# Synthesis
# $(1) design, $(2) its file list
define flow_synth
build/$(1)/synth/inputs.sha256: $(2) flow/$(1)/config.mk constraints/$(1).func.sdc $(FLOW_BANNED) flow/stamp.sh flow-inputs
	@flow/stamp.sh $$@ "threads=$(FLOW_THREADS)" $$(filter-out flow-inputs,$$^)

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	@echo "$(1): synthesis"
	@rm -rf build/$(1)/synth/orfs
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(1)/synth/orfs \
	  YOSYS_EXE=$$$$(command -v yosys) OPENROAD_EXE=$$$$(command -v openroad) \
	  NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp \
	  DONT_USE_CELLS="$$(FLOW_DONT_USE_SYNTH)" \
	  $(CURDIR)/build/$(1)/synth/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -n 40 build/$(1)/synth/synth.log; exit 1; }
	@cp build/$(1)/synth/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth/
	@cp build/$(1)/synth/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
endef

FLOW_SAMPLER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dcn_sampler.json"))["files"]))')
FLOW_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(eval $(call flow_synth,dcn_sampler,$(FLOW_SAMPLER_RTL)))
$(eval $(call flow_synth,dcn_top,$(FLOW_TOP_RTL)))

# OpenROAD stages: each reads the previous stage's database and writes its own
# $(1) design, $(2) stage, $(3) input, $(4) script, $(5) other inputs, $(6) corners
define flow_stage
build/$(1)/$(2)/inputs.sha256: $(3) $(4) $(5) $(FLOW_COMMON) flow/$(1)/design.tcl constraints/$(1).func.sdc $(FLOW_BANNED) flow-inputs
	@flow/stamp.sh $$@ "threads=$(FLOW_THREADS) corners=$(6) dont_use=$$(FLOW_DONT_USE_PLACE)" $$(filter-out flow-inputs,$$^)

build/$(1)/$(2)/$(1).odb: build/$(1)/$(2)/inputs.sha256
	@echo "$(1): $(2)"
	@FLOW_DESIGN=$(1) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_REPORTS=build/$(1)/$(2) FLOW_CORNERS="$(or $(6),slow)" \
	  FLOW_SDC=constraints/$(1).func.sdc FLOW_DONT_USE="$$(FLOW_DONT_USE_PLACE)" QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) $(4) > build/$(1)/$(2)/$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 40 build/$(1)/$(2)/$(2).log; exit 1; }
endef

$(eval $(call flow_stage,dcn_sampler,floorplan,build/dcn_sampler/synth/dcn_sampler.v,flow/dcn_sampler/floorplan.tcl))
$(eval $(call flow_stage,dcn_sampler,macros,build/dcn_sampler/floorplan/dcn_sampler.odb,flow/dcn_sampler/macros.tcl,flow/common/macro_grid.tcl))
$(eval $(call flow_stage,dcn_sampler,taps,build/dcn_sampler/macros/dcn_sampler.odb,flow/stages/taps.tcl))
$(eval $(call flow_stage,dcn_sampler,grid,build/dcn_sampler/taps/dcn_sampler.odb,flow/dcn_sampler/grid.tcl))
$(eval $(call flow_stage,dcn_sampler,scan,build/dcn_sampler/grid/dcn_sampler.odb,flow/stages/scan.tcl,scripts/scan/scan_swap.tcl))
$(eval $(call flow_stage,dcn_sampler,gpl,build/dcn_sampler/scan/dcn_sampler.odb,flow/stages/global_place.tcl))
$(eval $(call flow_stage,dcn_sampler,place,build/dcn_sampler/gpl/dcn_sampler.odb,flow/stages/place_repair.tcl,flow/png_palette.py,slow fast))

FLOW_SAMPLER_VIEWS := build/dcn_sampler/abstract/dcn_sampler.lef \
                      build/dcn_sampler/abstract/dcn_sampler_SS.lib \
                      build/dcn_sampler/abstract/dcn_sampler_TT.lib \
                      build/dcn_sampler/abstract/dcn_sampler_FF.lib

$(eval $(call flow_stage,dcn_top,floorplan,build/dcn_top/synth/dcn_top.v,flow/dcn_top/floorplan.tcl,$(FLOW_SAMPLER_VIEWS)))
$(eval $(call flow_stage,dcn_top,macros,build/dcn_top/floorplan/dcn_top.odb,flow/dcn_top/macros.tcl,flow/common/macro_grid.tcl $(FLOW_SAMPLER_VIEWS)))
$(eval $(call flow_stage,dcn_top,taps,build/dcn_top/macros/dcn_top.odb,flow/stages/taps.tcl,$(FLOW_SAMPLER_VIEWS)))
$(eval $(call flow_stage,dcn_top,grid,build/dcn_top/taps/dcn_top.odb,flow/dcn_top/grid.tcl,$(FLOW_SAMPLER_VIEWS)))
$(eval $(call flow_stage,dcn_top,scan,build/dcn_top/grid/dcn_top.odb,flow/stages/scan.tcl,scripts/scan/scan_swap.tcl $(FLOW_SAMPLER_VIEWS)))
$(eval $(call flow_stage,dcn_top,gpl,build/dcn_top/scan/dcn_top.odb,flow/stages/global_place.tcl,$(FLOW_SAMPLER_VIEWS)))
$(eval $(call flow_stage,dcn_top,place,build/dcn_top/gpl/dcn_top.odb,flow/stages/place_repair.tcl,flow/png_palette.py $(FLOW_SAMPLER_VIEWS),slow fast))

# Early partition views for the top from the placed database: abstract LEF,
# and one timing model a session, because with several corners loaded the
# fast model gets the slow clock-to-output
build/dcn_sampler/abstract/inputs.sha256: build/dcn_sampler/place/dcn_sampler.odb flow/stages/views.tcl $(FLOW_COMMON) flow/dcn_sampler/design.tcl constraints/dcn_sampler.func.sdc flow-inputs
	@flow/stamp.sh $@ "threads=$(FLOW_THREADS) corners=SS TT FF" $(filter-out flow-inputs,$^)

$(FLOW_SAMPLER_VIEWS) &: build/dcn_sampler/abstract/inputs.sha256
	@echo "dcn_sampler: abstract"
	@for corner in SS TT FF; do \
	  FLOW_DESIGN=dcn_sampler FLOW_INPUT=build/dcn_sampler/place/dcn_sampler.odb FLOW_VIEW_CORNER=$$corner \
	    FLOW_SPEF= FLOW_REPORTS=build/dcn_sampler/abstract FLOW_SDC=constraints/dcn_sampler.func.sdc \
	    $(FLOW_OPENROAD) flow/stages/views.tcl > build/dcn_sampler/abstract/abstract_$$corner.log 2>&1 \
	    || { rm -f $(FLOW_SAMPLER_VIEWS); tail -n 40 build/dcn_sampler/abstract/abstract_$$corner.log; exit 1; }; \
	done
