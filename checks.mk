.PHONY: ci bench check-floorplan-sig_bank

ci:
	scripts/ci.sh

bench:
	signoff run signoff/mus_top.toml --only lock,design,bench --out build/signoff/mus_top-bench

check-floorplan-sig_bank: build/sig_bank/place.odb
	set -o pipefail; $(call check_level,sig_bank)

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks. It takes hours; its failures are the next work.
.PHONY: signoff own-checks
signoff:
	$(MAKE) NUM_CORES=8 place-all
	$(MAKE) views-sig_bank views-correlator build/sig_bank/final.gds build/correlator/final.gds
	$(MAKE) views-mus_top build/mus_top/final.gds
	signoff run signoff/sig_bank.toml -j 4 --out build/signoff/sig_bank
	signoff run signoff/correlator.toml -j 4 --out build/signoff/correlator
	signoff run signoff/mus_top.toml -j 4 --out build/signoff/mus_top
	$(MAKE) own-checks

own-checks:
	scripts/xcheck_icarus.sh rtl
	scripts/xcheck_icarus.sh netlist build/mus_top/final.v build/sig_bank/final.v build/correlator/final.v
	scripts/read_latency.sh build/mus_top/final.v build/sig_bank/final.v build/correlator/final.v
	scripts/scan_shift.sh
	STAGE=final openroad -exit -no_init -no_splash scripts/check_levels.tcl
	STAGE=final openroad -exit -no_init -no_splash -threads 2 scripts/ir_top.tcl
	sta -no_init -exit scripts/flat_timing.tcl
	sta -no_init -exit scripts/clock_report.tcl
	python3 scripts/check_log_accuracy.py
