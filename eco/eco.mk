# Release 1.4 tau floor, on a patched copy of the RTL and model. rtl/, model/
# and tests/cases stay at release 1.3 for the frozen vaasa_det.

ECO_DIR := build/vaasa_det_eco
ECO_SRC := $(ECO_DIR)/src
ECO_CASES := $(ECO_DIR)/cases
ECO_PATCHES := eco/collector_tau_floor.patch eco/model_tau_floor.patch
ECO_ORIGINALS := $(sort $(shell find rtl -name '*.sv') $(wildcard model/*.py))
ECO_COPY := $(addprefix $(ECO_SRC)/,$(ECO_ORIGINALS))
ECO_RTL_LIST := $(ECO_SRC)/sim/rtl.f

# Patched copy
# The copy is made whole in a new folder and moved into place at the end, so
# a patch that does not apply leaves the last good copy and no mixed one.
# Where build/ lies inside the work tree, git apply would take the checkout
# as its repository and skip every file with exit 0, so the search for a
# repository stops at the copy's parent, and a skipped file fails.
$(ECO_SRC)/patch.log: $(call stamps,$(ECO_ORIGINALS) $(ECO_PATCHES))
	@mkdir -p $(ECO_DIR)
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_ORIGINALS) $(ECO_SRC).new
	(for patch in $(ECO_PATCHES); do \
	  echo "== $$patch"; \
	  (cd $(ECO_SRC).new && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) \
	    git apply --verbose --whitespace=error $(CURDIR)/$$patch) || exit 1; \
	done) > $(ECO_SRC).new/patch.log 2>&1 && ! grep -q '^Skipped' $(ECO_SRC).new/patch.log \
		|| { cat $(ECO_SRC).new/patch.log; echo "a patch in eco/ does not apply to the checkout"; exit 1; }
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

$(ECO_COPY): $(ECO_SRC)/patch.log ;

$(ECO_DIR)/sources.f: $(ECO_SRC)/patch.log FORCE
	@printf '%s\n' $(addprefix $(ECO_SRC)/,$(TOP_RTL)) | cmp -s - $@ || printf '%s\n' $(addprefix $(ECO_SRC)/,$(TOP_RTL)) > $@

$(ECO_RTL_LIST): sim/rtl.f $(ECO_SRC)/patch.log
	@mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' sim/rtl.f > $@

# Cases from the patched model
ECO_CASE_NAMES := $(notdir $(patsubst %/,%,$(wildcard tests/cases/*/)))
ECO_CASE_FILES := $(foreach case,$(ECO_CASE_NAMES),$(foreach file,obs chan soft len,$(ECO_CASES)/$(case)/$(file).hex))

$(ECO_CASE_FILES): LEVEL_DIR := $(ECO_CASES)
$(ECO_CASE_FILES) &: $(call stamps,$(ECO_SRC)/model/vaasa_model.py $(ECO_SRC)/model/make_cases.py)
	@mkdir -p $(ECO_CASES)
	$(call timed,generate,python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_CASES))

.PHONY: eco-sources eco-bench eco-midreset eco-xcheck eco-floor

eco-sources: $(ECO_CASE_FILES) $(ECO_DIR)/sources.f $(ECO_RTL_LIST)
	CASE_DIR=$(ECO_CASES) python3 $(ECO_SRC)/model/test_model.py > $(ECO_CASES)/model_check.log 2>&1 \
		|| { grep -A4 '^FAIL' $(ECO_CASES)/model_check.log; tail -1 $(ECO_CASES)/model_check.log; exit 1; }
	@tail -1 $(ECO_CASES)/model_check.log

# Bench runs
ECO_BENCH := tests/run_bench --case-dir $(ECO_CASES)

eco-bench: eco-sources
	$(ECO_BENCH) --rtl-list $(ECO_RTL_LIST) --work $(ECO_DIR)/bench | tee $(ECO_DIR)/bench.log

# Release 1.3's RTL must fail midreset against the new cases on exactly the
# words whose tau field moves (all of group 0), and the patched RTL must
# pass it. ECO_MIDRESET_CASES can point the first part elsewhere to see its
# check fail.
ECO_MIDRESET_CASES ?= $(ECO_CASES)
ECO_MIDRESET_WORDS := 256
ECO_MIDRESET_RUNS := test=collision,case=midreset test=reset_mid,case=midreset,seed=1 \
	test=reset_start,case=midreset,seed=1 test=reset_start,case=midreset,seed=2 \
	test=reset_start,case=midreset,seed=3
ECO_TESTS := $(ECO_DIR)/tests

eco-midreset: eco-sources
	@mkdir -p $(ECO_TESTS)/release-1.3
	rm -f $(ECO_TESTS)/release-1.3/run.*.log
	tests/run_bench --case-dir $(ECO_MIDRESET_CASES) --work $(ECO_TESTS)/release-1.3 --only midreset \
		> $(ECO_TESTS)/release-1.3.log 2>&1 || true
	eco/check_midreset --words $(ECO_MIDRESET_WORDS) --summary $(ECO_TESTS)/release-1.3.log \
		$(foreach run,$(ECO_MIDRESET_RUNS),$(ECO_TESTS)/release-1.3/run.$(run).log)
	$(ECO_BENCH) --rtl-list $(ECO_RTL_LIST) --work $(ECO_TESTS)/release-1.4 --only midreset \
		| tee $(ECO_TESTS)/release-1.4.log

eco-xcheck: eco-sources
	tests/run_xcheck --rtl-list $(ECO_RTL_LIST) --work $(ECO_TESTS)/xcheck

# The bench reaches the floor only with tau 0, so this unit test of the
# collector also sends every tau of one bit set, where a NOR that misses a
# bit of 23:9 raises tau by one.
eco-floor: eco-sources
	tests/run_collect_floor --rtl $(ECO_SRC)/rtl --work $(ECO_TESTS)/collect_floor
