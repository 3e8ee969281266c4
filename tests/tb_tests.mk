# RUN FILE OF THE CHIP TESTBENCH
# tb/rnc_tb_tests.svh is held to release 3.0's file. Every line of it must
# stand unchanged and in order, and a new run may only add its task, an
# initial block guarded by its name and its name at the end of the list.
TB_TESTS_COMMIT := b7e61d6
TB_TESTS_OUT := $(CHECKS_OUT)/tb_tests
TB_TESTS = $(CHECK_PYTHON) scripts/check_tb_tests.py --commit $(TB_TESTS_COMMIT) --reference tb/rnc_tb_tests.svh

.PHONY: check-tb-tests check-tb-tests-bad
check-tb-tests:
	@$(TB_TESTS) --file tb/rnc_tb_tests.svh

# The bad cases are patched onto release 3.0's file rather than today's, so
# that they still apply once a run is added.
TB_TESTS_CASES := changed_line deleted_line removed_name ends_early clears_errors added_macro added_declaration

check-tb-tests-bad:
	@rm -rf $(TB_TESTS_OUT)
	@mkdir -p $(TB_TESTS_OUT)
	@$(TB_TESTS) --save-reference $(TB_TESTS_OUT)/release_3.0.svh
	@for case in $(TB_TESTS_CASES); do \
	  patch --batch --forward --silent --fuzz=0 --reject-file=- -o - $(TB_TESTS_OUT)/release_3.0.svh \
	    tests/cases/tb_tests/$$case.patch > $(TB_TESTS_OUT)/$$case.svh || \
	  { echo "check-tb-tests-bad: tests/cases/tb_tests/$$case.patch does not apply"; exit 1; }; \
	done
	$(call expect_fail,$@-changed-line,$(TB_TESTS) --file $(TB_TESTS_OUT)/changed_line.svh)
	$(call expect_fail,$@-deleted-line,$(TB_TESTS) --file $(TB_TESTS_OUT)/deleted_line.svh)
	$(call expect_fail,$@-removed-name,$(TB_TESTS) --file $(TB_TESTS_OUT)/removed_name.svh)
	$(call expect_fail,$@-ends-early,$(TB_TESTS) --file $(TB_TESTS_OUT)/ends_early.svh)
	$(call expect_fail,$@-clears-errors,$(TB_TESTS) --file $(TB_TESTS_OUT)/clears_errors.svh)
	$(call expect_fail,$@-added-macro,$(TB_TESTS) --file $(TB_TESTS_OUT)/added_macro.svh)
	$(call expect_fail,$@-added-declaration,$(TB_TESTS) --file $(TB_TESTS_OUT)/added_declaration.svh)
