# RELEASED BUILDS
# Releases 1.0, 1.1 and 1.2 are rebuilt from their release commit, which
# holds all three, by that commit's own make signoff in a fresh folder, and
# the rebuild is held to the sums and digests recorded from a 1.2 build.
RELEASED_COMMIT := 7578652
BUILD_ROOT ?= build
THREADS ?= 8
RELEASED_DIR = $(BUILD_ROOT)/released/$(RELEASED_COMMIT)
RELEASED_LOG = $(RELEASED_DIR)/released.log
RELEASED_SUMS := released/$(RELEASED_COMMIT).sums
RELEASED_BAD = $(RELEASED_DIR)/bad
DIGEST_PYTHON := $(or $(PYTHON_EXE),python3)

# Configuration name and final folder of each layout, inside the commit's build folder
RELEASED_LAYOUTS := easelo_rnc:flow/final easelo_rnc_eco1:eco1/flow/final easelo_rnc_eco2:eco2/flow/final
released_files = $(foreach layout,$(RELEASED_LAYOUTS),--layout $(word 1,$(subst :, ,$(layout))) \
  $(1)/$(word 2,$(subst :, ,$(layout)))/easelo_rnc.def $(1)/$(word 2,$(subst :, ,$(layout)))/easelo_rnc.gds)
LAYER_DIGEST = $(DIGEST_PYTHON) scripts/gds_layer_digest.py
RELEASED_JUDGE = python3 scripts/judge_released.py --commit $(RELEASED_COMMIT) --folder $(RELEASED_DIR) --recorded $(RELEASED_SUMS)

# The commit's make gets only what came from the caller's environment. This
# Makefile's exported variables, its command line and MAKEFLAGS would
# otherwise reach the commit's own ?= settings.
released_environment = $(foreach name,$(filter-out MAKEFLAGS MFLAGS MAKELEVEL MAKEFILES MAKEOVERRIDES MAKE_TERMOUT \
  MAKE_TERMERR THREADS BUILD_ROOT BASH_FUNC_%,$(.VARIABLES)),$(if $(filter environment,$(origin $(name))),$(name)="$$$(name)"))

.PHONY: released-builds released-rebuild released-judge released-judge-bad released-record

released-builds: released-rebuild
	@status=0; $(released_judge) || status=1; $(released_judge_bad) || status=1; exit $$status

# REBUILD
# The commit's make runs as a plain command, not $(MAKE), so that make -n
# never starts it. Its exit status is logged, not obeyed: it fails on its own
# listed misses.
released-rebuild:
	@case "$(abspath $(RELEASED_DIR))" in "$(abspath $(BUILD_ROOT))"/released/?*) ;; \
	  *) echo "released: $(RELEASED_DIR) is not a folder under $(BUILD_ROOT)/released"; exit 1;; esac
	@rm -rf $(RELEASED_DIR)
	@mkdir -p $(RELEASED_DIR)
	@git archive --format=tar -o $(RELEASED_DIR).tar $(RELEASED_COMMIT)
	@tar -xf $(RELEASED_DIR).tar -C $(RELEASED_DIR) && rm $(RELEASED_DIR).tar
	@echo "released: make signoff THREADS=$(THREADS) of $(RELEASED_COMMIT) in $(RELEASED_DIR), log in $(RELEASED_LOG)"
	@commit=$$(git rev-parse $(RELEASED_COMMIT)); cd $(RELEASED_DIR) && start=$$(date +%s) && \
	{ echo "released: commit $$commit, started $$(date -u)"; \
	  env -i $(released_environment) make signoff THREADS=$(THREADS); \
	  echo "released: make signoff exited $$? after $$(($$(date +%s) - start)) s"; } > released.log 2>&1; \
	tail -1 released.log

# JUDGE
# Runs alone on a finished folder too.
define released_judge
{ rm -f $(RELEASED_DIR)/released.sums; \
  $(LAYER_DIGEST) $(call released_files,$(RELEASED_DIR)/build) --out $(RELEASED_DIR)/released.sums; \
  $(RELEASED_JUDGE); }
endef

released-judge:
	@$(released_judge)

# BAD INPUTS
# Each case feeds the judge one defect on the finished folder, and must fail
# with its own message: a recorded digest changed, one byte of the 1.0 DEF
# changed, an own check that fails outside the pending list, the pending
# list without the spare reach row, and the 1.2 verdict line missing.
# $(1): case, $(2): judge options, $(3): the message it must print
define released_case
$(RELEASED_JUDGE) $(2) > $(RELEASED_BAD)/judge_$(1).txt 2>&1 && \
  { cat $(RELEASED_BAD)/judge_$(1).txt; echo "released-judge-bad: $(1) passed"; status=1; }; \
grep -F "$(3)" $(RELEASED_BAD)/judge_$(1).txt || \
  { cat $(RELEASED_BAD)/judge_$(1).txt; echo "released-judge-bad: $(1) failed without '$(3)'"; status=1; };
endef

RELEASED_BAD_DEF = $(RELEASED_DIR)/build/flow/final/easelo_rnc.def
RELEASED_BAD_CHECK := make[1]: *** [scripts/checks.mk:102: check-pinout] Error 1

define released_judge_bad
( status=0; rm -rf $(RELEASED_BAD); mkdir -p $(RELEASED_BAD); \
  awk '$$1 == "gds" && $$2 == "easelo_rnc_eco2" && $$3 == "10/0" { $$5 = ($$5 ~ /^0/ ? "1" : "0") substr($$5, 2) } { print }' \
    $(RELEASED_SUMS) > $(RELEASED_BAD)/tampered.sums; \
  $(call released_case,tampered_sum,--recorded $(RELEASED_BAD)/tampered.sums,gds easelo_rnc_eco2 10/0 differs) \
  python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
    open(sys.argv[2], "wb").write(data)' $(RELEASED_BAD_DEF) $(RELEASED_BAD)/easelo_rnc.def; \
  cmp -l $(RELEASED_BAD_DEF) $(RELEASED_BAD)/easelo_rnc.def | wc -l | sed 's/^/released-judge-bad: DEF bytes changed: /'; \
  $(LAYER_DIGEST) --layout easelo_rnc $(RELEASED_BAD)/easelo_rnc.def $(RELEASED_DIR)/build/flow/final/easelo_rnc.gds \
    --out $(RELEASED_BAD)/changed_def.sums > /dev/null; \
  grep -v '^def easelo_rnc \|^gds easelo_rnc ' $(RELEASED_DIR)/released.sums >> $(RELEASED_BAD)/changed_def.sums; \
  $(call released_case,changed_def,--rebuilt $(RELEASED_BAD)/changed_def.sums,def easelo_rnc differs) \
  awk '/^make: \*\*\* \[Makefile:[0-9]+: signoff\]/ && !done { print "PINOUT FAIL: case"; print "$(RELEASED_BAD_CHECK)"; done = 1 } \
    { print }' $(RELEASED_LOG) > $(RELEASED_BAD)/unlisted_check.log; \
  $(call released_case,unlisted_check,--log $(RELEASED_BAD)/unlisted_check.log,easelo_rnc check-pinout failed and is no listed miss) \
  grep -v '^spare_reach ' $(RELEASED_DIR)/signoff/pending > $(RELEASED_BAD)/pending; \
  $(call released_case,unlisted_row,--pending $(RELEASED_BAD)/pending,spare_reach is no row of signoff/pending) \
  grep -v '^SIGNOFF PASS easelo_rnc_eco2' $(RELEASED_LOG) > $(RELEASED_BAD)/no_verdict.log; \
  $(call released_case,missing_verdict,--log $(RELEASED_BAD)/no_verdict.log,no verdict line for easelo_rnc_eco2) \
  [ $$status = 0 ] && echo "released-judge-bad: the judge fails on each of the five bad inputs, as it must"; \
  exit $$status )
endef

released-judge-bad:
	@$(released_judge_bad)

# RECORD
# Writes the recorded sums and digests from a finished build folder of the
# commit (its build/), once.
released-record:
	@test -n "$(RELEASED_RECORD_BUILD)" || { echo "released-record: set RELEASED_RECORD_BUILD and RELEASED_RECORD_SOURCE"; exit 1; }
	@$(LAYER_DIGEST) $(call released_files,$(RELEASED_RECORD_BUILD)) --source "$(RELEASED_RECORD_SOURCE)" --out $(RELEASED_SUMS)
