.PHONY: ci bench check-floorplan-sig_bank

ci:
	scripts/ci.sh

bench:
	signoff run signoff/mus_top.toml --only lock,design,bench --out build/signoff/mus_top-bench

check-floorplan-sig_bank: build/sig_bank/place.odb
	set -o pipefail; $(call check_level,sig_bank)

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks. It takes hours; its failures are the next work. The
# partitions' sign-off runs go side by side with the top's back end.
SIGNOFF_JOBS_sig_bank := 2
SIGNOFF_JOBS_correlator := 2
SIGNOFF_JOBS_mus_top := 10
.PHONY: signoff own-checks $(addprefix signoff-,$(LEVELS))
signoff:
	status=0; \
	$(MAKE) -k -j 3 NUM_CORES=8 place-all signoff-sig_bank signoff-correlator views-mus_top build/mus_top/final.gds || \
	  status=1; \
	$(MAKE) signoff-mus_top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

$(foreach level,$(PARTITIONS),$(eval signoff-$(level): views-$(level) build/$(level)/final.gds))
signoff-mus_top: views-mus_top build/mus_top/final.gds
$(addprefix signoff-,$(LEVELS)):
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS_$(@:signoff-%=%)) --record --out build/signoff/$(@:signoff-%=%) \
	  > build/signoff-$(@:signoff-%=%).log 2>&1 || { tail -40 build/signoff-$(@:signoff-%=%).log; exit 1; }
	tail -3 build/signoff-$(@:signoff-%=%).log

own-checks:
	scripts/own_checks.sh
