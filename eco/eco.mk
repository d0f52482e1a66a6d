# Late kit update ECO of dcn_sampler and dcn_top on their frozen routed
# databases, with the updated kit copy (scripts/kit_update/kit_update.mk).
# Included after flow/backend.mk, whose settings it uses.

# The frozen databases, and the partition views that the frozen top was built with
ECO_SAMPLER_FROZEN ?= build/dcn_sampler/final/dcn_sampler.odb
ECO_TOP_FROZEN ?= build/dcn_top/final/dcn_top.odb
ECO_SAMPLER_FROZEN_LEF ?= build/dcn_sampler/views/dcn_sampler.lef

# Repair rounds on each level. Each round reroutes what it touched and is
# timed on its own extracted wire, because a net whose pins change loses its
# extracted parasitics in the session that changes it. A second plain repair
# round on the partition found -12.8 ps, repaired to -12.4 ps and read
# -13.7 ps once routed again (run sampler-kit-eco-3). The partition takes two,
# since round 1 also moves far-sink clock buffers, whose new clock arrivals
# the round's own repair cannot see (their nets have no extracted wire in its
# session): round 2 repairs on the extracted result. Round 3 tunes the clock
# (below), and round 4 repairs on its extracted wire. Round 5 pulls the
# capture registers of the last misses toward their input's driver (-5.4 to
# -1.0 ps, run sampler-kit-eco-10), round 6 repairs (it found nothing to
# change) and round 7 gives the one register left a later clock through a
# slower flavour of its clock buffer. The top's round 1
# repairs; its round 2 tunes the clock and the paths (below) on round 1's
# extracted wire, since round 1 left misses that no repair move reaches
# (run signoff-top-eco-1). Round 3 works on round 2's extracted wire, on
# which the cfg_clk registers behind the moved clock buffers have their
# clock wire: stronger launch and capture registers, later clocks for
# capture registers with slack after them, buffers for loads over the slew
# limit, then repair (run signoff-top-eco-2 and sessions on round 2).
# Round 4 repairs on round 3's extracted wire, with the hold buffers of
# failing paths gathered at their loads (run signoff-top-eco-3). Round 5
# gives the clock buffers ahead of the last misses' launch registers, of the
# late port registers and of slow clock nets a faster flavour of the same
# layout, puts repeaters on the long wires and buffers on the slow edges that
# are left, gives the AXI inputs the shift mode's hold margin, and repairs
# (run signoff-top-eco-4). A round that moved clock buffers and repaired in
# the same session failed (run top-kit-eco-11).
# The partition's rounds 8 to 10 are for the database that a clean make
# builds (run signoff-sampler-7), on which rounds 1 to 7 left -35.0 ps: the
# interpolator's launch registers are clocked about 43 ps after the
# sample_s6 registers that capture from them (run sampler-kit-eco-11)
ECO_ROUNDS_dcn_sampler ?= 10
ECO_ROUNDS_dcn_top ?= 5
ECO_HOLD_MARGIN ?= 5
# The incremental global route's passes against overflow: at the top each
# pass took about 9 min over the 5,327 nets that the round changed, and 8 had
# run after 70 min (run top-kit-eco-1)
ECO_GROUTE_PASSES ?= 5
ECO_ROUTE_PASSES ?= 20
# Name prefix of the far-sink clock buffers that the tree stage added
# (eco/eco_procs.tcl, mend_far_clock_buffers), moved beside the tree in round 1
ECO_FAR_CLOCK_PREFIX ?= cts_far_buf_
# The round that tunes the clock: far-sink buffers to the middle of their
# wire, and delay buffers ahead of registers that miss setup with slack to
# spare after them (0: no such round)
ECO_TUNE_ROUND_dcn_sampler ?= 3
ECO_TUNE_ROUND_dcn_top ?= 2
# The round in which inputs on failing paths move past hold buffers that
# another branch of their net needed (eco/eco_tune.tcl), or none
ECO_HOLD_BYPASS_ROUND_dcn_sampler ?= none
ECO_HOLD_BYPASS_ROUND_dcn_top ?= 2
# The round in which each wire of a failing path that takes at least
# ECO_WIRE_REPEAT_PS from its driver gets a repeater halfway
# (eco/eco_tune.tcl), or none: on round 1 of the top, 253 wires of the
# failing paths took 40 ps or more, up to 221 ps
ECO_WIRE_REPEAT_ROUND_dcn_sampler ?= none
ECO_WIRE_REPEAT_ROUND_dcn_top ?= 2 3 5
ECO_WIRE_REPEAT_PS ?= 40
# The round in which capture registers of failing paths move toward the
# driver of their data input (ECO_PULL_FRACTION of the way) with their
# strongest drive (eco/eco_tune.tcl), or none
ECO_PULL_ROUND_dcn_sampler ?= 5
ECO_PULL_ROUND_dcn_top ?= none
ECO_PULL_FRACTION ?= 0.5
# The round in which the clock buffers of registers that miss setup by a few
# ps take a slower flavour of the same layout (eco/eco_tune.tcl), or none
ECO_SLOW_CAPTURE_ROUND_dcn_sampler ?= 7
ECO_SLOW_CAPTURE_ROUND_dcn_top ?= none
# The round in which the registers at both ends of failing paths take a
# stronger drive or a faster flavour, keeping ECO_UPGRADE_HOLD_PS of hold
# where they had more (eco/eco_tune.tcl), or none
ECO_UPGRADE_ROUND_dcn_sampler ?= none
ECO_UPGRADE_ROUND_dcn_top ?= 3 5
ECO_UPGRADE_HOLD_PS ?= 10
# The round in which clock-net drivers whose sinks see an edge slower than
# ECO_CLOCK_SLEW_PS at the slow corner take the strongest legal clock buffer
# (eco/eco_tune.tcl), or none: 70 ps at the slow corner stands for the
# 60 ps limit at TT, which the ECO's sessions do not load. Not used: on the
# top's round 3 it moved clock arrivals, hold repair then put buffers on
# long data wires that the session read without wire, and one tree net's
# routed wire went from 20 to 45 fF (run top-kit-eco-8: -710.3 ps)
ECO_CLOCK_SLEW_ROUND_dcn_sampler ?= none
ECO_CLOCK_SLEW_ROUND_dcn_top ?= none
ECO_CLOCK_SLEW_PS ?= 70
# The round in which registers that miss setup take a later clock, each
# through up to ECO_SKEW_BUFFERS delay buffers (eco/eco_tune.tcl), or none
ECO_SKEW_ROUND_dcn_sampler ?= 8 9 10
# On the top of the RTL with the reset carries, round 1 left the partial
# adder's capture data into low_sum and low_carry at -95.4 ps: the capture
# registers take their clock 119 ps before the launch registers on branches
# that share only the clock port (run signoff-top-4), which no repair move
# reaches, so round 2 gives them later clocks as well
ECO_SKEW_ROUND_dcn_top ?= 2 3
ECO_SKEW_BUFFERS ?= 4
# The round in which the loads of each net over ECO_SLEW_SPLIT_PS get a
# buffer of their own (eco/eco_tune.tcl), or none; the limit is 320 ps
ECO_SLEW_SPLIT_ROUND_dcn_sampler ?= none
ECO_SLEW_SPLIT_ROUND_dcn_top ?= 3 5
ECO_SLEW_SPLIT_PS ?= 280
# The round in which hold buffers on paths with less than
# ECO_GATHER_SETUP_PS of setup slack, and every hold buffer that the round's
# own repair adds, move to the loads that they drive (eco/eco_tune.tcl), or
# none
ECO_GATHER_ROUND_dcn_sampler ?= none
ECO_GATHER_ROUND_dcn_top ?= 4 5
ECO_GATHER_SETUP_PS ?= 20
# The round in which clock buffers whose sinks see an edge slower than
# ECO_CLOCK_RELIEVE_PS at the slow corner move toward those sinks, or the
# ECO's small clock delay buffers among them take BUFx6f (eco/eco_tune.tcl),
# or none; as with ECO_CLOCK_SLEW_PS, 70 ps at the slow corner stands for
# the 60 ps limit at TT. Not used: as the top's round 5 of run top-kit-eco-11,
# with repair in the same round, it moved the partial adder's capture clock and read -151.0 ps
# of setup and -32.4 ps of hold once routed (run top-kit-eco-11), since the
# round's session reads the moved buffers' nets without wire
ECO_CLOCK_RELIEVE_ROUND_dcn_sampler ?= none
ECO_CLOCK_RELIEVE_ROUND_dcn_top ?= none
ECO_CLOCK_RELIEVE_PS ?= 70
# The round in which the clock buffers ahead of launch registers clocked
# after their capture registers, and of port registers clocked more than
# ECO_HASTEN_PORT_SKEW_PS after the mean arrival at the slow corner, take a
# faster flavour of the same layout where every register below keeps its
# setup and ECO_HASTEN_HOLD_PS of hold (eco/eco_tune.tcl), as do the clock
# buffers whose sinks see an edge slower than ECO_CLOCK_SLEW_PS at the slow
# corner, or none; the port skew limit is 45.5 ps
ECO_HASTEN_ROUND_dcn_sampler ?= 8
# The round in which launch registers of failing paths take their clock
# from ahead of their leaf buffer through a buffer of their own, keeping
# ECO_LAUNCH_SPLIT_HOLD_PS of hold for the round's hold repair to raise
# (eco/eco_tune.tcl), or none
ECO_LAUNCH_SPLIT_ROUND_dcn_sampler ?= 9
ECO_LAUNCH_SPLIT_ROUND_dcn_top ?= none
ECO_LAUNCH_SPLIT_HOLD_PS ?= -30
ECO_HASTEN_ROUND_dcn_top ?= 5
ECO_HASTEN_HOLD_PS ?= 6
ECO_HASTEN_PORT_SKEW_PS ?= 40
# The round in which the inputs timed from cfg_clk get ECO_SHIFT_HOLD_PS more
# hold margin in the hold repair, the difference between the shift mode's
# reference and the func mode's (35 to 48 ps, run signoff-top-eco-4), or none
ECO_SHIFT_HOLD_ROUND_dcn_sampler ?= none
# On the top of the RTL with the reset carries, the AXI inputs miss hold in
# shift mode from the start (-24.9 ps at FF, run signoff-top-4), so round 2
# takes the margin too
ECO_SHIFT_HOLD_ROUND_dcn_top ?= 2 5
ECO_SHIFT_HOLD_PS ?= 45
# Levels whose rounds route every net again on the global route's guides
# (eco/eco.tcl): the top, where a route of the changed nets alone stopped with
# DRT-1231 at pins of untouched registers (run top-kit-eco-3)
ECO_REROUTE_ALL_dcn_sampler ?= 0
ECO_REROUTE_ALL_dcn_top ?= 1

# Thread count of every ECO session, fixed so that a run repeats exactly and
# its stamps do not depend on the flow's own setting
# Threads of the ECO's sessions, fixed for each level so that a stage repeats.
# The top's rounds lay every wire again (about 2 h 30 min a round at 8
# threads, run top-kit-eco-13) and run once the partition's rounds have
# ended, beside sign-off only, so they take 12 of the machine's 15 cores.
ECO_THREADS := 8
ECO_THREADS_dcn_sampler := 8
ECO_THREADS_dcn_top := 12
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)

ECO_SCRIPTS := eco/eco_procs.tcl flow/stages/eco_common.tcl flow/stages/stage_reports.tcl flow/stages/clock_sinks.tcl
ECO_KIT_INPUTS := $(KIT_PLATFORM_DONE) $(KIT_UPDATE_DIR)/banned_cells.txt
ECO_KIT_ENV = FLOW_HOME=$(CURDIR)/$(KIT_UPDATE_HOME) ECO_BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
  FLOW_DONT_USE="$(FLOW_DONT_USE_PLACE)" QT_QPA_PLATFORM=offscreen
ECO_TOP_ENV := FLOW_PARTITION_VIEWS=build/dcn_sampler_eco/views

ECO_SAMPLER_VIEWS := build/dcn_sampler_eco/views/dcn_sampler.lef \
                     $(foreach corner,$(BACKEND_VIEW_CORNERS),build/dcn_sampler_eco/views/dcn_sampler_$(corner).lib) \
                     build/dcn_sampler_eco/views/dcn_sampler_SS.insertion

.PHONY: sampler-eco-kit top-eco-kit eco

sampler-eco-kit: build/dcn_sampler_eco/final/dcn_sampler.gds $(ECO_SAMPLER_VIEWS)
top-eco-kit: build/dcn_top_eco/final/dcn_top.gds
eco: sampler-eco-kit top-eco-kit

# One OpenROAD session a stage, on the updated kit
# $(1) design, $(2) stage, $(3) input database, $(4) script, $(5) other inputs,
# $(6) settings passed to the session's environment
define eco_stage
build/$(1)_eco/$(2)/inputs.sha256: $(3) $(4) $(5) $(ECO_SCRIPTS) $(ECO_KIT_INPUTS) $(FLOW_COMMON) \
  flow/$(1)/design.tcl constraints/$(1).func.sdc flow-inputs
	@flow/stamp.sh $$@ 'threads=$(ECO_THREADS_$(1)) dont_use=$$(FLOW_DONT_USE_PLACE) $(6)' $$(filter-out flow-inputs,$$^)

build/$(1)_eco/$(2)/$(1).odb: build/$(1)_eco/$(2)/inputs.sha256
	@echo "$(1) ECO: $(2)"
	@rm -f $$@
	@$$(ECO_KIT_ENV) $(6) FLOW_DESIGN=$(1) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_REPORTS=build/$(1)_eco/$(2) \
	  FLOW_CORNERS="slow fast" FLOW_SDC=constraints/$(1).func.sdc ECO_LOG=build/$(1)_eco/$(2)/$(2).log \
	  openroad -exit -no_init -threads $(ECO_THREADS_$(1)) $(4) > build/$(1)_eco/$(2)/$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 40 build/$(1)_eco/$(2)/$(2).log; exit 1; }
endef

# The frozen wire under the updated extraction rules, and its timing before the ECO
# $(1) design, $(2) frozen database, $(3) other inputs, $(4) settings
define eco_extract
build/$(1)_eco/extract/inputs.sha256: $(2) eco/extract.tcl $(3) $(ECO_SCRIPTS) $(ECO_KIT_INPUTS) $(FLOW_COMMON) \
  flow/$(1)/design.tcl constraints/$(1).func.sdc flow-inputs
	@flow/stamp.sh $$@ 'threads=$(ECO_THREADS_$(1)) $(4)' $$(filter-out flow-inputs,$$^)

build/$(1)_eco/extract/frozen.spef: build/$(1)_eco/extract/inputs.sha256
	@echo "$(1) ECO: extract"
	@rm -f $$@
	@$$(ECO_KIT_ENV) $(4) FLOW_DESIGN=$(1) FLOW_INPUT=$(2) FLOW_REPORTS=build/$(1)_eco/extract \
	  FLOW_CORNERS="slow fast" FLOW_SDC=constraints/$(1).func.sdc \
	  openroad -exit -no_init -threads $(ECO_THREADS_$(1)) eco/extract.tcl > build/$(1)_eco/extract/extract.log 2>&1 \
	  || { rm -f $$@; tail -n 40 build/$(1)_eco/extract/extract.log; exit 1; }
endef

# One repair round: round 1 reads the frozen database and its extraction,
# each later round the database and extraction of the round before
# $(1) design, $(2) round, $(3) frozen database, $(4) other inputs, $(5) settings
eco_from = $(if $(filter 1,$(2)),$(3),build/$(1)_eco/round_$(shell expr $(2) - 1)/$(1).odb)
eco_spef = $(if $(filter 1,$(2)),build/$(1)_eco/extract/frozen.spef,build/$(1)_eco/round_$(shell expr $(2) - 1)/eco.spef)
define eco_round
$(call eco_stage,$(1),round_$(2),$(eco_from),eco/eco.tcl,$(eco_spef) eco/eco_tune.tcl $(4),$(5) ECO_SPEF=$(eco_spef) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_GROUTE_PASSES=$(ECO_GROUTE_PASSES) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_FAR_CLOCK_PREFIX=$(if $(filter 1,$(2)),$(ECO_FAR_CLOCK_PREFIX),none)$(if $(filter $(2),$(ECO_TUNE_ROUND_$(1))), ECO_CLOCK_TUNE=$(ECO_FAR_CLOCK_PREFIX))$(if $(filter 1,$(ECO_REROUTE_ALL_$(1))), ECO_REROUTE_ALL=1)$(if $(filter $(2),$(ECO_HOLD_BYPASS_ROUND_$(1))), ECO_HOLD_BYPASS=1)$(if $(filter $(2),$(ECO_WIRE_REPEAT_ROUND_$(1))), ECO_WIRE_REPEAT=$(ECO_WIRE_REPEAT_PS))$(if $(filter $(2),$(ECO_PULL_ROUND_$(1))), ECO_PULL=$(ECO_PULL_FRACTION))$(if $(filter $(2),$(ECO_SLOW_CAPTURE_ROUND_$(1))), ECO_SLOW_CAPTURE=1)$(if $(filter $(2),$(ECO_UPGRADE_ROUND_$(1))), ECO_UPGRADE_REGISTERS=$(ECO_UPGRADE_HOLD_PS))$(if $(filter $(2),$(ECO_CLOCK_SLEW_ROUND_$(1))), ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW_PS))$(if $(filter $(2),$(ECO_SKEW_ROUND_$(1))), ECO_SKEW_CAPTURE=$(ECO_SKEW_BUFFERS))$(if $(filter $(2),$(ECO_SLEW_SPLIT_ROUND_$(1))), ECO_SLEW_SPLIT=$(ECO_SLEW_SPLIT_PS))$(if $(filter $(2),$(ECO_GATHER_ROUND_$(1))), ECO_GATHER_HOLD=$(ECO_GATHER_SETUP_PS))$(if $(filter $(2),$(ECO_CLOCK_RELIEVE_ROUND_$(1))), ECO_CLOCK_RELIEVE=$(ECO_CLOCK_RELIEVE_PS))$(if $(filter $(2),$(ECO_HASTEN_ROUND_$(1))), ECO_HASTEN_CLOCK=$(ECO_HASTEN_HOLD_PS) ECO_HASTEN_PORT_SKEW=$(ECO_HASTEN_PORT_SKEW_PS) ECO_HASTEN_SLEW=$(ECO_CLOCK_SLEW_PS))$(if $(filter $(2),$(ECO_SHIFT_HOLD_ROUND_$(1))), ECO_SHIFT_HOLD=cfg_clk:$(ECO_SHIFT_HOLD_PS))$(if $(filter $(2),$(ECO_LAUNCH_SPLIT_ROUND_$(1))), ECO_LAUNCH_SPLIT=$(ECO_LAUNCH_SPLIT_HOLD_PS)))
build/$(1)_eco/round_$(2)/eco.spef: build/$(1)_eco/round_$(2)/$(1).odb
endef

# Extraction, rounds, and fill with the final files (flow/stages/finish.tcl)
# $(1) design, $(2) frozen database, $(3) other inputs, $(4) settings
define eco_level
$(eval $(call eco_extract,$(1),$(2),$(3),$(4)))
$(foreach round,$(shell seq 1 $(ECO_ROUNDS_$(1))),$(eval $(call eco_round,$(1),$(round),$(2),$(3),$(4))))
$(eval $(call eco_stage,$(1),final,build/$(1)_eco/round_$(ECO_ROUNDS_$(1))/$(1).odb,flow/stages/finish.tcl,$(3),$(4)))
$(eval build/$(1)_eco/final/$(1).spef build/$(1)_eco/final/$(1).def build/$(1)_eco/final/$(1).v: build/$(1)_eco/final/$(1).odb)
endef

# Partition
$(call eco_level,dcn_sampler,$(ECO_SAMPLER_FROZEN),,)

# The partition's views from its ECO database, each timing model in a
# session with only its corner loaded, from the constraints without driving
# cells (flow/stages/views.tcl). The abstract must equal the frozen one, since
# the ECO moves no pin and no boundary.
build/dcn_sampler_eco/views/inputs.sha256: build/dcn_sampler_eco/final/dcn_sampler.odb build/dcn_sampler_eco/final/dcn_sampler.spef \
  $(ECO_SAMPLER_FROZEN_LEF) flow/stages/views.tcl $(ECO_KIT_INPUTS) $(FLOW_COMMON) flow/dcn_sampler/design.tcl \
  constraints/dcn_sampler.func.sdc flow-inputs
	@flow/stamp.sh $@ "threads=$(ECO_THREADS) corners=$(BACKEND_VIEW_CORNERS)" $(filter-out flow-inputs,$^)

$(ECO_SAMPLER_VIEWS) &: build/dcn_sampler_eco/views/inputs.sha256
	@echo "dcn_sampler ECO: views"
	@rm -f $(ECO_SAMPLER_VIEWS)
	@for corner in $(BACKEND_VIEW_CORNERS); do \
	  $(ECO_KIT_ENV) FLOW_DESIGN=dcn_sampler FLOW_INPUT=build/dcn_sampler_eco/final/dcn_sampler.odb FLOW_VIEW_CORNER=$$corner \
	    FLOW_SPEF=build/dcn_sampler_eco/final/dcn_sampler.spef FLOW_REPORTS=build/dcn_sampler_eco/views \
	    FLOW_SDC=constraints/dcn_sampler.func.sdc \
	    $(ECO_OPENROAD) flow/stages/views.tcl > build/dcn_sampler_eco/views/views_$$corner.log 2>&1 \
	    || { rm -f $(ECO_SAMPLER_VIEWS); tail -n 40 build/dcn_sampler_eco/views/views_$$corner.log; exit 1; }; \
	done
	@if ! diff -q $(ECO_SAMPLER_FROZEN_LEF) build/dcn_sampler_eco/views/dcn_sampler.lef > /dev/null; then \
	  echo "dcn_sampler ECO: the abstract differs from the frozen one ($(ECO_SAMPLER_FROZEN_LEF))"; \
	  rm -f $(ECO_SAMPLER_VIEWS); exit 1; \
	fi

# Top, with the views of the ECO'd partition in all four placements
$(call eco_level,dcn_top,$(ECO_TOP_FROZEN),$(ECO_SAMPLER_VIEWS),$(ECO_TOP_ENV))

# GDS from the final DEF, as flow/backend.mk streams it
# $(1) design, $(2) LEFs beyond the cells', $(3) GDS beyond the cells'
define eco_gds
build/$(1)_eco/final/$(1).gds: build/$(1)_eco/final/$(1).odb $(BACKEND_KLAYOUT_TECH) $(2) $(3)
	@echo "$(1) ECO: gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(BACKEND_KLAYOUT_TECH) \
	  --output build/$(1)_eco/final/$(1).lyt --reference-dir build/$(1)_eco/final \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(BACKEND_CELL_LEFS) $(2) \
	  > build/$(1)_eco/final/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)_eco/final/$(1).def \
	  -rd in_files="$(BACKEND_CELL_GDS) $(3)" -rd seal_file= -rd out_file=$$(basename $$@).partial.gds \
	  -rd tech_file=build/$(1)_eco/final/$(1).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> build/$(1)_eco/final/gds.log 2>&1 \
	  || { tail -n 20 build/$(1)_eco/final/gds.log; exit 1; }
	@mv $$(basename $$@).partial.gds $$@
endef

ECO_TOP_MACRO_LEFS := $(filter-out %/dcn_sampler.lef,$(BACKEND_TOP_MACRO_LEFS)) build/dcn_sampler_eco/views/dcn_sampler.lef

$(eval $(call eco_gds,dcn_sampler,$(BACKEND_SAMPLER_MACRO_LEFS),))
$(eval $(call eco_gds,dcn_top,$(ECO_TOP_MACRO_LEFS),build/dcn_sampler_eco/final/dcn_sampler.gds))
