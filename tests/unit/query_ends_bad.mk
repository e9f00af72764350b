# EXPECTED FAILURE OF THE QUERY-END UNIT TEST
# A copy of the RTL whose value packer drops tlast of a beat held in its
# skid register. The run must fail on the result check whatever
# signoff/pending holds, not on a fault of the build or the run.
QUERY_ENDS_BAD_DIR ?= build/unit/query_ends_bad

.PHONY: unit-query-ends-bad
unit-query-ends-bad:
	rm -rf $(QUERY_ENDS_BAD_DIR)
	mkdir -p $(QUERY_ENDS_BAD_DIR)/tree/tests
	cp -r rtl macros tb model $(QUERY_ENDS_BAD_DIR)/tree/
	cp -r tests/unit $(QUERY_ENDS_BAD_DIR)/tree/tests/
	sed -f tests/cases/query_ends_bad/skid_last_lost.sed rtl/compactor/aim_value_packer.sv \
	  > $(QUERY_ENDS_BAD_DIR)/tree/rtl/compactor/aim_value_packer.sv
	! cmp -s rtl/compactor/aim_value_packer.sv $(QUERY_ENDS_BAD_DIR)/tree/rtl/compactor/aim_value_packer.sv
	! BUILD_DIR=$(abspath $(QUERY_ENDS_BAD_DIR))/unit $(QUERY_ENDS_BAD_DIR)/tree/tests/unit/run_query_ends.sh \
	  > $(QUERY_ENDS_BAD_DIR)/run.log 2>&1
	grep -q '^FAIL aim_query_ends_tb' $(QUERY_ENDS_BAD_DIR)/run.log
	grep -q '^FAIL  stall' $(QUERY_ENDS_BAD_DIR)/run.log
	grep -q '^ERROR: .*query [0-9]*: value beat [0-9]* of [0-9]* has tlast' $(QUERY_ENDS_BAD_DIR)/unit/stall.log
	@echo "unit-query-ends-bad: rejected as expected"
