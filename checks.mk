.PHONY: ci bench check-floorplan-sig_bank

ci:
	scripts/ci.sh

bench:
	signoff run signoff/mus_top.toml --only lock,design,bench --out build/signoff/mus_top-bench

check-floorplan-sig_bank: build/sig_bank/place.odb
	set -o pipefail; $(call check_level,sig_bank)
