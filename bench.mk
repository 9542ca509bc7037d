# Release 3.0's testbench: the locked testbench of tb/ with the two change
# orders' test patches applied in order, uncorrected_mask's then
# inject_handshake's, in a copy under build/bench that the design file names.
# The copy is made again whenever the content of a source or patch changes.
BENCH_DIR := build/bench
BENCH_PATCHES := eco/uncorrected_mask/20-tb.patch eco/inject_handshake/20-tb.patch

.PHONY: bench bench_check_FORCE
bench: $(BENCH_DIR)/tb/sf_slice_tb.sv

$(BENCH_DIR)/bench.sum: bench_check_FORCE
	@mkdir -p $(BENCH_DIR)
	@flow/stamp.sh $@ -- $(sort $(wildcard tb/*.sv)) $(BENCH_PATCHES) bench.mk

$(BENCH_DIR)/tb/sf_slice_tb.sv: $(BENCH_DIR)/bench.sum
	@rm -rf $(BENCH_DIR)/tb
	@cp -r tb $(BENCH_DIR)/tb
	@rm -f $(BENCH_DIR)/tb/pending $(BENCH_DIR)/tb/files.f
	@for patch in $(BENCH_PATCHES); do \
	    if ! patch -s -p1 --no-backup-if-mismatch -d $(BENCH_DIR) < $$patch; then \
	        echo "bench: $$patch does not apply"; rm -rf $(BENCH_DIR)/tb; exit 1; \
	    fi; \
	done
	@echo "bench: tb/ with $(BENCH_PATCHES) in $(BENCH_DIR)/tb"
