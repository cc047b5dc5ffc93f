# Own tests: bench, lane builds, register file, model, four-state reset, scan shift, scan capture and RTL equivalence

.PHONY: bench lanes regfile model-check xcheck scan-shift scan-capture rtl-equiv

bench:
	tests/run_bench

lanes:
	tests/run_lanes

regfile:
	tests/run_regfile

model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

xcheck:
	tests/run_xcheck

scan-shift:
	tests/run_scan_shift

scan-capture:
	tests/run_scan_capture

rtl-equiv:
	tests/run_rtl_equiv
