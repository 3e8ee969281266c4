# RELEASED BUILDS
# Releases 1.0, 1.1 and 1.2 are rebuilt from their release commit 7578652,
# which holds all three, release 2.0 from 25d3e41, release 3.0 from b7e61d6,
# release 3.1 from 185ea65 and release 3.2 from d408a97. Each commit's own
# make signoff runs in a
# fresh folder, and the rebuild is held to the sums and digests recorded
# from an earlier build of that commit.
RELEASED_COMMITS := 7578652 25d3e41 b7e61d6 185ea65 d408a97
BUILD_ROOT ?= build
THREADS ?= 8
DIGEST_PYTHON := $(or $(PYTHON_EXE),python3)

# Configuration name and final folder of each layout, inside the commit's build folder
RELEASED_LAYOUTS_7578652 := easelo_rnc:flow/final easelo_rnc_eco1:eco1/flow/final easelo_rnc_eco2:eco2/flow/final
RELEASED_LAYOUTS_25d3e41 := easelo_rnc:flow/final
RELEASED_LAYOUTS_b7e61d6 := easelo_rnc:flow/final
RELEASED_LAYOUTS_185ea65 := easelo_rnc:flow/final
RELEASED_LAYOUTS_d408a97 := easelo_rnc:flow/final

# Checked out as detached worktrees instead of extracted
RELEASED_WORKTREES := 185ea65 d408a97

# $(1): commit, $(2): its build folder
released_files = $(foreach layout,$(RELEASED_LAYOUTS_$(1)),--layout $(word 1,$(subst :, ,$(layout))) \
  $(2)/$(word 2,$(subst :, ,$(layout)))/easelo_rnc.def $(2)/$(word 2,$(subst :, ,$(layout)))/easelo_rnc.gds)
released_dir = $(BUILD_ROOT)/released/$(1)
LAYER_DIGEST = $(DIGEST_PYTHON) scripts/gds_layer_digest.py

# Shell names of one commit, set ahead of its judge and its bad inputs
released_names = commit=$(1); folder=$(call released_dir,$(1)); log=$$folder/released.log; sums=released/$(1).sums; bad=$$folder/bad
RELEASED_JUDGE = python3 scripts/judge_released.py --commit $$commit --folder $$folder --recorded $$sums

# The commit's make gets only what came from the caller's environment. This
# Makefile's exported variables, its command line and MAKEFLAGS would
# otherwise reach the commit's own ?= settings.
released_environment = $(foreach name,$(filter-out MAKEFLAGS MFLAGS MAKELEVEL MAKEFILES MAKEOVERRIDES MAKE_TERMOUT \
  MAKE_TERMERR THREADS BUILD_ROOT BASH_FUNC_%,$(.VARIABLES)),$(if $(filter environment,$(origin $(name))),$(name)="$$$(name)"))

# Every listed commit needs its layouts and bad inputs here, and a folder
# under $(BUILD_ROOT)/released, before anything is removed or built.
define released_check
$(if $(strip $(RELEASED_COMMITS)),,echo "released: RELEASED_COMMITS names no commit"; exit 1;) \
$(foreach commit,$(RELEASED_COMMITS), \
  $(if $(RELEASED_LAYOUTS_$(commit)),,echo "released: no layouts are listed for $(commit)"; exit 1;) \
  $(if $(value released_bad_$(commit)),,echo "released: no bad inputs are listed for $(commit)"; exit 1;) \
  $(if $(filter $(abspath $(BUILD_ROOT))/released/%,$(abspath $(call released_dir,$(commit)))),, \
    echo "released: $(call released_dir,$(commit)) is not a folder under $(BUILD_ROOT)/released"; exit 1;)) true
endef

.PHONY: released-builds released-rebuild released-judge released-judge-bad released-record

released-builds: released-rebuild
	@status=0; $(foreach commit,$(RELEASED_COMMITS),$(call released_judge,$(commit)) || status=1; \
	  $(call released_bad_$(commit),$(commit)) || status=1;) exit $$status

# REBUILD
# The commits are built one after the other in a single shell loop, never
# side by side, because each sign-off takes 8 to 12 GB and 7578652 runs
# three of them at once. The commit's make runs as a plain command, not
# $(MAKE), so that make -n never starts it. Its exit status is logged, not
# obeyed: it fails on its own listed misses.
#
# The sign-offs of 185ea65 and d408a97 read release 2.0's RTL with git archive, in the
# proof chain and again in each output unit proof, which extracts it afresh
# on every run. A copy of 2.0's RTL placed in the build folder would serve
# the chain only, so such a commit is checked out as a detached worktree of
# this repository and its own make runs unchanged.
released-rebuild:
	@$(released_check)
	@for commit in $(RELEASED_COMMITS); do \
	  folder=$(BUILD_ROOT)/released/$$commit; \
	  git worktree remove --force $$folder 2> /dev/null; \
	  rm -rf $$folder || exit 1; \
	  case " $(RELEASED_WORKTREES) " in \
	    *" $$commit "*) git worktree add --force --detach $$folder $$commit || exit 1 ;; \
	    *) mkdir -p $$folder && git archive --format=tar -o $$folder.tar $$commit && \
	       tar -xf $$folder.tar -C $$folder && rm $$folder.tar || exit 1 ;; \
	  esac; \
	  echo "released: make signoff THREADS=$(THREADS) of $$commit in $$folder, log in $$folder/released.log"; \
	  hash=$$(git rev-parse $$commit); \
	  ( cd $$folder && start=$$(date +%s) && \
	    { echo "released: commit $$hash, started $$(date -u)"; \
	      env -i $(released_environment) make signoff THREADS=$(THREADS); \
	      echo "released: make signoff exited $$? after $$(($$(date +%s) - start)) s"; } > released.log 2>&1; \
	    tail -1 released.log ); \
	done

# JUDGE
# Runs alone on finished folders too.
define released_judge
( $(call released_names,$(1)); rm -f $$folder/released.sums; \
  $(LAYER_DIGEST) $(call released_files,$(1),$(call released_dir,$(1))/build) --out $$folder/released.sums; \
  $(RELEASED_JUDGE) )
endef

released-judge:
	@$(released_check)
	@status=0; $(foreach commit,$(RELEASED_COMMITS),$(call released_judge,$(commit)) || status=1;) exit $$status

# BAD INPUTS
# Each case feeds the judge one defect on the finished folder, and must fail
# with its own message.
# $(1): case, $(2): judge options, $(3): the message it must print
define released_case
$(RELEASED_JUDGE) $(2) > $$bad/judge_$(1).txt 2>&1 && \
  { cat $$bad/judge_$(1).txt; echo "released-judge-bad: $$commit $(1) passed"; status=1; }; \
grep -F "$(3)" $$bad/judge_$(1).txt || \
  { cat $$bad/judge_$(1).txt; echo "released-judge-bad: $$commit $(1) failed without '$(3)'"; status=1; };
endef

# 7578652: a recorded digest changed, one byte of the 1.0 DEF changed, an own
# check that fails outside the pending list, the pending list without the
# spare reach row, and the 1.2 verdict line missing
RELEASED_BAD_CHECK := make[1]: *** [scripts/checks.mk:102: check-pinout] Error 1

define released_bad_7578652
( status=0; $(call released_names,$(1)); rm -rf $$bad; mkdir -p $$bad; \
  awk '$$1 == "gds" && $$2 == "easelo_rnc_eco2" && $$3 == "10/0" { $$5 = ($$5 ~ /^0/ ? "1" : "0") substr($$5, 2) } { print }' \
    $$sums > $$bad/tampered.sums; \
  $(call released_case,tampered_sum,--recorded $$bad/tampered.sums,gds easelo_rnc_eco2 10/0 differs) \
  python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
    open(sys.argv[2], "wb").write(data)' $$folder/build/flow/final/easelo_rnc.def $$bad/easelo_rnc.def; \
  cmp -l $$folder/build/flow/final/easelo_rnc.def $$bad/easelo_rnc.def | wc -l | sed 's/^/released-judge-bad: DEF bytes changed: /'; \
  $(LAYER_DIGEST) --layout easelo_rnc $$bad/easelo_rnc.def $$folder/build/flow/final/easelo_rnc.gds \
    --out $$bad/changed_def.sums > /dev/null; \
  grep -v '^def easelo_rnc \|^gds easelo_rnc ' $$folder/released.sums >> $$bad/changed_def.sums; \
  $(call released_case,changed_def,--rebuilt $$bad/changed_def.sums,def easelo_rnc differs) \
  awk '/^make: \*\*\* \[Makefile:[0-9]+: signoff\]/ && !done { print "PINOUT FAIL: case"; print "$(RELEASED_BAD_CHECK)"; done = 1 } \
    { print }' $$log > $$bad/unlisted_check.log; \
  $(call released_case,unlisted_check,--log $$bad/unlisted_check.log,easelo_rnc check-pinout failed and is no listed miss) \
  grep -v '^spare_reach ' $$folder/signoff/pending > $$bad/pending; \
  $(call released_case,unlisted_row,--pending $$bad/pending,spare_reach is no row of signoff/pending) \
  grep -v '^SIGNOFF PASS easelo_rnc_eco2' $$log > $$bad/no_verdict.log; \
  $(call released_case,missing_verdict,--log $$bad/no_verdict.log,no verdict line for easelo_rnc_eco2) \
  [ $$status = 0 ] && echo "released-judge-bad: the judge fails on each of the five bad inputs, as it must"; \
  exit $$status )
endef

# 25d3e41: a recorded digest changed, the 2.0 verdict line missing, and the
# multicycle check failing at the end of the log. That check is a listed miss
# of release 1.0 only, and 2.0 lists none.
RELEASED_BAD_MULTICYCLE := make[1]: *** [tests/multicycle.mk:99: check-multicycle] Error 1
RELEASED_BAD_SIGNOFF := make: *** [Makefile:145: signoff] Error 1

define released_bad_25d3e41
( status=0; $(call released_names,$(1)); rm -rf $$bad; mkdir -p $$bad; \
  awk '$$1 == "gds" && $$2 == "easelo_rnc" && $$3 == "10/0" { $$5 = ($$5 ~ /^0/ ? "1" : "0") substr($$5, 2) } { print }' \
    $$sums > $$bad/tampered.sums; \
  $(call released_case,tampered_sum,--recorded $$bad/tampered.sums,gds easelo_rnc 10/0 differs) \
  grep -v '^SIGNOFF PASS easelo_rnc:' $$log > $$bad/no_verdict.log; \
  $(call released_case,missing_verdict,--log $$bad/no_verdict.log,no verdict line for easelo_rnc after) \
  awk '/^released: make signoff exited/ { print "$(RELEASED_BAD_MULTICYCLE)"; print "$(RELEASED_BAD_SIGNOFF)"; \
    sub(/exited 0 /, "exited 2 ") } { print }' $$log > $$bad/unlisted_check.log; \
  $(call released_case,unlisted_check,--log $$bad/unlisted_check.log,easelo_rnc check-multicycle failed and is no listed miss) \
  [ $$status = 0 ] && echo "released-judge-bad: the judge fails on each of the three bad inputs of $$commit, as it must"; \
  exit $$status )
endef

# b7e61d6: a recorded digest changed, one byte of the 3.0 DEF changed, the
# 3.0 verdict line missing, and the pinout check failing at the end of the
# log. Release 3.0 lists no own-check miss.
define released_bad_b7e61d6
( status=0; $(call released_names,$(1)); rm -rf $$bad; mkdir -p $$bad; \
  awk '$$1 == "gds" && $$2 == "easelo_rnc" && $$3 == "8/0" { $$5 = ($$5 ~ /^0/ ? "1" : "0") substr($$5, 2) } { print }' \
    $$sums > $$bad/tampered.sums; \
  $(call released_case,tampered_sum,--recorded $$bad/tampered.sums,gds easelo_rnc 8/0 differs) \
  python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 3] ^= 1; \
    open(sys.argv[2], "wb").write(data)' $$folder/build/flow/final/easelo_rnc.def $$bad/easelo_rnc.def; \
  $(LAYER_DIGEST) --layout easelo_rnc $$bad/easelo_rnc.def $$folder/build/flow/final/easelo_rnc.gds \
    --out $$bad/changed_def.sums > /dev/null; \
  $(call released_case,changed_def,--rebuilt $$bad/changed_def.sums,def easelo_rnc differs) \
  grep -v '^SIGNOFF PASS easelo_rnc:' $$log > $$bad/no_verdict.log; \
  $(call released_case,missing_verdict,--log $$bad/no_verdict.log,no verdict line for easelo_rnc after) \
  awk '/^released: make signoff exited/ { print "$(RELEASED_BAD_CHECK)"; print "$(RELEASED_BAD_SIGNOFF)"; \
    sub(/exited 0 /, "exited 2 ") } { print }' $$log > $$bad/unlisted_check.log; \
  $(call released_case,unlisted_check,--log $$bad/unlisted_check.log,easelo_rnc check-pinout failed and is no listed miss) \
  [ $$status = 0 ] && echo "released-judge-bad: the judge fails on each of the four bad inputs of $$commit, as it must"; \
  exit $$status )
endef

# 185ea65: a recorded digest changed, one byte of the 3.1 DEF changed, the
# 3.1 verdict line missing, the proof chain failing at the end of the log,
# as it does where 2.0's RTL cannot be read, and the commit extracted into a
# folder with no repository. Release 3.1 lists no own-check miss.
RELEASED_BAD_CHAIN := make[1]: *** [tools/equiv_chain.mk:134: equiv-chain] Error 1
RELEASED_BAD_SIGNOFF_3_1 := make: *** [Makefile:155: signoff] Error 1

define released_bad_185ea65
( status=0; $(call released_names,$(1)); rm -rf $$bad; mkdir -p $$bad; \
  awk '$$1 == "gds" && $$2 == "easelo_rnc" && $$3 == "126/0" { $$5 = ($$5 ~ /^0/ ? "1" : "0") substr($$5, 2) } { print }' \
    $$sums > $$bad/tampered.sums; \
  $(call released_case,tampered_sum,--recorded $$bad/tampered.sums,gds easelo_rnc 126/0 differs) \
  python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 4] ^= 1; \
    open(sys.argv[2], "wb").write(data)' $$folder/build/flow/final/easelo_rnc.def $$bad/easelo_rnc.def; \
  $(LAYER_DIGEST) --layout easelo_rnc $$bad/easelo_rnc.def $$folder/build/flow/final/easelo_rnc.gds \
    --out $$bad/changed_def.sums > /dev/null; \
  $(call released_case,changed_def,--rebuilt $$bad/changed_def.sums,def easelo_rnc differs) \
  grep -v '^SIGNOFF PASS easelo_rnc:' $$log > $$bad/no_verdict.log; \
  $(call released_case,missing_verdict,--log $$bad/no_verdict.log,no verdict line for easelo_rnc after) \
  awk '/^released: make signoff exited/ { print "$(RELEASED_BAD_CHAIN)"; print "$(RELEASED_BAD_SIGNOFF_3_1)"; \
    sub(/exited 0 /, "exited 2 ") } { print }' $$log > $$bad/unlisted_check.log; \
  $(call released_case,unlisted_check,--log $$bad/unlisted_check.log,easelo_rnc equiv-chain failed and is no listed miss) \
  mkdir -p $$bad/extracted && git archive $$commit | tar -x -C $$bad/extracted; \
  extracted="--folder $$bad/extracted --log $$log --rebuilt $$folder/released.sums --pending $$folder/signoff/pending"; \
  $(call released_case,no_repository,$$extracted,$$bad/extracted is no git worktree) \
  [ $$status = 0 ] && echo "released-judge-bad: the judge fails on each of the five bad inputs of $$commit, as it must"; \
  exit $$status )
endef

# d408a97: the same five cases as 185ea65, with the digest of Metal1 (8/0),
# which 3.2 changed, and its own Makefile line. Release 3.2 lists no
# own-check miss.
RELEASED_BAD_SIGNOFF_3_2 := make: *** [Makefile:161: signoff] Error 1

define released_bad_d408a97
( status=0; $(call released_names,$(1)); rm -rf $$bad; mkdir -p $$bad; \
  awk '$$1 == "gds" && $$2 == "easelo_rnc" && $$3 == "8/0" { $$5 = ($$5 ~ /^0/ ? "1" : "0") substr($$5, 2) } { print }' \
    $$sums > $$bad/tampered.sums; \
  $(call released_case,tampered_sum,--recorded $$bad/tampered.sums,gds easelo_rnc 8/0 differs) \
  python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 5] ^= 1; \
    open(sys.argv[2], "wb").write(data)' $$folder/build/flow/final/easelo_rnc.def $$bad/easelo_rnc.def; \
  $(LAYER_DIGEST) --layout easelo_rnc $$bad/easelo_rnc.def $$folder/build/flow/final/easelo_rnc.gds \
    --out $$bad/changed_def.sums > /dev/null; \
  $(call released_case,changed_def,--rebuilt $$bad/changed_def.sums,def easelo_rnc differs) \
  grep -v '^SIGNOFF PASS easelo_rnc:' $$log > $$bad/no_verdict.log; \
  $(call released_case,missing_verdict,--log $$bad/no_verdict.log,no verdict line for easelo_rnc after) \
  awk '/^released: make signoff exited/ { print "$(RELEASED_BAD_CHAIN)"; print "$(RELEASED_BAD_SIGNOFF_3_2)"; \
    sub(/exited 0 /, "exited 2 ") } { print }' $$log > $$bad/unlisted_check.log; \
  $(call released_case,unlisted_check,--log $$bad/unlisted_check.log,easelo_rnc equiv-chain failed and is no listed miss) \
  mkdir -p $$bad/extracted && git archive $$commit | tar -x -C $$bad/extracted; \
  extracted="--folder $$bad/extracted --log $$log --rebuilt $$folder/released.sums --pending $$folder/signoff/pending"; \
  $(call released_case,no_repository,$$extracted,$$bad/extracted is no git worktree) \
  [ $$status = 0 ] && echo "released-judge-bad: the judge fails on each of the five bad inputs of $$commit, as it must"; \
  exit $$status )
endef

released-judge-bad:
	@$(released_check)
	@status=0; $(foreach commit,$(RELEASED_COMMITS),$(call released_bad_$(commit),$(commit)) || status=1;) exit $$status

# RECORD
# Writes the recorded sums and digests of one commit from a finished build
# folder of it (its build/), once.
released-record:
	@test -n "$(RELEASED_LAYOUTS_$(RELEASED_RECORD_COMMIT))" && test -n "$(RELEASED_RECORD_BUILD)" && \
	  test -n "$(RELEASED_RECORD_SOURCE)" || \
	  { echo "released-record: set RELEASED_RECORD_COMMIT (one of $(RELEASED_COMMITS)), RELEASED_RECORD_BUILD and RELEASED_RECORD_SOURCE"; exit 1; }
	@$(LAYER_DIGEST) $(call released_files,$(RELEASED_RECORD_COMMIT),$(RELEASED_RECORD_BUILD)) \
	  --source "$(RELEASED_RECORD_SOURCE)" --out released/$(RELEASED_RECORD_COMMIT).sums
