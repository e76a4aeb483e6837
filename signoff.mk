# Sign-off of both levels from a clean checkout: layout and views, the sign-off command
# on the partition and then the tile, and the project's own checks
.PHONY: signoff signoff-partition signoff-tile own-rules own-implementation own-flat own-scan-partition \
  own-scan-tile own-ir-tile own-scan-ports

SIGNOFF_STEPS := handoff signoff-partition signoff-tile own-sdc own-rules own-implementation own-flat \
  own-scan-partition own-scan-tile own-scan-ports own-ir-tile ci-fourstate

signoff:
	@begin=$$(date +%s); \
	status=0; bash scripts/ci_steps.sh $(SIGNOFF_STEPS) || status=$$?; \
	echo "make signoff took $$(( $$(date +%s) - begin )) s"; exit $$status

# Whole runs, recorded in runs/signoff.csv; the tile's levels check reads the partition's
# report in build/signoff
signoff-partition:
	signoff run signoff/partition.toml --record
signoff-tile:
	signoff run signoff/tile.toml --record

own-rules:
	status=0; \
	for level in partition tile; do \
	  $(ODB_PYTHON) scripts/check_rules.py $(BUILD)/$$level/final.odb || status=1; \
	done; exit $$status
own-implementation:
	$(ODB_PYTHON) scripts/check_implementation.py $(BUILD)/partition/final.odb $(BUILD)/tile/final.odb
own-flat:
	openroad -exit -no_init -no_splash scripts/flat_timing.tcl
own-scan-partition:
	bash scripts/scan_shift.sh partition
own-scan-tile:
	bash scripts/scan_shift.sh tile

# Proof behind the tile's functional-mode exception on the scan inputs' setup
own-scan-ports:
	$(ODB_PYTHON) scripts/check_scan_ports.py $(BUILD)/tile/final.odb $(BUILD)/partition/final.odb

# Static drop at the tile with each partition's current spread over its supply pins; it
# reads the power tables of both sign-off runs
own-ir-tile:
	openroad -exit -no_init -no_splash -threads 4 scripts/tile_ir.tcl

# Each plain hand-off SDC against sign-off's slow-corner setup and fast-corner hold slack
.PHONY: own-sdc
own-sdc:
	$(PYTHON_EXE) scripts/handoff_check_sdc.py $(HANDOFF) $(BUILD) $(SIGNOFF_REPORTS) --jobs $(HANDOFF_JOBS)

# Fast-corner hold at the partitions' inputs on the partition view, plain and derated as
# the hold ECO derates it, against flat timing; it needs the flat check's reference
# (make own-flat) and sign-off's parasitics of the tile
# The hold ECO's derate on the partition view's hold checks, as flow/eco_repair.tcl sets it
HOLD_CHECK_DERATE := $(shell sed -n 's/^set hold_check_derate //p' flow/eco_repair.tcl)
%-hold-gap:
	HOLD_GAP_SIDE=flat sta -no_init -no_splash -exit scripts/hold_gap.tcl
	HOLD_GAP_SIDE=view HOLD_CHECK_DERATE=$(HOLD_CHECK_DERATE) $(LEVEL_ENV) $(OPENROAD) scripts/hold_gap.tcl
	HOLD_CHECK_DERATE=$(HOLD_CHECK_DERATE) python3 scripts/hold_gap.py
