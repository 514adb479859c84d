# ECO 3's tests of its two defects on release 1.3's RTL (ECO 1's and ECO 2's
# patches), each in a run of its own, through eco2-bench-old. The target
# passes only if every one of them fails there. With ECO3_OLD_PATCHES set to
# ECO 3's own list (ECO3_PATCHES) it must fail instead.
ECO3_OLD_DIR ?= build/eco3_old
ECO3_OLD_PATCHES ?= $(ECO2_PATCHES) eco/eco3_tb.patch
ECO3_OLD_LABEL ?= release 1.3's RTL
ECO3_TESTS = eco3_mode_after_load eco3_even_g_rate

.PHONY: eco3-bench-old
eco3-bench-old:
	@$(MAKE) --no-print-directory eco2-bench-old ECO2_OLD_DIR=$(ECO3_OLD_DIR) \
		ECO2_OLD_PATCHES='$(ECO3_OLD_PATCHES)' ECO2_OLD_LABEL="$(ECO3_OLD_LABEL)" \
		ECO2_TESTS='$(ECO3_TESTS)' \
	&& echo "ECO3_BENCH_OLD PASS: every test of ECO 3's defects fails on $(ECO3_OLD_LABEL)" \
	|| { echo "ECO3_BENCH_OLD FAIL"; exit 1; }
