# RUN FILE OF THE CHIP TESTBENCH
# tb/rnc_tb_tests.svh is held to release 3.0's file and its twelve runs.
# Every line of it must stand unchanged and in order. The stream and ctrl
# runs may go on to a body of release 3.1 after a restart, and the packet
# run to the body of a ring frame cut by bypass. The file may add only the
# restart and the three bodies' tasks.
TB_TESTS_COMMIT := b7e61d6
TB_TESTS_OUT := $(CHECKS_OUT)/tb_tests
TB_TESTS = $(CHECK_PYTHON) scripts/check_tb_tests.py --commit $(TB_TESTS_COMMIT) --reference tb/rnc_tb_tests.svh

.PHONY: check-tb-tests check-tb-tests-bad
check-tb-tests:
	@$(TB_TESTS) --file tb/rnc_tb_tests.svh

# Each bad case is a patch, onto release 3.0's file for the 3.0 items and
# onto today's file for the folded runs, and must fail with the text that
# tests/cases/tb_tests/messages.txt gives for it.
TB_TESTS_RELEASE_CASES := changed_line deleted_line removed_name ends_early clears_errors added_macro added_declaration
TB_TESTS_FOLD_CASES := restart_first no_restart fourth_run restart_in_body restart_clears_errors appended_run \
  added_task bypasscut_elsewhere bypasscut_first

# $(1): case, $(2): the file that its patch applies to
define tb_tests_bad
expected=$$(sed -n "s/^$(1)  *//p" tests/cases/tb_tests/messages.txt); \
log=$(TB_TESTS_OUT)/$(1).log; \
if [ -z "$$expected" ]; then \
  echo "check-tb-tests-bad: no message is given for $(1)"; status=1; \
elif ! patch --batch --forward --silent --fuzz=0 --reject-file=- -o - $(2) tests/cases/tb_tests/$(1).patch \
  > $(TB_TESTS_OUT)/$(1).svh 2> $$log; then \
  cat $$log; echo "check-tb-tests-bad: tests/cases/tb_tests/$(1).patch does not apply to $(2)"; status=1; \
elif $(TB_TESTS) --file $(TB_TESTS_OUT)/$(1).svh > $$log 2>&1; then \
  cat $$log; echo "check-tb-tests-bad: $(1) passed"; status=1; \
elif grep -q "FAIL: cannot run" $$log || ! grep -qF -- "$$expected" $$log; then \
  cat $$log; echo "check-tb-tests-bad: $(1) did not fail with \"$$expected\""; status=1; \
else \
  grep -F -- "$$expected" $$log; echo "check-tb-tests-bad: $(1) fails as it must"; \
fi;
endef

check-tb-tests-bad:
	@rm -rf $(TB_TESTS_OUT)
	@mkdir -p $(TB_TESTS_OUT)
	@$(TB_TESTS) --save-reference $(TB_TESTS_OUT)/release_3.0.svh
	@status=0; \
	for name in $(TB_TESTS_RELEASE_CASES); do \
	  $(call tb_tests_bad,$$name,$(TB_TESTS_OUT)/release_3.0.svh) \
	done; \
	for name in $(TB_TESTS_FOLD_CASES); do \
	  $(call tb_tests_bad,$$name,tb/rnc_tb_tests.svh) \
	done; \
	exit $$status
