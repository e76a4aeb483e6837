# Hand-off set of both levels from their routed databases: GDS, LEF, Liberty, netlist,
# SPEF and plain SDC at each corner, the rules reports and a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_JOBS := 4
# HANDOFF_STAGES= takes the routed databases as they stand, without checking their stages
HANDOFF_STAGES := $(BUILD)/partition/gds.stamp $(BUILD)/partition/abstract.stamp $(BUILD)/tile/gds.stamp
SIGNOFF_REPORTS := build/signoff
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads 1
HANDOFF_LEVELS := partition tile
HANDOFF_MODES := func shift
HANDOFF_VIEWS := slow typical fast
CORNER_slow := SS
CORNER_typical := TT
CORNER_fast := FF

.PHONY: handoff handoff-files views

# The folder is made afresh, so the manifest lists only this run's files
handoff: $(HANDOFF_STAGES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) HANDOFF_STAGES= handoff-files
views: handoff

# $(call handoff_step,FILES,COMMAND[,LOG]) runs COMMAND and records it for the manifest;
# with LOG its output goes there and its end is shown when it fails
define handoff_step
	@mkdir -p $(@D)
	$(if $(3),$(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; },$(2))
	@for file in $(1); do printf '%s\t%s\n' "$${file#$(HANDOFF)/}" '$(strip $(2))' >> $(HANDOFF)/commands.tsv; done
	$(if $(3),@rm $(3))
endef

# Kit SEQ libraries without the clock-gate arc condition that stops gated clocks in shift
HANDOFF_KIT := $(HANDOFF)/kit
HANDOFF_KIT_FILES := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
  $(HANDOFF_KIT)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(HANDOFF_KIT)/%.lib:
	$(call handoff_step,$@,bash scripts/handoff_liberty.sh $(PLATFORM)/lib/NLDM/$*.lib $@)

# Files of each level
HANDOFF_FILES_partition := $(foreach view,$(HANDOFF_VIEWS),jcp_partition_$(view).lib)
HANDOFF_FILES_tile := jcp_tile_gds.txt
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,\
  jcp_$(level).gds jcp_$(level).v jcp_$(level).lef jcp_$(level)_rules.txt \
  $(foreach view,$(HANDOFF_VIEWS),jcp_$(level)_$(view).spef \
    $(foreach mode,$(HANDOFF_MODES),jcp_$(level)_$(mode)_$(view).sdc)) \
  $(HANDOFF_FILES_$(level)))) $(HANDOFF_KIT_FILES)

handoff-files: $(HANDOFF_FILES)
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF)
	rm $(HANDOFF)/commands.tsv

$(HANDOFF)/%.gds:
	$(call handoff_step,$@,cp $(BUILD)/$(subst jcp_,,$(*F))/final.gds $@)
$(HANDOFF)/%.v:
	$(call handoff_step,$@,cp $(BUILD)/$(subst jcp_,,$(*F))/final.v $@)
$(HANDOFF)/partition/jcp_partition.lef:
	$(call handoff_step,$@,cp $(ABSTRACT)/jcp_partition.lef $@)
$(HANDOFF)/partition/jcp_partition_%.lib:
	$(call handoff_step,$@,cp $(ABSTRACT)/jcp_partition_$*.lib $@)
$(HANDOFF)/tile/jcp_tile.lef:
	$(call handoff_step,$@,LEF_DB=$(BUILD)/tile/final.odb LEF_OUT=$@ $(HANDOFF_OPENROAD) flow/lef.tcl,$@.log)

# The tile's GDS must hold four partitions; the SRAM cells stay empty
$(HANDOFF)/tile/jcp_tile_gds.txt: $(HANDOFF)/tile/jcp_tile.gds
	$(call handoff_step,$@,klayout -zz -rd gds=$< -r scripts/handoff_gds.py > $@)

# The rules report is kept as printed, FAIL included, without the Python binding's leak
# notices; only a report without a verdict stops the target
$(HANDOFF)/%_rules.txt:
	$(call handoff_step,$@,$(ODB_PYTHON) scripts/check_rules.py $(BUILD)/$(subst jcp_,,$(*F))/final.odb 2> $@.log | grep -v "^swig/python detected a memory leak" > $@ || true)
	@grep -q '^RULES \(PASS\|FAIL\)' $@ || { cat $@ $@.log; rm $@; exit 1; }
	@rm $@.log

# One extraction writes the three corners' files
define handoff_level
$(HANDOFF)/$(1)/jcp_$(1)_slow.spef:
	$$(call handoff_step,$$(foreach view,$$(HANDOFF_VIEWS),$(HANDOFF)/$(1)/jcp_$(1)_$$(view).spef),\
	  HANDOFF_DB=$(BUILD)/$(1)/final.odb \
	  HANDOFF_SPEF="$$(foreach view,$$(HANDOFF_VIEWS),$(HANDOFF)/$(1)/jcp_$(1)_$$(view).spef)" \
	  $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl,$(HANDOFF)/$(1)/spef.log)
$(HANDOFF)/$(1)/jcp_$(1)_typical.spef $(HANDOFF)/$(1)/jcp_$(1)_fast.spef: $(HANDOFF)/$(1)/jcp_$(1)_slow.spef

# Stem MODE_VIEW
$(HANDOFF)/$(1)/jcp_$(1)_%.sdc: $(HANDOFF)/$(1)/jcp_$(1)_slow.spef $(HANDOFF_KIT_FILES)
	$$(call handoff_step,$$@,\
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  HANDOFF_CORNER=$$(CORNER_$$(word 2,$$(subst _, ,$$*))) \
	  HANDOFF_DB=$(BUILD)/$(1)/final.odb HANDOFF_SPEF=$$< HANDOFF_ABSTRACT=$(ABSTRACT) HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_SDC=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,$$@.log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
