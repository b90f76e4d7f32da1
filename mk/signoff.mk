# Sign-off runs and the CI set

SIGNOFF_ONLY ?= lock,design,bench

.PHONY: signoff-fast-bank signoff-fast-top signoff-early-bank signoff-early-top ci

signoff-fast-bank:
	signoff run signoff/lsu_bank.toml --only $(SIGNOFF_ONLY)

signoff-fast-top:
	signoff run signoff/lsu_top.toml --only $(SIGNOFF_ONLY)

signoff-early-bank: build/lsu_bank/3_place.odb
	signoff run signoff/lsu_bank.toml --early build/lsu_bank/3_place.odb

signoff-early-top: build/lsu_top/synth.v
	signoff run signoff/lsu_top.toml --early build/lsu_top/synth.v

# Mutants join once the bench passes at both levels.
CI_MUTANTS ?= 1
ci:
	CI_MUTANTS=$(CI_MUTANTS) ./scripts/ci.sh
