# EXPECTED FAILURES OF THE COMPACTOR UNIT TEST
# Each case is a copy of the RTL with one result stream broken by a sed
# script, and the toggled run must reject it with the check's own message,
# not with a fault of the build or the run.
COMPACTOR_BAD_DIR   := build/unit/compactor_bad
COMPACTOR_BAD_CASES := skid_ignored value_stall_load offset_stall_load

compactor_bad_file_skid_ignored      := rtl/compactor/aim_value_packer.sv
compactor_bad_file_value_stall_load  := rtl/compactor/aim_value_packer.sv
compactor_bad_file_offset_stall_load := rtl/compactor/aim_offset_packer.sv

compactor_bad_message_skid_ignored      := query [0-9]* key [0-9]*: got
compactor_bad_message_value_stall_load  := value beat changed or withdrawn while stalled
compactor_bad_message_offset_stall_load := offset beat changed or withdrawn while stalled

.PHONY: unit-compactor-bad $(addprefix unit-compactor-bad-,$(COMPACTOR_BAD_CASES))
unit-compactor-bad: $(addprefix unit-compactor-bad-,$(COMPACTOR_BAD_CASES))

$(addprefix unit-compactor-bad-,$(COMPACTOR_BAD_CASES)): unit-compactor-bad-%:
	rm -rf $(COMPACTOR_BAD_DIR)/$*
	mkdir -p $(COMPACTOR_BAD_DIR)/$*/tree/tests
	cp -r rtl macros tb $(COMPACTOR_BAD_DIR)/$*/tree/
	cp -r tests/unit $(COMPACTOR_BAD_DIR)/$*/tree/tests/
	sed -f tests/cases/compactor_stream_bad/$*.sed $(compactor_bad_file_$*) \
	  > $(COMPACTOR_BAD_DIR)/$*/tree/$(compactor_bad_file_$*)
	! cmp -s $(compactor_bad_file_$*) $(COMPACTOR_BAD_DIR)/$*/tree/$(compactor_bad_file_$*)
	! BUILD_DIR=$(CURDIR)/$(COMPACTOR_BAD_DIR)/$*/unit $(COMPACTOR_BAD_DIR)/$*/tree/tests/unit/run_compactor.sh \
	  > $(COMPACTOR_BAD_DIR)/$*/run.log 2>&1
	grep -q '^FAIL  toggled ' $(COMPACTOR_BAD_DIR)/$*/run.log
	grep -q '$(compactor_bad_message_$*)' $(COMPACTOR_BAD_DIR)/$*/unit/toggled.log
	@echo "unit-compactor-bad-$*: rejected as expected"
