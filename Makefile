# Kastelruth-TOE

LEVELS := toe_slice toe_top

.PHONY: ci check-early-config

# Sign-off checks that need only the sources, one run a level
ci:
	@passed=0; failed=0; \
	for level in $(LEVELS); do \
	    if signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/ci_$$level; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff runs without an unlisted failure:"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
