# Jerboa-CP implementation flow: the partition, then the tile on the partition's abstract

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := tile-place

BUILD := build
KIT := $(BUILD)/kit
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Settings that every stage's hash includes. NUM_QUEUES is left to the RTL's default, which
# the tile instantiates; set it only to size a partition on its own.
NUM_QUEUES :=
CLOCK_PERIOD := 943
THREADS := 12
SETTINGS = NUM_QUEUES=$(NUM_QUEUES) CLOCK_PERIOD=$(CLOCK_PERIOD) THREADS=$(THREADS)

# Timing-driven global placement of the partition, which its own stage hash includes
TIMING_DRIVEN := 1

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
ODB_PYTHON := openroad -python -exit -no_splash
YOSYS := yosys -q

RTL := $(sort $(wildcard rtl/*.sv))
ABSTRACT := $(BUILD)/partition/abstract

# Environment of a level's stages; $* is the level
LEVEL_ENV = LEVEL=$* DESIGN=jcp_$* BUILD_DIR=$(BUILD)/$* KIT_DIR=$(KIT) SDC=constraints/$*.sdc \
  CLOCK_PERIOD=$(CLOCK_PERIOD) TIMING_DRIVEN=$(TIMING_DRIVEN) PARAMETERS="$(PARAMETERS_$*)" \
  VERILOG_FILES="$(RTL)" \
  PARTITION_LEF=$(ABSTRACT)/jcp_partition.lef \
  PARTITION_LIB_SLOW=$(ABSTRACT)/jcp_partition_slow.lib \
  PARTITION_LIB_TYPICAL=$(ABSTRACT)/jcp_partition_typical.lib \
  PARTITION_LIB_FAST=$(ABSTRACT)/jcp_partition_fast.lib
PARAMETERS_partition = $(if $(NUM_QUEUES),NUM_QUEUES=$(NUM_QUEUES))
PARAMETERS_tile =

# A stage runs again only when the hash of its inputs changes: its scripts and sources,
# the database or netlist of the stage before it and the settings. Dates are ignored.
# $(call stage,INPUT FILES,OUTPUT FILE,COMMAND)
define stage
	@mkdir -p $(@D)
	@hash=$$(cat $(1) <(echo "$(SETTINGS)") | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ -f $(2) ] && [ "$$(cat $@)" = "$$hash" ]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  echo "$@: running"; \
	  rm -f $@; \
	  $(3); \
	  echo $$hash > $@; \
	fi
endef

# Each stage writes its log beside its database and shows the log's end when it fails
STAGE_LOG = $(BUILD)/$*/$(@F:.stamp=.log)
LOG = > $(STAGE_LOG) 2>&1 || { tail -20 $(STAGE_LOG); exit 1; }
QUIET = > /dev/null || { tail -20 $(STAGE_LOG); exit 1; }
OPENROAD_STAGE = $(LEVEL_ENV) $(OPENROAD) -log $(STAGE_LOG)
PYTHON_STAGE = $(LEVEL_ENV) $(ODB_PYTHON)
# The tile's OpenROAD stages read the partition's abstract, so it counts as their input
LEVEL_INPUTS_tile = $(ABSTRACT)/jcp_partition.lef $(ABSTRACT)/jcp_partition_slow.lib $(ABSTRACT)/jcp_partition_fast.lib
TCL_FLOW = flow/kit.tcl flow/rules.tcl $(LEVEL_INPUTS_$*)
# The tile's hold ECO also times the typical corner (flow/hold_view.tcl)
HOLD_INPUTS_tile = $(ABSTRACT)/jcp_partition_typical.lib

.PHONY: FORCE
FORCE:

# Run-time copies of the kit's Liberty files, uncompressed for Yosys and ABC
$(BUILD)/kit.stamp: FORCE
	$(call stage,$(PLATFORM)/config.mk,$(KIT)/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib,\
	  mkdir -p $(KIT) && \
	  for vt in L R SL; do for corner in SS TT FF; do \
	    for group in AO_$${vt}VT_$${corner}_nldm_211120 INVBUF_$${vt}VT_$${corner}_nldm_220122 \
	        OA_$${vt}VT_$${corner}_nldm_211120 SIMPLE_$${vt}VT_$${corner}_nldm_211120; do \
	      zcat $(PLATFORM)/lib/NLDM/asap7sc7p5t_$$group.lib.gz > $(KIT)/asap7sc7p5t_$$group.lib; \
	    done; \
	    cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib $(KIT)/; \
	  done; done && \
	  cp $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
	    $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(KIT)/)

# Synthesis; the tile reads the partition's abstract as a hardened block
.SECONDEXPANSION:
SYNTH_INPUTS_partition := $(BUILD)/kit.stamp
SYNTH_INPUTS_tile := $(BUILD)/kit.stamp $(BUILD)/partition/abstract.stamp
SYNTH_HASHED_partition := $(BUILD)/kit.stamp
SYNTH_HASHED_tile := $(BUILD)/kit.stamp $(ABSTRACT)/jcp_partition.lef $(ABSTRACT)/jcp_partition_slow.lib \
  $(ABSTRACT)/jcp_partition_fast.lib
$(BUILD)/%/synth.stamp: $$(SYNTH_INPUTS_$$*) FORCE
	$(call stage,flow/synth.tcl $(RTL) $(SYNTH_HASHED_$*),$(BUILD)/$*/synth.v,\
	  $(LEVEL_ENV) $(YOSYS) -l $(BUILD)/$*/synth.log -c flow/synth.tcl $(QUIET))

# Floorplan, macros, pins, taps, power grid
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.stamp FORCE
	$(call stage,flow/floorplan.tcl $(TCL_FLOW) $(BUILD)/$*/synth.v,$(BUILD)/$*/floorplan.odb,\
	  $(OPENROAD_STAGE) flow/floorplan.tcl $(QUIET))
$(BUILD)/%/macros.stamp: $(BUILD)/%/floorplan.stamp FORCE
	$(call stage,flow/place_macros.py $(BUILD)/$*/floorplan.odb,$(BUILD)/$*/macros.odb,\
	  $(PYTHON_STAGE) flow/place_macros.py $(LOG))
$(BUILD)/%/pins.stamp: $(BUILD)/%/macros.stamp FORCE
	$(call stage,flow/place_pins.py $(BUILD)/$*/macros.odb,$(BUILD)/$*/pins.odb,\
	  $(PYTHON_STAGE) flow/place_pins.py $(LOG))
$(BUILD)/%/taps.stamp: $(BUILD)/%/pins.stamp FORCE
	$(call stage,flow/taps.tcl $(TCL_FLOW) $(BUILD)/$*/pins.odb,$(BUILD)/$*/taps.odb,\
	  $(OPENROAD_STAGE) flow/taps.tcl $(QUIET))
$(BUILD)/%/pdn.stamp: $(BUILD)/%/taps.stamp FORCE
	$(call stage,flow/pdn.tcl $(TCL_FLOW) $(BUILD)/$*/taps.odb,$(BUILD)/$*/pdn.odb,\
	  $(OPENROAD_STAGE) flow/pdn.tcl $(QUIET))
$(BUILD)/%/tracks.stamp: $(BUILD)/%/pdn.stamp FORCE
	$(call stage,flow/reserve_tracks.py $(BUILD)/$*/pdn.odb,$(BUILD)/$*/tracks.odb,\
	  $(PYTHON_STAGE) flow/reserve_tracks.py $(LOG))

# Scan flops, a first placement, chains by location
$(BUILD)/%/scan.stamp: $(BUILD)/%/tracks.stamp FORCE
	$(call stage,flow/scan_swap.py $(BUILD)/$*/tracks.odb,$(BUILD)/$*/scan.odb,\
	  $(PYTHON_STAGE) flow/scan_swap.py $(LOG))
$(BUILD)/%/place_initial.stamp: $(BUILD)/%/scan.stamp FORCE
	$(call stage,flow/place_initial.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/scan.odb,$(BUILD)/$*/place_initial.odb,\
	  $(OPENROAD_STAGE) flow/place_initial.tcl $(QUIET))
$(BUILD)/%/stitched.stamp: $(BUILD)/%/place_initial.stamp FORCE
	$(call stage,flow/scan_stitch.py $(BUILD)/$*/place_initial.odb,$(BUILD)/$*/stitched.odb,\
	  $(PYTHON_STAGE) flow/scan_stitch.py $(LOG))

# Global placement, repair, detailed placement
$(BUILD)/%/gplace.stamp: $(BUILD)/%/stitched.stamp FORCE
	$(call stage,flow/global_place.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/stitched.odb \
	    <(echo TIMING_DRIVEN=$(TIMING_DRIVEN)),$(BUILD)/$*/gplace.odb,\
	  $(OPENROAD_STAGE) flow/global_place.tcl $(QUIET))
$(BUILD)/%/repair.stamp: $(BUILD)/%/gplace.stamp FORCE
	$(call stage,flow/repair.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/gplace.odb,$(BUILD)/$*/repair.odb,\
	  $(OPENROAD_STAGE) flow/repair.tcl $(QUIET))
$(BUILD)/%/placed.stamp: $(BUILD)/%/repair.stamp FORCE
	$(call stage,flow/detail_place.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/repair.odb,$(BUILD)/$*/placed.odb,\
	  $(OPENROAD_STAGE) flow/detail_place.tcl $(QUIET))

# Clock tree with setup and hold repair, global routing with repair and antennas,
# detailed routing, three ECOs on the routed database (the SRAM clock check,
# threshold-voltage swaps and hold buffers), then fillers, extraction and the
# level's netlist, DEF and SPEF
# The tile's tree step is a script of its own, which its hash includes
CTS_INPUTS_tile := flow/clock_tile.tcl $(ABSTRACT)/jcp_partition_slow_clock.tsv $(ABSTRACT)/jcp_partition_fast_clock.tsv
CTS_INPUTS_partition := flow/clock_leaves.tcl
$(BUILD)/%/cts.stamp: $(BUILD)/%/placed.stamp FORCE
	$(call stage,flow/cts.tcl $(CTS_INPUTS_$*) $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/placed.odb,$(BUILD)/$*/cts.odb,\
	  $(OPENROAD_STAGE) flow/cts.tcl $(QUIET))
$(BUILD)/%/groute.stamp: $(BUILD)/%/cts.stamp FORCE
	$(call stage,flow/groute.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/cts.odb,$(BUILD)/$*/groute.odb,\
	  $(OPENROAD_STAGE) flow/groute.tcl $(QUIET))
$(BUILD)/%/routed.stamp: $(BUILD)/%/groute.stamp FORCE
	$(call stage,flow/droute.tcl flow/trunk_guides.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/groute.odb,$(BUILD)/$*/routed.odb,\
	  $(OPENROAD_STAGE) flow/droute.tcl $(QUIET))
$(BUILD)/%/eco.stamp: $(BUILD)/%/routed.stamp FORCE
	$(call stage,flow/eco.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/routed.odb,$(BUILD)/$*/eco.odb,\
	  $(OPENROAD_STAGE) flow/eco.tcl $(QUIET))
# A trial ECO after the SRAM clock check: slew, clock slew, setup and hold repaired on
# extracted parasitics, and the changes routed. It writes eco_repair.odb beside the chain:
# on the tile's third pass its detailed route stalled at 393 violations.
$(BUILD)/%/eco_repair.stamp: $(BUILD)/%/eco.stamp FORCE
	$(call stage,flow/eco_repair.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/eco.odb,$(BUILD)/$*/eco_repair.odb,\
	  ECO_MODE=repair $(OPENROAD_STAGE) flow/eco_repair.tcl $(QUIET))
# Threshold-voltage swaps for the last slew, setup and hold misses on extracted parasitics;
# the flavours of a cell share its footprint and metal, so no wire changes
$(BUILD)/%/eco_vt.stamp: $(BUILD)/%/eco.stamp FORCE
	$(call stage,flow/eco_vt.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/eco.odb,$(BUILD)/$*/eco_vt.odb,\
	  $(OPENROAD_STAGE) flow/eco_vt.tcl $(QUIET))
# Hold buffers, routed incrementally, where the swaps left hold below its margin; with
# nothing to mend the database goes on unchanged
$(BUILD)/%/eco_hold.stamp: $(BUILD)/%/eco_vt.stamp FORCE
	$(call stage,flow/eco_repair.tcl flow/hold_view.tcl flow/route_check.tcl $(TCL_FLOW) $(HOLD_INPUTS_$*) constraints/$*.sdc $(BUILD)/$*/eco_vt.odb,$(BUILD)/$*/eco_hold.odb,\
	  ECO_MODE=hold $(OPENROAD_STAGE) flow/eco_repair.tcl $(QUIET))
# The nets in the hold ECO's last routing markers, if any, routed again
$(BUILD)/%/eco_clean.stamp: $(BUILD)/%/eco_hold.stamp FORCE
	$(call stage,flow/eco_clean.tcl flow/route_check.tcl $(TCL_FLOW) $(BUILD)/$*/eco_hold.odb,$(BUILD)/$*/eco_clean.odb,\
	  $(OPENROAD_STAGE) flow/eco_clean.tcl $(QUIET))
$(BUILD)/%/final.stamp: $(BUILD)/%/eco_clean.stamp FORCE
	$(call stage,flow/final.tcl flow/route_check.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/eco_clean.odb,$(BUILD)/$*/final.odb,\
	  $(OPENROAD_STAGE) flow/final.tcl $(QUIET))

# GDS: the DEF streamed by KLayout with the platform's layer map, merged with the cells'
# and the partition's GDS. The kit's SRAM views have no layout, so they stay empty cells.
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_64x256 fakeram_256x64,$(PLATFORM)/lef/$(macro).lef)
PLATFORM_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_partition := $(PLATFORM_LEFS)
GDS_LEFS_tile := $(PLATFORM_LEFS) $(ABSTRACT)/jcp_partition.lef
GDS_FILES_partition := $(PLATFORM_GDS)
GDS_FILES_tile := $(PLATFORM_GDS) $(BUILD)/partition/final.gds
$(BUILD)/%/gds.stamp: $(BUILD)/%/final.stamp FORCE
	$(call stage,flow/gds.sh $(BUILD)/$*/final.def $(GDS_FILES_$*),$(BUILD)/$*/final.gds,\
	  LEVEL=$* BUILD_DIR=$(BUILD)/$* LEFS="$(GDS_LEFS_$*)" GDS_FILES="$(GDS_FILES_$*)" flow/gds.sh $(LOG))

# The partition's abstract: LEF and one timing view per corner, each in its own session.
# It comes from the routed database with extracted parasitics; CI's early checks take it
# from the placed database (ABSTRACT_SOURCE=placed), with ideal clocks, and a tile may
# start from the globally routed partition (ABSTRACT_SOURCE=groute), with its tree and
# global-route parasitics.
ABSTRACT_SOURCE := final
$(BUILD)/%/abstract.stamp: $(BUILD)/%/$(ABSTRACT_SOURCE).stamp FORCE
	$(call stage,flow/abstract.tcl $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/$(ABSTRACT_SOURCE).odb \
	    <(echo ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)),$(ABSTRACT)/jcp_$*_typical.lib,\
	  for corner in slow typical fast; do \
	    $(LEVEL_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNER=$$corner TIMING_VIEW=1 \
	      $(OPENROAD) -log $(BUILD)/$*/abstract_$$corner.log \
	      flow/abstract.tcl > /dev/null; \
	  done)

# Flow checks: constraints, macros and supplies, then the floorplan and scan targets
CHECK_STAGE := placed
$(BUILD)/%/checks.stamp: $(BUILD)/%/$(CHECK_STAGE).stamp FORCE
	$(call stage,flow/checks.tcl scripts/check_floorplan.py $(TCL_FLOW) constraints/$*.sdc $(BUILD)/$*/$(CHECK_STAGE).odb,$<,\
	  $(LEVEL_ENV) CHECK_DB=$(BUILD)/$*/$(CHECK_STAGE).odb $(OPENROAD) -log $(BUILD)/$*/checks.log \
	    flow/checks.tcl && \
	  $(LEVEL_ENV) CHECK_DB=$(BUILD)/$*/$(CHECK_STAGE).odb $(ODB_PYTHON) scripts/check_floorplan.py)

# Targets by level and stage
STAGES := synth floorplan macros pins taps pdn tracks scan place_initial stitched gplace repair placed \
  cts groute routed eco eco_vt eco_hold eco_clean final gds
$(foreach level,partition tile,$(foreach stage,$(STAGES),\
  $(eval .PHONY: $(level)-$(stage))$(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).stamp)))
.PHONY: partition-eco-repair tile-eco-repair
partition-eco-repair: $(BUILD)/partition/eco_repair.stamp
tile-eco-repair: $(BUILD)/tile/eco_repair.stamp
.PHONY: partition-place tile-place partition-route tile-route partition-abstract partition-check tile-check \
  ci-flow clean
partition-place: partition-placed
tile-place: tile-placed
partition-route: partition-gds
tile-route: tile-gds
partition-abstract: $(BUILD)/partition/abstract.stamp

partition-check: $(BUILD)/partition/checks.stamp
tile-check: $(BUILD)/tile/checks.stamp

# CI: the partition through global placement, held to its constraints, macros, supplies,
# floorplan and scan targets. Placement by wire length serves these checks as well as
# timing-driven placement, in 2 minutes instead of 12 to 16.
ci-flow:
	$(MAKE) CHECK_STAGE=gplace TIMING_DRIVEN=0 partition-check

# The whole CI run, step by step
include ci.mk
include signoff.mk
include handoff.mk

clean:
	rm -rf $(BUILD)/partition $(BUILD)/tile $(BUILD)/kit $(BUILD)/kit.stamp
