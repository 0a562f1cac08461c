# hand-written mutants of the invalidate-all logic and the ID revision field, on the repository's RTL
.PHONY: mutants

mutants:
	scripts/mutants.sh
