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

# Full sign-off: both levels built to GDS, the sign-off command at each level and every own
# check, one make call an item with its log in SIGNOFF_RUN. Later stages of a level are not
# started once one fails, and nothing is judged on a level whose build failed, since its
# files may be left from an older run. Only SIGNOFF PASS counts as a pass.
SIGNOFF_RUN ?= build/signoff_run
SIGNOFF_BANK_STAGES ?= synth-bank floorplan-bank place-bank scan-bank cts-bank grt-bank route-bank \
	final-bank gds-bank views-bank
SIGNOFF_TOP_STAGES ?= synth-top floorplan-top place-top scan-top cts-top grt-top route-top \
	eco-top final-top gds-top
SIGNOFF_LEVELS ?= lsu_bank lsu_top
SIGNOFF_LAYOUT_CHECKS ?= check-floorplan-bank check-floorplan-bank-scan test-check-floorplan \
	scan-sim-bank test-scan-sim-bank scan-sim-top test-scan-sim-top check-flat-timing \
	check-utilization-bank check-utilization-top check-channels check-slvt-bank check-slvt-top \
	check-handoff-sdc test-check-handoff-sdc
SIGNOFF_OTHER_CHECKS ?= four-state test-four-state check-withdrawn test-check-withdrawn \
	test-check-flat-timing test-check-utilization test-check-channels test-check-slvt

define signoff_script
set -u
run=$(SIGNOFF_RUN)
rm -rf "$$run"
mkdir -p "$$run"
summary=()
failed=0
count=0

record() {
  count=$$((count + 1))
  summary+=("$$(printf '%-5s %-26s %s' "$$1" "$$2" "$$3")")
  echo "signoff: $$2 $$1 $$3"
  if [ "$$1" != pass ]; then
    failed=$$((failed + 1))
  fi
}

item() {
  local name=$$1
  shift
  local start=$$SECONDS
  if "$$@" > "$$run/$$name.log" 2>&1; then
    record pass "$$name" "($$((SECONDS - start)) s)"
    return 0
  fi
  record FAIL "$$name" "($$((SECONDS - start)) s, $$run/$$name.log: $$(grep -Ev '^make(\[[0-9]+\])?: \*\*\* \[' "$$run/$$name.log" | tail -1 | cut -c1-100))"
  return 1
}

# stages of one level, stopping at the first failure
stages() {
  local broken=""
  for stage in "$$@"; do
    if [ -n "$$broken" ]; then
      record FAIL "$$stage" "(not started, $$broken failed)"
    elif ! item "$$stage" $(MAKE) --no-print-directory "$$stage"; then
      broken=$$stage
    fi
  done
  [ -z "$$broken" ]
}

echo "signoff: sources at $$(git describe --always --dirty 2>/dev/null || echo 'no git'), logs in $$run"
built=1
if ! stages $(SIGNOFF_BANK_STAGES); then
  built=0
  for stage in $(SIGNOFF_TOP_STAGES); do
    record FAIL "$$stage" "(not started, the bank did not build)"
  done
elif ! stages $(SIGNOFF_TOP_STAGES); then
  built=0
fi

# The sign-off command at each level. Its verdict is the last line of the log.
for level in $(SIGNOFF_LEVELS); do
  if [ "$$built" -eq 0 ]; then
    record FAIL "signoff-$$level" "(not run, the build failed)"
    continue
  fi
  start=$$SECONDS
  signoff run signoff/$$level.toml > "$$run/signoff-$$level.log" 2>&1
  verdict=$$(grep -E '^SIGNOFF [A-Z]+' "$$run/signoff-$$level.log" | tail -1)
  if [ "$${verdict%%:*}" = "SIGNOFF PASS $$level" ] || [ "$$verdict" = "SIGNOFF PASS" ]; then
    record pass "signoff-$$level" "($$((SECONDS - start)) s)"
  else
    record FAIL "signoff-$$level" "($$((SECONDS - start)) s, $${verdict:-no verdict})"
  fi
done

for check in $(SIGNOFF_LAYOUT_CHECKS); do
  if [ "$$built" -eq 0 ]; then
    record FAIL "$$check" "(not run, the build failed)"
  else
    item "$$check" $(MAKE) --no-print-directory "$$check"
  fi
done
for check in $(SIGNOFF_OTHER_CHECKS); do
  item "$$check" $(MAKE) --no-print-directory "$$check"
done

echo
echo "signoff summary, sources at $$(git describe --always --dirty 2>/dev/null || echo 'no git')"
printf '  %s\n' "$${summary[@]}"
echo "signoff: $$((count - failed)) of $$count items passed"
[ "$$failed" -eq 0 ]
endef

.PHONY: signoff
signoff: export SIGNOFF_SCRIPT := $(signoff_script)
signoff:
	@bash -c "$$SIGNOFF_SCRIPT"
