# Verification: the landing checks, the bench through the sign-off command, unit benches and models

.PHONY: ci bench

# Every check that runs on a landing; ends with 'N passed, N failed'
ci:
	scripts/ci_checks

bench:
	signoff run signoff/totana_psx.toml --only lock,design,bench --out build/signoff-bench

include tests/unit/unit.mk
include model/model.mk
