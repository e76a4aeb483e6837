# Continuous integration: every landing runs `make ci`
SIGNOFF_CI := $(BUILD)/signoff-ci

.PHONY: ci ci-cases ci-function ci-fourstate ci-early ci-summary

# generated vectors and the tile's bump sources equal what their generators make now
ci-cases:
	python3 tests/gen_cases.py --check
	python3 scripts/bump_sources.py --check signoff/tile.toml
	python3 scripts/partition_sources.py --check signoff/partition.toml

# bench, coverage and mutants at both levels
ci-function:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/tile-function
	signoff run signoff/partition.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/partition-function

ci-fourstate:
	bash scripts/fourstate_reset.sh

# constraints and taps of each level before routing
ci-early: ci-flow
	$(MAKE) TIMING_DRIVEN=0 ABSTRACT_SOURCE=placed tile-synth
	signoff run signoff/partition.toml --early $(BUILD)/partition/gplace.odb --out $(SIGNOFF_CI)/partition-early
	signoff run signoff/tile.toml --early $(BUILD)/tile/synth.v --out $(SIGNOFF_CI)/tile-early

CI_STEPS := ci-cases ci-fourstate ci-function ci-flow ci-early

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# Layout pictures under runs/: placed from each level's placed database, routed from
# each level's GDS where it exists
.PHONY: pictures
pictures:
	for level in partition tile; do \
	  if [ -f $(BUILD)/$$level/final.gds ]; then \
	    klayout -zz -rd gds=$(BUILD)/$$level/final.gds -rd png=runs/$${level}_routed.png \
	      -r scripts/gds_png.py || exit 1; \
	  fi; \
	done
	for level in partition tile; do \
	  openroad -python -exit -no_splash scripts/dump_boxes.py $(BUILD)/$$level/placed.odb $(BUILD)/$$level/boxes.tsv && \
	  $(PYTHON_EXE) scripts/layout_png.py $(BUILD)/$$level/boxes.tsv runs/$${level}_placed.png || exit 1; \
	done
