# Project checks: each target fails when its check fails or cannot run

.PHONY: checks
checks:
