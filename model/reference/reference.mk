# REFERENCE MODEL VECTORS

REFERENCE_DIR := model/reference
REFERENCE_VECTORS := tests/cases/crc_vectors.txt tests/cases/flit_vectors.txt \
  tests/cases/window_vectors.txt tests/cases/retry_rules.txt

.PHONY: reference reference-check

reference:
	cd $(REFERENCE_DIR) && python3 test_reference.py
	python3 $(REFERENCE_DIR)/turbanshell_ll_reference.py tests/cases

# The committed vectors must be what the model writes now.
reference-check:
	cd $(REFERENCE_DIR) && python3 test_reference.py
	rm -rf build/reference && mkdir -p build/reference
	python3 $(REFERENCE_DIR)/turbanshell_ll_reference.py build/reference
	for file in $(notdir $(REFERENCE_VECTORS)); do diff -q build/reference/$$file tests/cases/$$file || exit 1; done
