ECO_SOURCE = build/eco1/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl model tb sim tests/cases
ECO_SOURCE_SUM = $(ECO_SOURCE).sha256

.PHONY: eco-source eco-source-copy
# the ECO levels of one checkout share the copy, so two that start together take turns
eco-source:
	@mkdir -p $(dir $(ECO_SOURCE))
	@flock $(ECO_SOURCE).lock $(MAKE) --no-print-directory eco-source-copy

# made again when any input's content changes; a file whose content stays keeps its date, so that what is built
# from it stands
eco-source-copy:
	@sum=$$(find $(ECO_COPIED) $(ECO_PATCHES) -type f -not -name '*.pyc' | LC_ALL=C sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO_SOURCE_SUM) 2>/dev/null)" = "$$sum" ] && [ -d $(ECO_SOURCE) ]; then \
	  echo "$(ECO_SOURCE) is up to date"; exit 0; fi; \
	rm -rf $(ECO_SOURCE).new $(ECO_SOURCE_SUM); mkdir -p $(ECO_SOURCE).new/tests; \
	cp -r rtl model tb sim $(ECO_SOURCE).new/ && cp -r tests/cases $(ECO_SOURCE).new/tests/ || exit 1; \
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || exit 1; \
	done; \
	$(PYTHON) $(ECO_SOURCE).new/model/gen_vectors.py $(ECO_SOURCE).new/tests/cases || exit 1; \
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +; \
	mkdir -p $(ECO_SOURCE) && rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/ && rm -rf $(ECO_SOURCE).new || exit 1; \
	echo $$sum > $(ECO_SOURCE_SUM)
