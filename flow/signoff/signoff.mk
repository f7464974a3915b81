# Whole sign-off from a clean checkout; it takes hours and runs outside CI

.PHONY: signoff
signoff:
	scripts/signoff.sh
