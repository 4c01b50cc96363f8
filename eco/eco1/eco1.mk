# ECO 1 ON RELEASE 1.2
# The patched RTL and bench are copies under build/eco1, so rtl/ and tb/ stay as released.

ECO1_DIR := eco/eco1
ECO1_WORK := build/eco1

.PHONY: eco1-sources

eco1-sources:
	@rm -rf $(ECO1_WORK)/rtl $(ECO1_WORK)/tb
	@mkdir -p $(ECO1_WORK)
	cp -r rtl tb $(ECO1_WORK)/
	patch -d $(ECO1_WORK) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/rtl.patch
	$(if $(wildcard $(ECO1_DIR)/tb.patch),patch -d $(ECO1_WORK) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/tb.patch)
