# RUN FILE OF THE CHIP TESTBENCH
# tb/rnc_tb_tests.svh is held to release 1.2's file, rebuilt from the release
# commit with its two test patches. Every task, function, process,
# declaration and comment of 1.2 must stand unchanged and in order, and the
# run name list may only gain names at its end, so a new run adds its own
# items around the eleven.
TB_TESTS_COMMIT := 7578652
TB_TESTS_OUT := $(CHECKS_OUT)/tb_tests
TB_TESTS = $(CHECK_PYTHON) scripts/check_tb_tests.py --commit $(TB_TESTS_COMMIT) \
  --patch eco/eco1_tb.patch --patch eco/eco2_tb.patch --reference tb/rnc_tb_tests.svh

.PHONY: check-tb-tests check-tb-tests-bad
check-tb-tests:
	@$(TB_TESTS) --file tb/rnc_tb_tests.svh

# The bad cases are patched onto release 1.2's file rather than today's, so
# that they still apply once a run is added: a changed line in a task, a
# deleted line and a removed run name.
TB_TESTS_CASES := changed_line deleted_line removed_name

check-tb-tests-bad:
	@rm -rf $(TB_TESTS_OUT)
	@mkdir -p $(TB_TESTS_OUT)
	@$(TB_TESTS) --save-reference $(TB_TESTS_OUT)/release_1.2.svh
	@for case in $(TB_TESTS_CASES); do \
	  patch --batch --forward --silent --fuzz=0 --reject-file=- -o - $(TB_TESTS_OUT)/release_1.2.svh \
	    tests/cases/tb_tests/$$case.patch > $(TB_TESTS_OUT)/$$case.svh || \
	  { echo "check-tb-tests-bad: tests/cases/tb_tests/$$case.patch does not apply"; exit 1; }; \
	done
	$(call expect_fail,$@-changed-line,$(TB_TESTS) --file $(TB_TESTS_OUT)/changed_line.svh)
	$(call expect_fail,$@-deleted-line,$(TB_TESTS) --file $(TB_TESTS_OUT)/deleted_line.svh)
	$(call expect_fail,$@-removed-name,$(TB_TESTS) --file $(TB_TESTS_OUT)/removed_name.svh)
