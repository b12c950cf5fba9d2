# ============================================================================
# ci.mk
# Continuous integration targets
# ============================================================================

SIGNOFF     := signoff run
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-early

ci: ci-function check-fourstate check-fill ci-flow ci-early
	@echo "ci: function, four-state, fill, flow and early checks of both levels passed"

# Bench, coverage and mutants of both levels; the tile is tested where it
# stands, by the slice's bench
ci-function:
	$(SIGNOFF) signoff/sbuf_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci-slice-function
	$(SIGNOFF) signoff/sbuf_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/ci-tile-function

# Constraints and taps before routing: the tile on its placed database, the
# slice on its synthesized netlist
ci-early: $(BUILD)/sbuf_tile/3_place.odb $(BUILD)/sbuf_slice/1_synth.v
	$(SIGNOFF) signoff/sbuf_tile.toml --early $(BUILD)/sbuf_tile/3_place.odb -j 4 --out $(SIGNOFF_OUT)/ci-tile-early
	$(SIGNOFF) signoff/sbuf_slice.toml --early $(BUILD)/sbuf_slice/1_synth.v -j 4 --out $(SIGNOFF_OUT)/ci-slice-early
